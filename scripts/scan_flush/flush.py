#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import NetlistError, read
from chains import trace_all

here = os.path.dirname(os.path.abspath(__file__))
clock_gate = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")


def patterns(count):
    # a walking one, a walking zero, 0011 repeats and an lfsr stretch seeded by the chain number,
    # so a chain that is one flop off, inverted or swapped with another shows at once
    result = []
    for chain in range(count):
        bits = [1 if i == chain % 16 else 0 for i in range(16)]
        bits += [0 if i == (5 * chain) % 16 else 1 for i in range(16)]
        bits += [0, 0, 1, 1] * 8
        state = chain + 1
        for i in range(32):
            bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
            state = ((state << 1) | bit) & 0xFFFF
            bits.append(bit)
        result.append(bits)
    return result


def module_names(path):
    with open(path) as source:
        return set(re.findall(r"^module\s+([A-Za-z0-9_$]+)", source.read(), re.M))


def port_declarations(module):
    lines = []
    for port in module.ports:
        direction = module.directions[port]
        if port in module.widths:
            high, low = module.widths[port]
            lines.append("  %s [%d:%d] %s;" % (direction, high, low, port))
        else:
            lines.append("  %s %s;" % (direction, port))
    return lines


def block_model(module, chains):
    lines = ["module %s (%s);" % (module.name, ", ".join(module.ports))]
    lines += port_declarations(module)
    for chain in chains:
        length = max(chain.length, 1)
        lines.append("  reg [%d:0] chain%d;" % (length - 1, chain.index))
        lines.append("  always @(posedge clk) if (scan_en) chain%d <= {chain%d, scan_in[%d]};"
                     % (chain.index, chain.index, chain.index))
        lines.append("  assign scan_out[%d] = chain%d[%d] ^ 1'b%d;"
                     % (chain.index, chain.index, length - 1, chain.inverted))
    lines.append("endmodule")
    return lines


def clock_gate_model(name):
    return ["module %s (GCLK, ENA, SE, CLK);" % name,
            "  output GCLK;",
            "  input ENA, SE, CLK;",
            "  reg enable;",
            "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;",
            "  assign GCLK = CLK & enable;",
            "endmodule"]


def observed(line):
    # the testbench prints the first cycle last
    return line[::-1]


