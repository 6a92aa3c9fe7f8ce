#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_fit import InputError, read_def, read_lef_vias, read_setrc, read_spef, solve  # noqa: E402

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BINS = [0, 25, 50, 100, 200, 400, 800, 1e9]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--setrc", required=True, help="the flow's layer values")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--nets", help="net names, one a line, to list apart")
    args = parser.parse_args()

    try:
        routes = read_def(args.def_file, read_lef_vias(args.lef))
        spef = read_spef(args.spef)
        setrc = read_setrc(args.setrc)
    except InputError as error:
        sys.exit(f"gap_layers: {error}")
    if not setrc["layer"]:
        sys.exit(f"gap_layers: no set_layer_rc lines in {args.setrc}")
    # read_setrc keeps the last value of a layer, which is the fast corner's in
    # the flow's file, so the slow values are read again here.
    layer_cap = {}
    for line in Path(args.setrc).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and f"-corner {args.corner}" in line and "-layer" in words:
            option = dict(zip(words[1::2], words[2::2]))
            layer_cap[option["-layer"]] = float(option["-capacitance"])
    if any(metal not in layer_cap for metal in METALS):
        sys.exit(f"gap_layers: {args.setrc} lacks {args.corner} values for {METALS}")

    # SIGNAL NETS
    names = [name for name, record in routes.items()
             if record["use"] == "SIGNAL" and not record["ndr"] and name in spef
             and sum(record["length"][metal] for metal in METALS) > 0]
    lengths = numpy.array([[routes[name]["length"][metal] for metal in METALS] for name in names])
    total = lengths.sum(axis=1)
    extracted = numpy.array([spef[name]["cap"] for name in names]) * 1e3
    estimate = lengths @ numpy.array([layer_cap[metal] for metal in METALS]) * 1e3
    print(f"signal nets {len(names)}, extracted wire capacitance {extracted.sum() / 1e3:.1f} pF, "
          f"layer values on routed length {estimate.sum() / 1e3:.1f} pF")

    # ESTIMATE AGAINST EXTRACTION BY LENGTH
    print("\nrouted length (um)\tnets\tshare of cap\textracted/estimate\tfF/um extracted\tfF/um estimate")
    for low, high in zip(BINS, BINS[1:]):
        keep = (total >= low) & (total < high)
        if not keep.any():
            continue
        print(f"{low:.0f} to {high:.0f}\t{keep.sum()}\t{extracted[keep].sum() / extracted.sum():.3f}\t"
              f"{extracted[keep].sum() / estimate[keep].sum():.3f}\t"
              f"{extracted[keep].sum() / total[keep].sum():.3f}\t{estimate[keep].sum() / total[keep].sum():.3f}")

    # SPREAD OF LONG NETS
    print("\nrouted length (um)\tnets\textracted/estimate at 10%, 50%, 90%, 99%")
    for low in (200, 400):
        keep = total >= low
        ratio = extracted[keep] / estimate[keep]
        print(f"{low} and longer\t{keep.sum()}\t" + ", ".join(f"{numpy.percentile(ratio, point):.3f}" for point in (10, 50, 90, 99)))

    # LAYER FITS
    print("\nfit\tnets\t" + "\t".join(METALS) + "\tR2")
    print("flow values\t\t" + "\t".join(f"{1e3 * layer_cap[metal]:.3f}" for metal in METALS))
    for label, keep in (("all nets", total > 0), ("200 um and longer", total >= 200), ("400 um and longer", total >= 400)):
        fit, quality = solve(lengths[keep], extracted[keep])
        print(f"{label}\t{keep.sum()}\t" + "\t".join(f"{value:.3f}" for value in fit) + f"\t{quality['r2']:.3f}")

    # NETS LISTED APART
    if args.nets:
        wanted = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
        index = {name: number for number, name in enumerate(names)}
        print("\nnet\trouted_um\textracted_ff\testimate_ff\tratio")
        for name in wanted:
            if name not in index:
                print(f"{name}\tnot a routed signal net")
                continue
            number = index[name]
            print(f"{name}\t{total[number]:.1f}\t{extracted[number]:.1f}\t{estimate[number]:.1f}\t{extracted[number] / estimate[number]:.3f}")


if __name__ == "__main__":
    main()
