import re

from netlist import NetlistError

scan_flop = re.compile(r"^SDFH")
any_flop = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
buffer_cell = re.compile(r"^(BUF|HB\d)")
inverter_cell = re.compile(r"^(INV|CKINV)")


def flop_count(count):
    return "%d flop%s" % (count, "" if count == 1 else "s")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.buffers = 0
        self.block = None
        self.error = None

    @property
    def inverted(self):
        return self.inversions % 2


class Design:
    def __init__(self, module):
        self.module = module
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.net = find
        self.loads = {}
        self.outputs = {}
        for number, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, bit in enumerate(reversed(bits)):
                    key = pin if len(bits) == 1 else "%s[%d]" % (pin, offset)
                    self.loads.setdefault(find(bit), []).append((number, key))
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in self.port_bits(port):
                    self.outputs.setdefault(find(bit), []).append(bit)

    def port_bits(self, port):
        if port in self.module.widths:
            high, low = self.module.widths[port]
            return ["%s[%d]" % (port, i) for i in range(min(high, low), max(high, low) + 1)]
        return [port]

    def pin_net(self, number, pin):
        cell, name, pins = self.module.instances[number]
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if pin in pins:
            bits = pins[pin]
        elif match and match.group(1) in pins:
            bits = pins[match.group(1)]
            bits = [bits[len(bits) - 1 - int(match.group(2))]]
        else:
            return None
        return self.net(bits[0])

    def endpoints(self, start, blocks):
        # walk buffers and inverters to the scan inputs, block scan pins and scan outputs they reach
        found = []
        pending = [(self.net(start), 0, 0)]
        seen = set()
        while pending:
            net, inversions, buffers = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions, buffers))
            for number, pin in self.loads.get(net, []):
                cell = self.module.instances[number][0]
                if scan_flop.match(cell) and pin == "SI":
                    found.append(("flop", number, inversions, buffers))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (number, pin), inversions, buffers))
                elif pin == "A" and buffer_cell.match(cell):
                    pending.append((self.pin_net(number, "Y"), inversions, buffers + 1))
                elif pin == "A" and inverter_cell.match(cell):
                    pending.append((self.pin_net(number, "Y"), inversions + 1, buffers + 1))
        return found

    def trace(self, index, blocks):
        chain = Chain(index)
        net = "scan_in[%d]" % index
        visited = set()
        while True:
            found = self.endpoints(net, blocks)
            if len(found) != 1:
                names = [self.describe(entry) for entry in found]
                chain.error = "after %s the scan path %s" % (
                    flop_count(chain.length), "reaches nothing" if not found else "forks to " + ", ".join(names[:4]))
                return chain
            kind, where, inversions, buffers = found[0]
            chain.inversions += inversions
            chain.buffers += buffers
            if kind == "port":
                if where != "scan_out[%d]" % index:
                    chain.error = "ends on %s after %s" % (where, flop_count(chain.length))
                return chain
            if kind == "block":
                number, pin = where
                cell, name, pins = self.module.instances[number]
                if chain.block is not None:
                    chain.error = "passes a second block at %s/%s" % (name, pin)
                    return chain
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                chain.block = (cell, name, block_chain)
                inner = blocks[cell][block_chain]
                chain.length += inner.length
                chain.inversions += inner.inversions
                net = self.pin_net(number, "scan_out[%d]" % block_chain)
                if net is None:
                    chain.error = "%s/scan_out[%d] is not connected" % (name, block_chain)
                    return chain
                continue
            if where in visited:
                chain.error = "loops back to %s" % self.module.instances[where][1]
                return chain
            visited.add(where)
            chain.flops.append(where)
            chain.length += 1
            chain.inversions += 1
            net = self.pin_net(where, "QN")
            if net is None:
                chain.error = "%s has no QN net" % self.module.instances[where][1]
                return chain

    def describe(self, entry):
        kind, where, inversions, buffers = entry
        if kind == "port":
            return where
        if kind == "block":
            return "%s/%s" % (self.module.instances[where[0]][1], where[1])
        return self.module.instances[where][1]


def trace_all(module, count, blocks=None):
    design = Design(module)
    blocks = blocks or {}
    for port in ("scan_in", "scan_out"):
        if module.widths.get(port) is None or len(design.port_bits(port)) != count:
            raise NetlistError("%s has no %s port of %d bits" % (module.name, port, count))
    chains = [design.trace(index, blocks) for index in range(count)]
    scan_flops = [number for number, (cell, name, pins) in enumerate(module.instances) if scan_flop.match(cell)]
    other_flops = [name for cell, name, pins in module.instances if any_flop.match(cell) and not scan_flop.match(cell)]
    stitched = set()
    for chain in chains:
        stitched.update(chain.flops)
    unstitched = [module.instances[number][1] for number in scan_flops if number not in stitched]
    return chains, len(scan_flops), unstitched, other_flops
