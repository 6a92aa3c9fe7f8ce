#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){2,4})([\^v]) (\S+)(?: \((\S+)\))?\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
REQUIRED = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "setup",
}


def fail(message):
    sys.exit(f"gap_compare: {message}")


def read_sections(path):
    """Report text per endpoint, split at the '@@ endpoint' lines."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty report {path}")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("@@ "):
            name = line[3:].strip()
            sections[name] = []
        elif name is not None:
            sections[name].append(line)
    if not sections:
        fail(f"no '@@' sections in {path}")
    return sections


def parse_path(lines, where):
    """Launch clock, data stages and capture clock of one full_clock_expanded path."""
    start = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
    if start is None:
        fail(f"{where}: no startpoint")
    path = {"launch": [], "data": [], "capture": [], "slack": None}
    phase = "launch"
    net = None
    for line in lines:
        if "data arrival time" in line and phase != "capture":
            phase = "after"
            continue
        if "(rise edge)" in line or "(fall edge)" in line:
            if phase == "after":
                phase = "capture"
            continue
        found = NET.match(line)
        if found:
            net = found.group(1)
            continue
        for text, key in REQUIRED.items():
            if line.rstrip().endswith(text) and phase == "capture":
                path[key] = float(line.split()[0])
        if line.rstrip().endswith("slack (VIOLATED)") or line.rstrip().endswith("slack (MET)"):
            path["slack"] = float(line.split()[0])
        found = EDGE.match(line)
        if not found or phase == "after":
            continue
        numbers = [float(x) for x in found.group(1).split()]
        pin = found.group(3)
        row = {"pin": pin, "edge": found.group(2), "cell": found.group(4), "net": None}
        if len(numbers) == 4:
            row.update(kind="out", cap=numbers[0], slew=numbers[1], delay=numbers[2], time=numbers[3])
        elif len(numbers) == 3:
            row.update(kind="in", cap=None, slew=numbers[0], delay=numbers[1], time=numbers[2], net=net)
        else:
            continue
        if phase == "launch":
            instance = pin.rsplit("/", 1)[0]
            if path["data"] or (instance == start and row["kind"] == "out"):
                path["data"].append(row)
            else:
                path["launch"].append(row)
        else:
            path["capture"].append(row)
    for key in ("slack", "setup", "uncertainty"):
        if path.get(key) is None:
            fail(f"{where}: no {key} line")
    path.setdefault("crpr", 0.0)
    return path


def split(flow, signoff):
    """Flow minus sign-off, as parts of the slack difference (positive: flow optimistic)."""
    launch = flow["launch"][-1]["time"] - signoff["launch"][-1]["time"]
    capture = flow["capture"][-1]["time"] - signoff["capture"][-1]["time"]
    parts = {
        "clock": capture - launch + flow["crpr"] - signoff["crpr"],
        "launch": launch,
        "capture": capture,
        "crpr": flow["crpr"] - signoff["crpr"],
        "setup": flow["setup"] - signoff["setup"],
        "uncertainty": flow["uncertainty"] - signoff["uncertainty"],
        "cell": 0.0,
        "wire": 0.0,
        "unmatched": 0,
    }
    flow_pins = {row["pin"]: row for row in flow["data"]}
    stages = []
    for row in signoff["data"]:
        other = flow_pins.get(row["pin"])
        if other is None:
            parts["cell" if row["kind"] == "out" else "wire"] += row["delay"]
            parts["unmatched"] += 1
            continue
        key = "cell" if row["kind"] == "out" else "wire"
        difference = other["delay"] - row["delay"]
        parts[key] -= difference
        stages.append((row, other, difference))
    # Stages that only one of the paths holds count in full.
    signoff_pins = {row["pin"] for row in signoff["data"]}
    for row in flow["data"]:
        if row["pin"] not in signoff_pins:
            parts["cell" if row["kind"] == "out" else "wire"] -= row["delay"]
            parts["unmatched"] += 1
    parts["total"] = flow["slack"] - signoff["slack"]
    parts["rest"] = parts["total"] - (parts["clock"] + parts["setup"] + parts["uncertainty"] + parts["cell"] + parts["wire"])
    return parts, stages


def write_through(signoff_report, target):
    """report_checks commands that follow each of sign-off's paths pin by pin."""
    commands = []
    for endpoint, lines in read_sections(signoff_report).items():
        path = parse_path(lines, f"{signoff_report}:{endpoint}")
        start = path["data"][0]["pin"].rsplit("/", 1)[0]
        through = []
        for row in path["data"][1:-1]:
            if row["kind"] == "in":
                option = "-rise_through" if row["edge"] == "^" else "-fall_through"
                through.append(f"{option} [get_pins {{{row['pin']}}}]")
        last = path["data"][-1]
        to = "-rise_to" if last["edge"] == "^" else "-fall_to"
        commands.append(f"set stream [open $through_report a]\nputs $stream {{@@ {endpoint}}}\nclose $stream")
        commands.append(f"report_checks -path_delay max -from [get_cells {{{start}}}] {' '.join(through)} {to} [get_pins {{{last['pin']}}}] "
                        "{*}$corner_args -fields {net cap slew input_pins} -format full_clock_expanded -digits 4 >> $through_report")
    target.write_text("\n".join(commands) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_report", type=Path)
    parser.add_argument("signoff_report", type=Path)
    parser.add_argument("--stages", type=Path, help="per-stage table to write")
    parser.add_argument("--through-tcl", type=Path, help="write report_checks along sign-off's paths instead")
    args = parser.parse_args()

    if args.through_tcl:
        write_through(args.signoff_report, args.through_tcl)
        return

    flow_sections = read_sections(args.flow_report)
    signoff_sections = read_sections(args.signoff_report)
    stage_lines = ["endpoint\tpin\tkind\tnet\tcap_flow_ff\tcap_signoff_ff\tslew_flow\tslew_signoff\tdelay_flow\tdelay_signoff\tdifference"]
    print("endpoint\tslack_flow\tslack_signoff\ttotal\tclock\tlaunch\tcapture\tcrpr\tsetup\tuncertainty\tcell\twire\trest\tunmatched")
    totals = {}
    for endpoint, lines in signoff_sections.items():
        if endpoint not in flow_sections:
            fail(f"{endpoint} is missing from {args.flow_report}")
        signoff = parse_path(lines, f"{args.signoff_report}:{endpoint}")
        flow = parse_path(flow_sections[endpoint], f"{args.flow_report}:{endpoint}")
        parts, stages = split(flow, signoff)
        for key in ("total", "clock", "setup", "uncertainty", "cell", "wire", "rest"):
            totals[key] = totals.get(key, 0.0) + parts[key]
        print("\t".join([endpoint, f"{flow['slack']:.4f}", f"{signoff['slack']:.4f}"]
                        + [f"{parts[key]:.4f}" for key in ("total", "clock", "launch", "capture", "crpr", "setup", "uncertainty", "cell", "wire", "rest")]
                        + [str(parts["unmatched"])]))
        for row, other, difference in stages:
            caps = [f"{1000 * other['cap']:.1f}" if other["cap"] is not None else "",
                    f"{1000 * row['cap']:.1f}" if row["cap"] is not None else ""]
            stage_lines.append("\t".join([endpoint, row["pin"], row["kind"], row["net"] or ""] + caps
                                         + [f"{other['slew']:.4f}", f"{row['slew']:.4f}", f"{other['delay']:.4f}", f"{row['delay']:.4f}", f"{difference:.4f}"]))
    count = len(signoff_sections)
    print("mean\t\t\t" + "\t".join(f"{totals[key] / count:.4f}" for key in ("total", "clock")) + "\t\t\t\t"
          + "\t".join(f"{totals[key] / count:.4f}" for key in ("setup", "uncertainty", "cell", "wire", "rest")))
    if args.stages:
        args.stages.write_text("\n".join(stage_lines) + "\n")


if __name__ == "__main__":
    main()
