#!/usr/bin/env python3
import argparse
import math
import re
import sys

columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
hold_name = re.compile(r"^(hold\d+|eco_hold_\d+)$")


class InputError(Exception):
    pass


def read_instances(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}: no instance table header")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: unparsed line")
        try:
            power = float(fields[5])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power {fields[5]}")
        if not math.isfinite(power) or power < 0:
            raise InputError(f"{path}:{number}: power {fields[5]} out of range")
        rows.append((fields[0], fields[1], power))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def level_figures(name, path, before):
    rows = read_instances(path)
    total = sum(power for _, _, power in rows)

    # hold buffers by the names that repair_timing and the ECO give them
    hold = [power for instance, cell, power in rows
            if hold_name.match(instance.rsplit("/", 1)[-1]) and re.match(r"^(BUF|HB)", cell)]
    if not hold:
        raise InputError(f"{path}: no hold buffers, so no power a buffer")
    mean = sum(hold) / len(hold)
    removed = before - len(hold)
    return {
        "level": name,
        "total_mw": total * 1e3,
        "hold_buffers": len(hold),
        "hold_mw": sum(hold) * 1e3,
        "mean_uw": mean * 1e6,
        "before": before,
        "removed_mw": removed * mean * 1e3,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "INSTANCES", "BEFORE"),
                        help="a level's name, its sign-off power/instances.tsv and its hold buffers before")
    arguments = parser.parse_args()

    levels = []
    failures = []
    for name, path, before in arguments.level:
        try:
            if not before.isdigit():
                raise InputError(f"{path}: unparsed hold buffer count {before}")
            levels.append(level_figures(name, path, int(before)))
        except InputError as error:
            failures.append(f"FAIL: {name}: {error}")
    if failures:
        print("\n".join(failures))
        return 1

    print(f"{'level':<15}{'cells mW':>10}{'hold buffers':>14}{'their mW':>10}{'uW each':>9}"
          f"{'before':>8}{'removed mW':>12}")
    for level in levels:
        print(f"{level['level']:<15}{level['total_mw']:>10.2f}{level['hold_buffers']:>14,}"
              f"{level['hold_mw']:>10.3f}{level['mean_uw']:>9.2f}{level['before']:>8,}"
              f"{level['removed_mw']:>12.3f}")
    print("cells mW is the sum of power/instances.tsv, without the power that sign-off adds for macros")
    print("removed mW is the count removed times the mean power of the hold buffers that remain, an estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
