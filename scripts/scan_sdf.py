#!/usr/bin/env python3
# Shift-path delays for Icarus

import argparse
import re
import sys

# Icarus has no model for these, and times neither their arcs nor any timing check
SKIPPED_TYPES = re.compile(r"^(RM_IHPSG13_.*|mvr_link)$")


def main():
    parser = argparse.ArgumentParser(description="Reduce an SDF from OpenSTA to the shift path, as Icarus reads it.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--keep", required=True, help="cells and load pins on the shift path")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spoil", nargs=2, metavar=("PIN", "NS"), help="set the wire delay into PIN, for the self-test")
    args = parser.parse_args()

    try:
        text = open(args.sdf).read()
        keep = open(args.keep).read().split("\n")
    except OSError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    cells = {line[5:] for line in keep if line.startswith("cell ")}
    pins = {line[4:] for line in keep if line.startswith("pin ")}
    if not cells or not pins:
        print(f"SCAN FAIL: {args.keep} lists no cells or no pins")
        return 1
    # Take the file's closing parenthesis off its last cell, to put it back after the cells that stay
    text = text.rstrip()
    if not text.endswith("\n)"):
        print(f"SCAN FAIL: {args.sdf} does not end as an SDF file")
        return 1
    head, *blocks = text[:-2].split("\n (CELL\n")
    if "(DIVIDER /)" not in head or "(TIMESCALE 1ns)" not in head or not blocks:
        print(f"SCAN FAIL: {args.sdf} does not have the divider, time scale or cells that OpenSTA writes")
        return 1

    counts = dict.fromkeys(("cells", "cells left out", "wires", "wires left out", "conditional arcs", "timing checks"), 0)
    spoiled = 0
    kept = [head]
    for block in blocks:
        found = re.search(r'\(CELLTYPE "([^"]+)"\)\n  \(INSTANCE ?([^)]*)\)', block)
        if not found:
            print(f"SCAN FAIL: unparsed cell in {args.sdf}: {block[:80]}")
            return 1
        cell_type, instance = found.groups()
        for checks in re.findall(r"\n  \(TIMINGCHECK\n(.*?)\n  \)(?=\n)", block, flags=re.S):
            counts["timing checks"] += len(re.findall(r"^    \(", checks, flags=re.M))
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n)", "", block, flags=re.S)
        conditions = re.findall(r"\n    \(COND [^\n]*\n     \(IOPATH [^\n]*\)\)", block)
        counts["conditional arcs"] += len(conditions)
        block = re.sub(r"\n    \(COND [^\n]*\n     \(IOPATH [^\n]*\)\)", "", block)
        if "(COND" in block:
            print(f"SCAN FAIL: a conditional arc of {instance} in {args.sdf} is not on two lines")
            return 1
        if instance:
            if instance in cells and not SKIPPED_TYPES.match(cell_type):
                counts["cells"] += 1
                kept.append(block)
            else:
                counts["cells left out"] += 1
            continue

        # Keep the wires into the shift path's pins, and spoil one for the self-test
        lines = []
        for line in block.split("\n"):
            wire = re.match(r"^    \(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
            if not wire:
                if "INTERCONNECT" in line:
                    print(f"SCAN FAIL: unparsed wire in {args.sdf}: {line.strip()}")
                    return 1
                lines.append(line)
                continue
            if wire.group(2) not in pins:
                counts["wires left out"] += 1
                continue
            if args.spoil and wire.group(2) == args.spoil[0]:
                delay = float(args.spoil[1])
                line = f"    (INTERCONNECT {wire.group(1)} {wire.group(2)} ({delay:.3f}::{delay:.3f}) ({delay:.3f}::{delay:.3f}))"
                spoiled += 1
            counts["wires"] += 1
            lines.append(line)
        kept.append("\n".join(lines))
    if args.spoil and not spoiled:
        print(f"SCAN FAIL: no wire into {args.spoil[0]} to spoil")
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n (CELL\n".join(kept) + "\n)\n")
    print("SCAN SDF " + ", ".join(f"{name} {value}" for name, value in counts.items())
          + (f", wire into {args.spoil[0]} set to {args.spoil[1]} ns" if args.spoil else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
