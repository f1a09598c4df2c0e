#!/usr/bin/env python3
"""Compares each net's capacitance and resistance in two SPEF files of one layout."""
import argparse
import random
import re
import statistics
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """{net: (capacitance in pF, summed resistance in ohms, resistor count)}"""
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()] / UNITS["PF"]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*DEFINE", "*PDEFINE"):
                section = None
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_scale, 0.0, 0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = net = None
            elif section == "names" and key.startswith("*"):
                names[key] = words[1]
            elif section == "res" and net is not None:
                nets[net][1] += float(words[3]) * res_scale
                nets[net][2] += 1
    return nets


def summary(label, ratios):
    ratios = sorted(ratios)
    return (f"{label} median {statistics.median(ratios):.4f} "
            f"min {ratios[0]:.4f} max {ratios[-1]:.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sign-off's SPEF")
    parser.add_argument("--spef", required=True, help="SPEF to compare with it")
    parser.add_argument("--sample", type=int, default=300, help="nets compared one by one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-resistors", type=int, default=3,
                        help="nets with fewer resistors are left out of the sample")
    parser.add_argument("--list", help="file for the sampled nets' figures")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    spef = read_spef(args.spef)
    shared = sorted(reference.keys() & spef.keys())
    if not shared:
        sys.exit("no net is in both files")
    print(f"nets: reference {len(reference)}, compared {len(spef)}, in both {len(shared)}")

    # totals over every net in both files
    for index, what in ((0, "capacitance_pf"), (1, "resistance_ohm")):
        total_reference = sum(reference[net][index] for net in shared)
        total = sum(spef[net][index] for net in shared)
        print(f"total {what} reference {total_reference:.4f} compared {total:.4f} "
              f"ratio {total / total_reference:.4f}")

    # nets one by one
    routed = [net for net in shared if reference[net][2] >= args.min_resistors]
    sample = random.Random(args.seed).sample(routed, min(args.sample, len(routed)))
    cap_ratios = [spef[net][0] / reference[net][0] for net in sample if reference[net][0] > 0]
    res_ratios = [spef[net][1] / reference[net][1] for net in sample if reference[net][1] > 0]
    print(f"sample {len(sample)} nets of {args.min_resistors} or more resistors, seed {args.seed}")
    print(summary("capacitance ratio", cap_ratios))
    print(summary("resistance ratio", res_ratios))
    if args.list:
        with open(args.list, "w") as out:
            out.write("net\tref_pf\tpf\tref_ohm\tohm\n")
            for net in sample:
                out.write(f"{net}\t{reference[net][0]:.6f}\t{spef[net][0]:.6f}\t"
                          f"{reference[net][1]:.3f}\t{spef[net][1]:.3f}\n")


if __name__ == "__main__":
    main()
