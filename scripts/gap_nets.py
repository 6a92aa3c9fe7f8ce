#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"gap_nets: {message}")


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    return path


def read_spef(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    found = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * UNITS[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * UNITS[unit]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = {"cap_ff": float(total) * c_scale, "res_ohm": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net and section == "res" and line.strip():
                parts = line.split()
                if len(parts) >= 4:
                    found[net]["res_ohm"] += float(parts[3]) * r_scale
            elif line.startswith("*") and not net and line[1:2].isdigit():
                index, name = line.split()[:2]
                names[index] = name
    if c_scale is None or r_scale is None:
        fail(f"{path} has no C_UNIT or R_UNIT")
    return found


def read_net_report(path):
    """Wire and pin capacitance (fF, the larger of a range) from report_net."""
    nets = {}
    name = None
    for line in need(path).read_text().splitlines():
        if line.startswith("Net "):
            name = line[4:].strip()
            nets[name] = {}
        elif name and ":" in line and "capacitance" in line:
            label, value = line.split(":", 1)
            nets[name][label.strip().split()[0].lower()] = 1000 * float(value.split("-")[-1])
    return nets


def read_lengths(path):
    """Total length, vias and per-layer length (um) from report_wire_length -verbose."""
    lengths = {}
    lines = need(path).read_text().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            continue
        row = dict(zip(header[1:], fields[1:]))
        lengths[row["net"]] = {"length": float(row["total_wl"]), "vias": int(row["#vias"]),
                               "layers": {key[:-3]: float(value) for key, value in row.items() if key.endswith("_wl") and key != "total_wl"}}
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", type=Path, help="per-stage table of gap_compare.py")
    parser.add_argument("--flow", type=Path, nargs=3, metavar=("NETS_RPT", "LENGTHS_CSV", "SPEF"), required=True)
    parser.add_argument("--signoff", type=Path, nargs=3, metavar=("NETS_RPT", "LENGTHS_CSV", "SPEF"), required=True)
    args = parser.parse_args()

    # Delay per net along each path: the driver's own delay and the wire to the next pin.
    lines = need(args.stages).read_text().splitlines()
    header = lines[0].split("\t")
    per_path = {}
    pending = None
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["kind"] == "out":
            pending = (row["endpoint"], float(row["difference"]), row["cap_flow_ff"], row["cap_signoff_ff"])
        elif pending and pending[0] == row["endpoint"]:
            key = (row["endpoint"], row["net"])
            cell = pending[1]
            per_path[key] = {"delay": -(cell + float(row["difference"])), "cap_flow": float(pending[2]), "cap_signoff": float(pending[3])}
            pending = None
    nets = {}
    for (endpoint, net), item in per_path.items():
        entry = nets.setdefault(net, {"paths": 0, "worst": 0.0, "cap_flow": item["cap_flow"], "cap_signoff": item["cap_signoff"]})
        entry["paths"] += 1
        entry["worst"] = max(entry["worst"], item["delay"])

    wanted = set(nets)
    flow_caps = read_net_report(args.flow[0])
    signoff_caps = read_net_report(args.signoff[0])
    flow_lengths = read_lengths(args.flow[1])
    signoff_lengths = read_lengths(args.signoff[1])
    flow_spef = read_spef(args.flow[2], wanted)
    signoff_spef = read_spef(args.signoff[2], wanted)

    columns = ["net", "paths", "gap_ns", "load_flow_ff", "load_signoff_ff", "wire_flow_ff", "wire_signoff_ff", "pin_flow_ff", "pin_signoff_ff",
               "guide_um", "routed_um", "vias_guide", "vias_routed", "res_flow_ohm", "res_signoff_ohm", "m2_m3_m4_m5_guide", "m2_m3_m4_m5_routed"]
    print("\t".join(columns))
    for net, entry in sorted(nets.items(), key=lambda item: -item[1]["worst"]):
        flow_cap = flow_caps.get(net, {})
        signoff_cap = signoff_caps.get(net, {})
        guide = flow_lengths.get(net, {"length": 0.0, "vias": 0, "layers": {}})
        routed = signoff_lengths.get(net, {"length": 0.0, "vias": 0, "layers": {}})
        layers = lambda found: "/".join(f"{found['layers'].get(layer, 0.0):.0f}" for layer in ("Metal2", "Metal3", "Metal4", "Metal5"))
        values = [net, str(entry["paths"]), f"{entry['worst']:.4f}", f"{entry['cap_flow']:.1f}", f"{entry['cap_signoff']:.1f}",
                  f"{flow_cap.get('wire', 0.0):.1f}", f"{signoff_cap.get('wire', 0.0):.1f}", f"{flow_cap.get('pin', 0.0):.1f}", f"{signoff_cap.get('pin', 0.0):.1f}",
                  f"{guide['length']:.1f}", f"{routed['length']:.1f}", str(guide["vias"]), str(routed["vias"]),
                  f"{flow_spef.get(net, {}).get('res_ohm', 0.0):.0f}", f"{signoff_spef.get(net, {}).get('res_ohm', 0.0):.0f}", layers(guide), layers(routed)]
        print("\t".join(values))


if __name__ == "__main__":
    main()
