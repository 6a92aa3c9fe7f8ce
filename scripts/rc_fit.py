#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
SIGNOFF_CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY VIAS
def read_lef_vias(lef_path):
    layer_type = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in need(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        words[0] = words[0].upper()
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None:
            layer_type[layer] = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {"cut": None, "cuts": 0, "metals": []}
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
            if layer_type.get(via_layer) == "CUT":
                vias[via]["cut"] = via_layer
            else:
                vias[via]["metals"].append(via_layer)
        elif via is not None and words[0] == "RECT" and layer_type.get(via_layer) == "CUT":
            vias[via]["cuts"] += 1
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
        elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
            layer = None
    return vias


# ROUTED LENGTHS PER NET
def read_def(def_path, lef_vias):
    vias = dict(lef_vias)
    nets = {}
    section = None
    dbu = None
    statement = []
    with need(def_path).open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] in ("VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if section == "NETS" and statement:
                    raise InputError(f"{def_path}: unterminated net statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                name = statement[1]
                text = " ".join(statement)
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if not layers:
                    raise InputError(f"{def_path}: via {name} has no LAYERS")
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[name] = {"cut": layers.group(2), "cuts": cuts,
                              "metals": [layers.group(1), layers.group(3)]}
            else:
                name, record = parse_net(statement, vias, dbu, def_path)
                nets[name] = record
            statement = []
    if dbu is None or not nets:
        raise InputError(f"{def_path}: no UNITS or no NETS section")
    return nets


def parse_net(words, vias, dbu, def_path):
    name = plain(words[1])
    record = {"length": {metal: 0.0 for metal in METALS},
              "vias": {cut: 0 for cut in CUTS},
              "cuts": {cut: 0 for cut in CUTS},
              "use": "SIGNAL", "ndr": False}
    index = 2
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "USE":
                record["use"] = words[index + 2]
            elif key == "NONDEFAULTRULE":
                record["ndr"] = True
            elif key == "ROUTED":
                layer = words[index + 2]
                last = None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2:
                raise InputError(f"{def_path}: bad point in net {name}")
            x = last[0] if values[0] == "*" and last else float(values[0])
            y = last[1] if values[1] == "*" and last else float(values[1])
            if last is not None:
                record["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        if word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (float(values[0]), float(values[1]))
            index = close + 1
            continue
        if word in vias:
            via = vias[word]
            record["vias"][via["cut"]] += 1
            record["cuts"][via["cut"]] += max(via["cuts"], 1)
            other = [metal for metal in via["metals"] if metal != layer]
            if other:
                layer = other[0]
            index += 1
            continue
        if word in (";", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
            continue
        if word == "+" or word.startswith("("):
            index += 1
            continue
        raise InputError(f"{def_path}: unknown routing word {word} in net {name}")
    return name, record


def read_hpwl(path):
    table = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "net":
        raise InputError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: expected 4 fields")
        table[plain(fields[0])] = {"type": fields[1], "pins": int(fields[2]), "hpwl": float(fields[3])}
    return table


# SPEF TOTALS PER NET
# Totals are kept in pF and ohm. Every line must be understood, so a
# truncated or foreign file stops the run instead of dropping nets.
def read_spef(path):
    path = need(path)
    cap_scale = None
    res_scale = None
    names = {}
    nets = {}
    section = "header"
    current = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]

            def bad():
                raise InputError(f"{path}:{number}: unparsed SPEF line: {line.strip()[:80]}")

            if head == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*D_NET":
                if current is not None or len(words) != 3:
                    bad()
                name = plain(names.get(words[1], words[1]))
                current = {"cap": float(words[2]) * cap_scale, "res": 0.0, "segments": 0}
                section = "net"
            elif head == "*END":
                if current is None:
                    bad()
                nets[name] = current
                current = None
                section = "between"
            elif section == "header" and head.startswith("*"):
                continue
            elif section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                continue
            elif section == "*CONN" and head in ("*I", "*P", "*N") and current is not None:
                continue
            elif section == "*CAP" and current is not None and len(words) in (3, 4):
                float(words[-1])
            elif section == "*RES" and current is not None and len(words) == 4:
                current["res"] += float(words[3]) * res_scale
                current["segments"] += 1
            else:
                bad()
    if current is not None:
        raise InputError(f"{path}: ends inside net {name}")
    if cap_scale is None or res_scale is None or not nets:
        raise InputError(f"{path}: no units or no nets")
    return nets


# FITS
def solve(matrix, target):
    coefficients, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ coefficients
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    r2 = 1.0 - (residual ** 2).sum() / total if total > 0 else float("nan")
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-30)
    quality = {"nets": len(target), "r2": r2,
               "rms_rel": math.sqrt(((residual / numpy.maximum(target, 1e-30)) ** 2).mean()),
               "median_rel": float(numpy.median(relative)),
               "sum_ratio": float(predicted.sum() / target.sum())}
    return coefficients, quality


def fit_corner(routes, hpwl, spef):
    metals = [metal for metal in METALS
              if sum(record["length"][metal] for record in routes.values()) > 1.0]
    cuts = [cut for cut in CUTS if sum(record["vias"][cut] for record in routes.values()) > 0]
    signal = [name for name, record in routes.items()
              if record["use"] == "SIGNAL" and name in spef and sum(record["length"].values()) > 0]
    clock = [name for name, record in routes.items()
             if record["use"] == "CLOCK" and name in spef and sum(record["length"].values()) > 0]
    lengths = numpy.array([[routes[name]["length"][metal] for metal in metals] for name in signal])
    via_counts = numpy.array([[routes[name]["vias"][cut] for cut in cuts] for name in signal], dtype=float)
    caps = numpy.array([spef[name]["cap"] for name in signal])
    ress = numpy.array([spef[name]["res"] for name in signal])

    cap_fit, cap_quality = solve(lengths, caps)
    res_fit, res_quality = solve(numpy.hstack([lengths, via_counts]), ress)
    result = {"metals": metals, "cuts": cuts,
              "layer_cap_pf_per_um": dict(zip(metals, cap_fit)),
              "layer_res_ohm_per_um": dict(zip(metals, res_fit[:len(metals)])),
              "via_res_ohm": dict(zip(cuts, res_fit[len(metals):])),
              "cap_quality": cap_quality, "res_quality": res_quality}

    # Whole-net values for the placement estimate, per unit of routed length
    # and per unit of pin half-perimeter.
    for kind, names in (("signal", signal), ("clock", clock)):
        routed = numpy.array([sum(routes[name]["length"].values()) for name in names])
        spread = numpy.array([hpwl[name]["hpwl"] if name in hpwl else 0.0 for name in names])
        cap = numpy.array([spef[name]["cap"] for name in names])
        res = numpy.array([spef[name]["res"] for name in names])
        for base, x in (("routed", routed), ("hpwl", spread)):
            keep = x > 0
            c, c_quality = solve(x[keep, None], cap[keep])
            r, r_quality = solve(x[keep, None], res[keep])
            result[f"wire_{kind}_{base}"] = {"cap": c[0], "res": r[0], "cap_quality": c_quality,
                                             "res_quality": r_quality,
                                             "detour": float(routed[keep].sum() / spread[keep].sum())
                                             if base == "hpwl" else 1.0}
    return result


def read_setrc(path):
    values = {"layer": {}, "via": {}, "wire": {}}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        option = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else None
        if words[0] == "set_layer_rc" and "-layer" in option:
            values["layer"][option["-layer"]] = (float(option["-resistance"]), float(option["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in option:
            values["via"][option["-via"]] = float(option["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            option = dict(zip(words[2::2], words[3::2]))
            values["wire"][kind] = (float(option["-resistance"]), float(option["-capacitance"]))
    return values


# COMMANDS
def command_fit(arguments):
    lef_vias = read_lef_vias(arguments.lef)
    routes = read_def(arguments.def_file, lef_vias)
    hpwl = read_hpwl(arguments.hpwl)
    fits = {}
    for pair in arguments.spef:
        corner, file_name = pair.split("=", 1)
        fits[corner] = fit_corner(routes, hpwl, read_spef(file_name))
    platform = read_setrc(arguments.platform)

    lines = []
    for corner, fit in fits.items():
        lines.append(f"corner {corner}")
        lines.append("layer\tR fit ohm/um\tR platform ohm/um\tC fit fF/um\tC platform fF/um\trouted um")
        for metal in fit["metals"]:
            old_r, old_c = platform["layer"].get(metal, (float("nan"), float("nan")))
            total = sum(record["length"][metal] for record in routes.values())
            lines.append(f"{metal}\t{fit['layer_res_ohm_per_um'][metal]:.4f}\t{old_r * 1e3:.4f}\t"
                         f"{fit['layer_cap_pf_per_um'][metal] * 1e3:.5f}\t{old_c * 1e3:.5f}\t{total:.0f}")
        for cut in fit["cuts"]:
            count = sum(record["vias"][cut] for record in routes.values())
            lines.append(f"{cut}\t{fit['via_res_ohm'][cut]:.3f} ohm\t"
                         f"{platform['via'].get(cut, float('nan')) * 1e3:.3f} ohm\t\t\t{count} vias")
        for name in ("cap_quality", "res_quality"):
            quality = fit[name]
            lines.append(f"{name}\tnets {quality['nets']}\tR2 {quality['r2']:.4f}\t"
                         f"rms rel {quality['rms_rel']:.3f}\tmedian rel {quality['median_rel']:.3f}\t"
                         f"sum ratio {quality['sum_ratio']:.4f}")
        for kind in ("signal", "clock"):
            for base in ("routed", "hpwl"):
                wire = fit[f"wire_{kind}_{base}"]
                lines.append(f"wire {kind} per {base} um\tR {wire['res']:.4f} ohm/um\t"
                             f"C {wire['cap'] * 1e3:.5f} fF/um\tC R2 {wire['cap_quality']['r2']:.3f}\t"
                             f"R R2 {wire['res_quality']['r2']:.3f}\trouted/hpwl {wire['detour']:.3f}")
        for kind in ("signal", "clock"):
            old_r, old_c = platform["wire"].get(kind, (float("nan"), float("nan")))
            lines.append(f"wire {kind} platform\tR {old_r * 1e3:.4f} ohm/um\tC {old_c * 1e3:.5f} fF/um")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")

    if arguments.setrc:
        write_setrc(arguments.setrc, fits, arguments.run_label, platform)


def write_setrc(path, fits, run_label, platform):
    lines = ["# Generated by scripts/rc_fit.py from sign-off's OpenRCX extraction of",
             f"# {run_label}, by least squares over every routed signal net.",
             "# The wire values are per um of pin half-perimeter, so the placement estimate",
             "# carries the routing detour. Metal1 carries no routing and keeps the",
             "# platform's value, and the top cuts take sign-off's cut resistance.",
             "# Resistance in kohm, capacitance in pF."]
    for corner, fit in fits.items():
        lines.append("")
        lines.append(f"# {corner.upper()} CORNER")
        for metal, (resistance, capacitance) in platform["layer"].items():
            if metal not in fit["metals"]:
                lines.append(f"set_layer_rc -corner {corner} -layer {metal} "
                             f"-resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        for metal in fit["metals"]:
            lines.append(f"set_layer_rc -corner {corner} -layer {metal} "
                         f"-resistance {fit['layer_res_ohm_per_um'][metal] * 1e-3:.5E} "
                         f"-capacitance {fit['layer_cap_pf_per_um'][metal]:.5E}")
        for cut in fit["cuts"]:
            if cut == "Cont":
                continue
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {fit['via_res_ohm'][cut] * 1e-3:.4E}")
        for cut in platform["via"]:
            if cut not in fit["cuts"]:
                lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {SIGNOFF_CUT_OHMS[cut] * 1e-3:.4E}")
        for kind in ("signal", "clock"):
            wire = fit[f"wire_{kind}_hpwl"]
            lines.append(f"set_wire_rc -{kind} -corner {corner} -resistance {wire['res'] * 1e-3:.5E} "
                         f"-capacitance {wire['cap']:.5E}")
    Path(path).write_text("\n".join(lines) + "\n")


def parse_paths(path):
    paths = []
    current = None
    for line in need(path).read_text().splitlines():
        if line.startswith("Endpoint:"):
            current = {"endpoint": line.split()[1], "nets": [], "slack": None}
            paths.append(current)
        elif line.strip().endswith("(net)") and current is not None:
            current["nets"].append(plain(line.split()[0]))
        elif "slack (" in line and current is not None:
            current["slack"] = float(line.split()[0])
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


def parse_guides(path):
    guides = {}
    for line in need(path).read_text().splitlines():
        found = re.search(r"GRT-0237\] Net (\S+) global route wire length: ([\d.]+)um", line)
        if found:
            guides[plain(found.group(1))] = float(found.group(2))
    return guides


def command_compare(arguments):
    lef_vias = read_lef_vias(arguments.lef)
    routes = read_def(arguments.def_file, lef_vias)
    hpwl = read_hpwl(arguments.hpwl)
    signoff = read_spef(arguments.signoff_spef)
    old = read_spef(arguments.old_spef)
    new = read_spef(arguments.new_spef)
    guides = parse_guides(arguments.guides) if arguments.guides else {}
    paths = parse_paths(arguments.paths)

    detail = ["endpoint\tnet\troute um\tguide um\thpwl um\tvias\tC spef fF\tC old fF\tC new fF\t"
              "R spef ohm\tR old ohm\tR new ohm"]
    summary = ["endpoint\tslack ns\tnets\tmatched\troute um\tguide um\thpwl um\tC spef fF\tC old fF\t"
               "C new fF\tR spef ohm\tR old ohm\tR new ohm"]
    for path in paths:
        sums = numpy.zeros(10)
        matched = 0
        for net in path["nets"]:
            if net not in signoff or net not in old or net not in new or net not in routes:
                detail.append(f"{path['endpoint']}\t{net}\tunmatched")
                continue
            matched += 1
            route = sum(routes[net]["length"].values())
            vias = sum(routes[net]["vias"].values())
            row = [route, guides.get(net, float("nan")), hpwl.get(net, {"hpwl": float("nan")})["hpwl"],
                   signoff[net]["cap"] * 1e3, old[net]["cap"] * 1e3, new[net]["cap"] * 1e3,
                   signoff[net]["res"], old[net]["res"], new[net]["res"]]
            detail.append(f"{path['endpoint']}\t{net}\t{row[0]:.1f}\t{row[1]:.1f}\t{row[2]:.1f}\t{vias}\t"
                          + "\t".join(f"{value:.2f}" for value in row[3:]))
            sums += numpy.array(row + [vias])
        summary.append(f"{path['endpoint']}\t{path['slack']}\t{len(path['nets'])}\t{matched}\t"
                       + "\t".join(f"{value:.1f}" for value in sums[:9]))
    Path(arguments.out_prefix + ".nets.tsv").write_text("\n".join(detail) + "\n")
    Path(arguments.out_prefix + ".paths.tsv").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fit = commands.add_parser("fit")
    fit.add_argument("--lef", required=True)
    fit.add_argument("--def", dest="def_file", required=True)
    fit.add_argument("--hpwl", required=True)
    fit.add_argument("--spef", action="append", required=True, help="corner=file")
    fit.add_argument("--platform", required=True)
    fit.add_argument("--report", required=True)
    fit.add_argument("--setrc")
    fit.add_argument("--run-label", default="r10")

    compare = commands.add_parser("compare")
    compare.add_argument("--lef", required=True)
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--hpwl", required=True)
    compare.add_argument("--paths", required=True)
    compare.add_argument("--signoff-spef", required=True)
    compare.add_argument("--old-spef", required=True)
    compare.add_argument("--new-spef", required=True)
    compare.add_argument("--guides")
    compare.add_argument("--out-prefix", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            command_fit(arguments)
        else:
            command_compare(arguments)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
