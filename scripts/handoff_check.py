#!/usr/bin/env python3
"""Hand-off checks and manifest"""

import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}

# Arcs that the integration notes budget, which every view of the level must hold
REQUIRED_ARCS = {
    "mvr_link": [
        (r"rx_data\[\d+\]|rx_ctrl\[\d+\]", "rx_clk", {"setup_rising", "hold_rising"}),
        (r"wr_valid|wr_data\[\d+\]|wr_index\[\d+\]|cfg_valid|cfg_data\[\d+\]", "core_clk", {"rising_edge"}),
        (r"wr_credit|cfg_take", "core_clk", {"setup_rising", "hold_rising"}),
    ],
    "mvr_top": [
        (r"rx_data_(\d)\[\d+\]|rx_ctrl_(\d)\[\d+\]", r"rx_clk_\1\2", {"setup_rising", "hold_rising"}),
        (r"pix_data\[\d+\]|pix_line_valid|pix_frame_valid", "pix_clk", {"rising_edge"}),
    ],
}


def say(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_liberty(path):
    """Return {pin: [(related_pin, timing_type, {table: values})]} of the one cell in a timing model."""
    with open(path) as source:
        text = source.read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        body = text[match.end():index]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{[^}]*?values\(\"([^)]*)\"\)", group, re.S):
                tables[table.group(1)] = [float(value) for value in re.split(r'[",\s]+', table.group(2)) if value]
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational", tables))
        pins[match.group(1)] = arcs
    return pins


def check_arcs(arguments):
    failed = []
    for library in arguments.libraries:
        design = re.match(r"(mvr_\w+?)_(slow|fast|typ)\.lib$", os.path.basename(library)).group(1)
        pins = read_liberty(library)
        for pattern, clock, kinds in REQUIRED_ARCS[design]:
            matched = 0
            for pin, arcs in pins.items():
                found = re.fullmatch(pattern, pin)
                if not found:
                    continue
                matched += 1
                expected = found.expand(clock) if "\\" in clock else clock
                have = {kind for related, kind, _ in arcs if related == expected}
                if not kinds <= have:
                    failed.append(f"{os.path.basename(library)}: {pin} lacks {sorted(kinds - have)} against {expected}")
            if not matched:
                failed.append(f"{os.path.basename(library)}: no pin matches {pattern}")
        timed = sum(1 for arcs in pins.values() if arcs)
        say(f"{os.path.basename(library)}: {len(pins)} pins, {timed} with timing arcs")
    for line in failed[:20]:
        say(f"MISS {line}")
    if failed:
        say(f"FAIL {len(failed)} budgeted arcs missing")
        return 1
    say("PASS every budgeted arc is in every view")
    return 0


def mean_arrivals(log):
    arrivals = {}
    with open(log) as source:
        for line in source:
            match = re.match(r"HANDOFF clock (\S+) mean arrival (-?[\d.]+) ns", line)
            if match:
                arrivals[match.group(1)] = float(match.group(2))
    if not arrivals:
        raise SystemExit(f"handoff: {log} reports no clock arrivals")
    return arrivals


def check_drive(arguments):
    delivered = read_liberty(arguments.delivered)
    driven = read_liberty(arguments.driven)
    without = mean_arrivals(arguments.delivered_log)
    with_drive = mean_arrivals(arguments.driven_log)
    lines = ["Clock-to-output arcs of one view written without and with the SDC's driving cell",
             f"without: {arguments.delivered}", f"with:    {arguments.driven}", "",
             f"{'clock':10} {'arcs':>5} {'arc shift min':>14} {'mean':>8} {'max':>8} {'clock arrival shift':>20}"]
    failed = []
    clocks = sorted(set(without) & set(with_drive))
    for clock in clocks:
        shifts = []
        for pin, arcs in delivered.items():
            for related, kind, tables in arcs:
                if related != clock or kind not in ("rising_edge", "falling_edge"):
                    continue
                match = [other for other in driven.get(pin, []) if other[0] == related and other[1] == kind]
                if not match:
                    failed.append(f"{pin}: no {kind} arc from {clock} in the view with the driving cell")
                    continue
                for name in ("cell_rise", "cell_fall"):
                    if name in tables and name in match[0][2]:
                        shifts += [b - a for a, b in zip(tables[name], match[0][2][name])]
        arrival = with_drive[clock] - without[clock]
        if not shifts:
            lines.append(f"{clock:10} {0:>5} (no clock-to-output arc)")
            continue
        low, mean, high = min(shifts), sum(shifts) / len(shifts), max(shifts)
        lines.append(f"{clock:10} {len(shifts):>5} {low:>14.4f} {mean:>8.4f} {high:>8.4f} {arrival:>20.4f}")
        if arrival <= 0.001:
            failed.append(f"{clock}: the driving cell moves the clock's mean arrival by {arrival:.4f} ns only")
        if low <= 0.0:
            failed.append(f"{clock}: {sum(1 for shift in shifts if shift <= 0)} arcs are no faster without the driving cell")
        if abs(mean - arrival) > arguments.tolerance:
            failed.append(f"{clock}: arcs move by {mean:.4f} ns, the clock arrival by {arrival:.4f} ns")
    lines.append("")
    lines += [f"MISS {line}" for line in failed]
    lines.append("FAIL" if failed else
                 "PASS every clock-to-output arc of the delivered view is shorter by the driving cell's share of the clock arrival")
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failed else 0


def check_timing(arguments):
    with open(arguments.report_json) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    rows = []
    failed = []
    for path in arguments.read:
        tail = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
        recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(tail)]
        if recorded != [sha256(path)]:
            failed.append(f"sign-off's report did not read {path}")
    found = {}
    for log in arguments.logs:
        with open(log) as source:
            for line in source:
                match = re.match(r"HANDOFF timing (\S+) (\S+) (\S+) setup (\S+) hold (\S+) unannotated (\d+) partial (\d+)", line)
                if match:
                    found[(match.group(2), match.group(3))] = (float(match.group(4)), float(match.group(5)),
                                                              int(match.group(6)), int(match.group(7)), log)
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in found:
                failed.append(f"{mode} {corner}: the timing session gave no figures")
                continue
            setup, hold, unannotated, partial, log = found[(mode, corner)]
            for check, value in (("setup", setup), ("hold", hold)):
                key = f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns"
                if key not in figures:
                    failed.append(f"{mode} {corner} {check}: sign-off's report has no {key}")
                    rows.append((mode, corner, check, value, None, None))
                    continue
                difference = value - figures[key]
                rows.append((mode, corner, check, value, figures[key], difference))
                if abs(difference) > arguments.tolerance:
                    failed.append(f"{mode} {corner} {check}: {value:.4f} ns against sign-off's {figures[key]:.4f} ns")
            rows.append((mode, corner, "nets", unannotated, partial, None))
    lines = [f"Worst slack of {arguments.design} from the hand-off netlist, SPEF and SDC against sign-off ({arguments.report_json})",
             f"tolerance {arguments.tolerance * 1000:.0f} ps", "",
             f"{'mode':6} {'corner':6} {'check':6} {'read back':>10} {'sign-off':>10} {'difference':>11}"]
    for mode, corner, check, value, reference, difference in rows:
        if check == "nets":
            lines.append(f"{mode:6} {corner:6} drivers without parasitics {value}, partly annotated {reference}")
        elif reference is None:
            lines.append(f"{mode:6} {corner:6} {check:6} {value:>10.4f} {'none':>10}")
        else:
            lines.append(f"{mode:6} {corner:6} {check:6} {value:>10.4f} {reference:>10.4f} {difference * 1000:>8.1f} ps")
    lines.append("")
    lines += [f"MISS {line}" for line in failed]
    lines.append("FAIL" if failed else f"PASS every worst slack within {arguments.tolerance * 1000:.0f} ps of sign-off")
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failed else 0


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout


