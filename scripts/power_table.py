#!/usr/bin/env python3
# Idle and full-load power tables

import argparse
import datetime
import os
import sys

KINDS = (("clock_tree", "Clock tree"), ("register", "Registers"), ("logic", "Logic"))
PARTS = ("internal", "switching", "leakage", "total")


class TableError(Exception):
    pass


# Read one window's groups, in W, as the power session wrote them
def read_groups(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"no groups of the window: {error}")
    groups = {"total": None, "srams": None, "parts": []}
    for line in lines:
        fields = line.split()
        try:
            if fields[0] == "total" and len(fields) == 5:
                groups["total"] = dict(zip(PARTS, map(float, fields[1:])))
            elif fields[0] == "srams" and len(fields) == 3:
                groups["srams"] = (int(fields[1]), float(fields[2]))
            elif fields[0] == "part" and len(fields) == 9:
                groups["parts"].append({"kind": fields[1], "domain": fields[2], "region": fields[3],
                                        **dict(zip(PARTS, map(float, fields[4:8]))), "cells": int(fields[8])})
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise TableError(f"unparsed line in {path}: {line}")
    if groups["total"] is None or groups["srams"] is None or not groups["parts"]:
        raise TableError(f"{path} lacks its total, its SRAM line or its parts")
    if {part["kind"] for part in groups["parts"]} - {kind for kind, label in KINDS}:
        raise TableError(f"{path} has a kind of cell other than {', '.join(kind for kind, label in KINDS)}")
    summed = sum(part["total"] for part in groups["parts"])
    if abs(summed - groups["total"]["total"]) > 1e-3 * groups["total"]["total"]:
        raise TableError(f"the parts of {path} add up to {summed * 1e3:.4f} mW, "
                         f"not to the standard cells' {groups['total']['total'] * 1e3:.4f} mW")
    return groups


def sum_parts(groups, keep):
    found = dict.fromkeys(PARTS, 0.0)
    for part in groups["parts"]:
        if keep(part):
            for name in PARTS:
                found[name] += part[name]
    return found


def domain_order(domain):
    return ({"core_clk": 0, "pix_clk": 2, "several": 3, "none": 4}.get(domain, 1), domain)