def find_delay(seen, bits):
    for delay in range(len(seen) - len(bits) + 1):
        window = seen[delay:delay + len(bits)]
        for inverted in (0, 1):
            if window == "".join(str(bit ^ inverted) for bit in bits):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=NETLIST:CHAINS, a hardened block whose own chains are traced from its netlist")
    parser.add_argument("--flat", action="store_true",
                        help="simulate the blocks' own netlists in place of their traced chains")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    # blocks first, then the level itself
    blocks = {}
    block_modules = {}
    for entry in arguments.block:
        match = re.match(r"^([^=]+)=(.+):(\d+)$", entry)
        if not match:
            raise NetlistError("unparsed --block %s" % entry)
        cell, path, count = match.group(1), match.group(2), int(match.group(3))
        modules = read(path)
        if cell not in modules:
            raise NetlistError("%s holds no module %s" % (path, cell))
        chains, scan_count, unstitched, other = trace_all(modules[cell], count)
        for chain in chains:
            if chain.error:
                failures.append("%s chain %d %s" % (cell, chain.index, chain.error))
        if unstitched:
            failures.append("%s: %d scan flops on no chain, first %s" % (cell, len(unstitched), unstitched[0]))
        blocks[cell] = chains
        block_modules[cell] = (modules[cell], path)
        print("block %s from %s: %d scan flops in %d chains (%s)" % (
            cell, path, scan_count, count, ", ".join(str(chain.length) for chain in chains)))

    modules = read(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError("%s holds no module %s" % (arguments.netlist, arguments.top))
    top = modules[arguments.top]
    chains, scan_count, unstitched, other = trace_all(top, arguments.chains, blocks)
    own_flops = sum(len(chain.flops) for chain in chains)
    print("%s from %s: %d scan flops, %d on its own chains, %d other flops (not scan)" % (
        arguments.top, arguments.netlist, scan_count, own_flops, len(other)))
    if unstitched:
        failures.append("%d scan flops on no chain, first %s" % (len(unstitched), unstitched[0]))

    # each copy of a block takes the chain numbers after the top's own, in the order of its instance number
    own = arguments.chains - sum(1 for chain in chains if chain.block)
    for chain in chains:
        if chain.block:
            cell, name, inner = chain.block
            number = re.search(r"(\d+)$", name)
            if number is None:
                failures.append("chain %d reaches %s, whose name has no copy number" % (chain.index, name))
                continue
            expected = own + len(blocks[cell]) * int(number.group(1)) + inner
            if chain.index != expected:
                failures.append("chain %d reaches %s chain %d, which should be chain %d" % (
                    chain.index, name, inner, expected))

    # models
    library = module_names(arguments.library)
    used = {}
    netlists = [arguments.netlist]
    levels = [top]
    if arguments.flat:
        for module, path in block_modules.values():
            levels.append(module)
            netlists.append(path)
    for level in levels:
        for cell, name, pins in level.instances:
            used.setdefault(cell, []).append(pins)
    models = []
    physical = []
    for cell in sorted(used):
        if cell in library:
            continue
        if cell in blocks and arguments.flat:
            continue
        if cell in blocks:
            models += block_model(block_modules[cell][0], blocks[cell])
        elif clock_gate.match(cell):
            models += clock_gate_model(cell)
        elif all(not pins for pins in used[cell]):
            physical.append(cell)
            models += ["module %s ();" % cell, "endmodule"]
        else:
            failures.append("no simulation model for cell %s" % cell)
    if physical:
        print("physical cells without a model, left empty: %s" % ", ".join(physical))
    for cell in blocks:
        if arguments.flat:
            print("block %s simulated from its own netlist in every copy" % cell)
        else:
            print("block %s simulated as shift registers of its traced chains" % cell)

    # testbench setup
    bits = patterns(arguments.chains)
    cycles = max(chain.length for chain in chains) + len(bits[0]) + 4
    with open(os.path.join(arguments.work, "chains.vh"), "w") as header:
        header.write("  localparam CHAINS = %d;\n" % arguments.chains)
        header.write("  localparam BITS = %d;\n" % len(bits[0]))
        header.write("  localparam CYCLES = %d;\n" % cycles)
        header.write("  reg [BITS-1:0] pattern [0:CHAINS-1];\n")
        header.write("  task load_patterns;\n  begin\n")
        for index, chain_bits in enumerate(bits):
            value = "".join(str(bit) for bit in reversed(chain_bits))
            header.write("    pattern[%d] = %d'b%s;\n" % (index, len(chain_bits), value))
        header.write("  end\n  endtask\n")
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            # the tester holds the core reset released and the test access port in reset
            value = "1'b1" if port == "rst_n" else "0"
            connections.append(".%s(%s)" % (port, value))
    with open(os.path.join(arguments.work, "dut.vh"), "w") as header:
        header.write("  %s dut (\n    %s);\n" % (arguments.top, ",\n    ".join(connections)))
    with open(os.path.join(arguments.work, "models.v"), "w") as source:
        source.write("\n".join(models) + "\n")

    # a broken chain is still simulated with the others, and fails on its trace alone
    for chain in chains:
        if chain.error:
            failures.append("chain %d %s" % (chain.index, chain.error))
    if any("no simulation model" in failure for failure in failures):
        report(chains, None, bits, failures)
        return 1

    # simulation
    simulation = os.path.join(arguments.work, "flush.vvp")
    compile_command = ["iverilog", "-g2005", "-o", simulation, "-s", "scan_flush_tb", "-I", arguments.work,
                       os.path.join(here, "scan_flush_tb.v"), arguments.library,
                       os.path.join(arguments.work, "models.v")] + netlists
    run(compile_command, os.path.join(arguments.work, "compile.log"), arguments.seconds)
    log = os.path.join(arguments.work, "flush.log")
    run(["vvp", "-n", simulation], log, arguments.seconds)
    outputs = {}
    finished = False
    with open(log) as source:
        for line in source:
            match = re.match(r"^chain (\d+) ([01x]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = observed(match.group(2))
            elif line.strip() == "shift done":
                finished = True
    if not finished:
        failures.append("the simulation did not finish, see %s" % log)
    report(chains, outputs, bits, failures)
    return 1 if failures else 0


def run(command, log, seconds):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise NetlistError("%s ran past %d s, see %s" % (command[0], seconds, log))
        except FileNotFoundError:
            raise NetlistError("%s is not installed" % command[0])
    if result.returncode:
        raise NetlistError("%s failed with exit %d, see %s" % (command[0], result.returncode, log))


def report(chains, outputs, bits, failures):
    print("%-6s %-22s %8s %9s %8s  %s" % ("chain", "through", "length", "inverted", "buffers", "result"))
    for chain in chains:
        through = "%s chain %d" % (chain.block[1], chain.block[2]) if chain.block else "own flops"
        if chain.error:
            result = "broken: " + chain.error
        elif outputs is None:
            result = "not simulated"
        elif chain.index not in outputs:
            result = "no output"
            failures.append("chain %d printed no output" % chain.index)
        else:
            seen = outputs[chain.index]
            pattern = bits[chain.index]
            # sample n is taken after n + 1 rising edges
            expected = "x" * (chain.length - 1) + "".join(str(bit ^ chain.inverted) for bit in pattern)
            if seen[:len(expected)] == expected:
                result = "pass, %d bits out after %d clocks" % (len(pattern), chain.length)
            else:
                found = find_delay(seen, pattern)
                if found is None:
                    result = "FAIL, pattern never seen"
                else:
                    delay, inverted = found
                    known = len(seen[:delay]) - len(seen[:delay].lstrip("x"))
                    result = "FAIL, pattern out after %d clocks, %s, %s" % (
                        delay + 1, "inverted" if inverted else "not inverted",
                        "unknown for %d clocks before it" % known)
                failures.append("chain %d: %s" % (chain.index, result))
        print("%-6d %-22s %8d %9s %8d  %s" % (chain.index, through, chain.length,
                                              "yes" if chain.inverted else "no", chain.buffers, result))
    for failure in failures:
        print("FAIL: " + failure)
    print("SCAN FLUSH %s" % ("FAIL" if failures else "PASS"))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print("FAIL: %s" % error)
        print("SCAN FLUSH FAIL")
        sys.exit(1)