def write_manifest(arguments):
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    levels = {}
    for level, source, signoff in zip(arguments.levels, arguments.sources, arguments.signoff):
        files = {os.path.basename(path): sha256(path)
                 for path in sorted(glob.glob(os.path.join(arguments.out, level, "*")))}
        inputs = {}
        for name in sorted(os.listdir(source)):
            if name.startswith("final") or name.endswith((".lib", ".lef")):
                path = os.path.join(source, name)
                inputs[path] = {"sha256": sha256(path),
                                "modified": datetime.datetime.fromtimestamp(os.path.getmtime(path)).isoformat(timespec="seconds")}
        report = os.path.join(signoff, "report.json")
        verdict = None
        if os.path.exists(report):
            with open(report) as handle:
                data = json.load(handle)
            recorded = data.get("inputs", {})
            matches = {}
            for path, digest in recorded.items():
                name = os.path.basename(path)
                local = os.path.join(source, name)
                if path.endswith(f"{level}/{name}") and local in inputs:
                    matches[path] = digest == inputs[local]["sha256"]
            verdict = {"report": report, "sha256": sha256(report), "verdict": data.get("verdict"),
                       "version": data.get("version"), "same_databases": matches}
        levels[level] = {"files": files, "inputs": inputs, "signoff": verdict}
    results = {}
    for path in sorted(glob.glob(os.path.join(arguments.out, "readback", "*.result"))):
        with open(path) as handle:
            results[os.path.basename(path)[:-7]] = handle.read().strip()
    manifest = {
        "run": arguments.run or None,
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed_files": changed,
        "written": datetime.datetime.now().isoformat(timespec="seconds"),
        "levels": levels,
        "readback": results,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as target:
        json.dump(manifest, target, indent=2)
        target.write("\n")
    with open(os.path.join(arguments.out, "SHA256SUMS"), "w") as target:
        for level in arguments.levels:
            for name, digest in levels[level]["files"].items():
                target.write(f"{digest}  {level}/{name}\n")
    say(f"wrote {arguments.out}/manifest.json and SHA256SUMS, commit {manifest['commit'][:12]}"
        f"{' with a dirty tree' if changed else ''}")
    return 0


def write_wrapper(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    header = re.search(rf"^module {arguments.design} \((.*?)\);(.*?)^\s*(?:wire|supply|[A-Za-z_\\]\S* \S+ \()", text, re.M | re.S)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.M)
    ports = [(kind, (width or "").strip(), name) for kind, width, name in declarations if name not in ("VDD", "VSS")]
    lines = [f"module {arguments.chip} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines.append(f"  {arguments.design} u_{arguments.design} (" +
                 ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.output} with {len(ports)} ports around {arguments.design}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    arcs = commands.add_parser("arcs", help="hold each Liberty view to the budgeted arcs")
    arcs.add_argument("libraries", nargs="+")

    drive = commands.add_parser("drive", help="compare a view written without and with the driving cell")
    drive.add_argument("--delivered", required=True)
    drive.add_argument("--delivered-log", required=True)
    drive.add_argument("--driven", required=True)
    drive.add_argument("--driven-log", required=True)
    drive.add_argument("--tolerance", type=float, default=0.010)
    drive.add_argument("--report", required=True)

    timing = commands.add_parser("timing", help="compare read-back slack with sign-off's")
    timing.add_argument("--design", required=True)
    timing.add_argument("--report-json", required=True)
    timing.add_argument("--read", nargs="+", required=True, help="files that sign-off must have read")
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--modes", nargs="+", default=["func", "shift"])
    timing.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
    timing.add_argument("--report", required=True)
    timing.add_argument("logs", nargs="+")

    manifest = commands.add_parser("manifest", help="write the manifest of the hand-off folder")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--run", default="")
    manifest.add_argument("--levels", nargs="+", required=True)
    manifest.add_argument("--sources", nargs="+", required=True)
    manifest.add_argument("--signoff", nargs="+", required=True)

    wrapper = commands.add_parser("wrapper", help="write a chip netlist that places the block once")
    wrapper.add_argument("netlist")
    wrapper.add_argument("design")
    wrapper.add_argument("chip")
    wrapper.add_argument("output")

    arguments = parser.parse_args()
    return {"wrapper": write_wrapper, "arcs": check_arcs, "drive": check_drive, "timing": check_timing, "manifest": write_manifest}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