def mw(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def tables(idle, full):
    kind_rows = []
    for kind, label in KINDS:
        for window, groups in (("idle", idle), ("full load", full)):
            figures = sum_parts(groups, lambda part: part["kind"] == kind)
            kind_rows.append([label, window] + [mw(figures[name]) for name in PARTS])
    for window, groups in (("idle", idle), ("full load", full)):
        kind_rows.append(["Standard cells", window] + [mw(groups["total"][name]) for name in PARTS])

    domains = sorted({part["domain"] for part in idle["parts"] + full["parts"]}, key=domain_order)
    domain_rows = []
    for domain in domains:
        idle_mw = sum_parts(idle, lambda part: part["domain"] == domain)["total"]
        full_mw = sum_parts(full, lambda part: part["domain"] == domain)["total"]
        domain_rows.append([f"``{domain}``" if domain not in ("several", "none") else domain,
                            mw(idle_mw), mw(full_mw), mw(full_mw - idle_mw)])

    # Split the saving between the regions below the regional gates, the other clocked cells and the logic
    saving = full["total"]["total"] - idle["total"]["total"]
    shares = (
        ("Below the regional gates (gates, trees, registers)",
         lambda part: part["kind"] != "logic" and part["region"] == "regional"),
        ("Other clock trees and registers", lambda part: part["kind"] != "logic" and part["region"] != "regional"),
        ("Logic", lambda part: part["kind"] == "logic"),
    )
    saving_rows = []
    regional_share = 0.0
    for label, keep in shares:
        part_saving = sum_parts(full, keep)["total"] - sum_parts(idle, keep)["total"]
        share = 100.0 * part_saving / saving if saving > 0 else 0.0
        if label.startswith("Below"):
            regional_share = share
        saving_rows.append([label, mw(part_saving), f"{share:.1f}%"])
    saving_rows.append(["All standard cells", mw(saving), "100.0%" if saving > 0 else "-"])
    return kind_rows, domain_rows, saving_rows, regional_share


def print_table(title, header, rows):
    print(f"POWER {title}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("POWER   " + "  ".join(str(cell).replace("``", "").ljust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description="Tabulate the idle and full-load power and judge the idle ratio.")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--limit", type=float, required=True, help="the idle ratio's limit in percent")
    parser.add_argument("--estimate", default="0")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--link-spef", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--table", required=True, help="the reStructuredText table to write")
    args = parser.parse_args()
    note = " (estimate)" if args.estimate == "1" else ""
    try:
        idle = read_groups(args.idle)
        full = read_groups(args.full)
    except TableError as error:
        print(f"POWER FAIL: {error}{note}")
        return 1
    idle_mw = idle["total"]["total"]
    full_mw = full["total"]["total"]
    if full_mw <= 0.0:
        print(f"POWER FAIL: no standard-cell power at full load{note}")
        return 1
    ratio = 100.0 * idle_mw / full_mw
    kind_rows, domain_rows, saving_rows, regional_share = tables(idle, full)

    # Print the tables and the verdict
    print_table(f"by kind, mW{note}", ["kind", "window"] + list(PARTS), kind_rows)
    print_table(f"by clock domain, mW{note}", ["domain", "idle", "full load", "saving"], domain_rows)
    print_table(f"saving by source, mW{note}", ["source", "saving", "share"], saving_rows)
    sram_idle, sram_full = idle["srams"], full["srams"]
    print(f"POWER {sram_full[0]} SRAMs left out: {sram_idle[1] * 1e3:.4f} mW idle, {sram_full[1] * 1e3:.4f} mW at full load{note}")
    print(f"POWER the regional gates give {regional_share:.1f}% of the saving{note}")
    print(f"POWER idle {idle_mw * 1e3:.4f} mW over full load {full_mw * 1e3:.4f} mW = {ratio:.2f}% "
          f"(limit {args.limit:g}%){note}")

    # Write the table for the documents
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.top_netlist), datetime.timezone.utc)
    source = f"run {args.run}" if args.run else "the final netlists"
    parasitics = sorted({os.path.basename(args.top_spef), os.path.basename(args.link_spef)})
    lines = [
        "..",
        "   Generated by scripts/power_table.py for scripts/idle_power.sh. Do not edit it by hand.",
        "",
        f"These figures give the standard-cell power of {source} at the {args.corner} corner in the",
        "sustained workload's idle window (links sending idles, no window enabled) and in its full-load",
        f"window. The top's netlist (``{os.path.basename(args.top_netlist)}`` of {stamp:%Y-%m-%d %H:%M} UTC) and the",
        f"partition's are timed flat with each level's extraction ({', '.join(f'``{name}``' for name in parasitics)})",
        "and the activity of a gate-level simulation of the workload. The power of the",
        f"{sram_full[0]} SRAMs is left out ({sram_idle[1] * 1e3:.3f} mW idle, {sram_full[1] * 1e3:.3f} mW at full load).",
        "",
        f"The idle ratio is {ratio:.2f}% against a limit of {args.limit:g}%, and the regional gates give",
        f"{regional_share:.1f}% of the saving.",
        "",
    ]
    if note:
        lines[-1:-1] = ["", "Every figure is an estimate, since the run was given ``--estimate``: its clocks are ideal,",
                        "and nets without full parasitics are let through."]
    lines += list_table(["Kind", "Window", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], kind_rows)
    lines += list_table(["Clock domain", "Idle (mW)", "Full load (mW)", "Saving (mW)"], domain_rows)
    lines += list_table(["Source of the saving", "Saving (mW)", "Share"], saving_rows)
    lines += ["A cell is counted in the clock tree when one of its outputs carries a clock, and a register",
              "or logic cell in the domain of its clock or of the data that it drives (several for logic",
              "between domains, none for constants). The regions below the regional gates hold the gates",
              "themselves and every clock-tree cell and register that they clock."]
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"POWER wrote the table to {args.table}{note}")

    if ratio > args.limit:
        print(f"POWER FAIL: the idle ratio {ratio:.2f}% is over {args.limit:g}%{note}")
        return 1
    print(f"POWER PASS: the idle ratio {ratio:.2f}% is within {args.limit:g}%{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
