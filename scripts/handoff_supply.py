#!/usr/bin/env python3
"""Read-back of a hand-off supply netlist"""

import json
import os
import re
import subprocess
import sys


def lef_pins(paths):
    """Return {macro: {pin base name: use}} from LEF files."""
    macros = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = use.group(1).upper() if use else "SIGNAL"
            macros[macro.group(1)] = pins
    return macros


def main():
    netlist, design, counts, work = sys.argv[1:5]
    lefs = sys.argv[5:]
    macros = lef_pins(lefs)
    with open(counts) as source:
        expected = dict(line.split() for line in source if line.strip())

    # Parse the netlist with Yosys, which stops on a syntax error
    netlist_json = os.path.join(work, f"{design}_supply.json")
    script = f"read_verilog {netlist}; hierarchy -top {design}; write_json {netlist_json}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"handoff: FAIL Yosys could not read {netlist}")
        return 1
    with open(netlist_json) as source:
        module = json.load(source)["modules"][design]

    # Hold every connection to the LEF's pins, and every supply pin to VDD or VSS
    failed = []
    supply_bits = {name: module["netnames"][name]["bits"] for name in ("VDD", "VSS") if name in module["netnames"]}
    if set(supply_bits) != {"VDD", "VSS"}:
        failed.append(f"no VDD or VSS net in {design}")
    cells = module["cells"]
    unknown = set()
    loose = 0
    for name, cell in cells.items():
        pins = macros.get(cell["type"])
        if pins is None:
            unknown.add(cell["type"])
            continue
        for pin, use in pins.items():
            if use not in ("POWER", "GROUND"):
                continue
            bits = cell["connections"].get(pin)
            wanted = supply_bits.get("VDD" if use == "POWER" else "VSS")
            if bits is None or bits != wanted:
                loose += 1
        for pin in cell["connections"]:
            if pin not in pins:
                failed.append(f"{name} ({cell['type']}) connects {pin}, which its LEF lacks")
    if unknown:
        failed.append(f"cells without a LEF: {sorted(unknown)[:5]}")
    if loose:
        failed.append(f"{loose} supply pins not joined to VDD or VSS")
    if len(cells) != int(expected["instances"]):
        failed.append(f"{len(cells)} instances against {expected['instances']} in the database")
    print(f"handoff: {netlist}: {len(cells)} instances, the database {expected['instances']}, "
          f"{loose} loose supply pins")
    for line in failed[:20]:
        print(f"handoff: MISS {line}")
    print(f"handoff: {'FAIL' if failed else 'PASS'} supply netlist of {design}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
