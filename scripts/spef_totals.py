#!/usr/bin/env python3
# ---------------------------------------------------------------
# spef_totals.py : resistance and capacitance of two SPEF files
# ---------------------------------------------------------------
"""Usage: spef_totals.py COMPARED REFERENCE

Sums each net's capacitance (to ground and coupling) and resistance in both
files, in fF and ohm, over the nets that both hold."""

import sys

CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read(path):
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                capacitance_unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                resistance_unit = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = nets[name] = {"total": float(fields[2]) * capacitance_unit,
                                    "ground": 0.0, "coupling": 0.0, "resistance": 0.0, "resistors": 0}
                section = None
            elif fields[0] in ("*CAP", "*RES"):
                section = fields[0]
            elif fields[0] in ("*CONN", "*END"):
                section = None
            elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "*CAP":
                key = "ground" if len(fields) == 3 else "coupling"
                net[key] += float(fields[-1]) * capacitance_unit
            elif section == "*RES":
                net["resistance"] += float(fields[-1]) * resistance_unit
                net["resistors"] += 1
            elif fields[0].startswith("*"):
                section = None
    if capacitance_unit is None or resistance_unit is None or not nets:
        sys.exit(f"spef_totals: {path} has no units or no nets")
    return nets


def percentile(values, share):
    values = sorted(values)
    return values[int(share * (len(values) - 1))]


def main():
    compared_path, reference_path = sys.argv[1:3]
    compared = read(compared_path)
    reference = read(reference_path)
    shared = [name for name in compared if name in reference]
    if not shared:
        sys.exit("spef_totals: the files share no net")

    print(f"Parasitics of the {len(shared)} nets that both files hold")
    print(f"(compared {len(compared)} nets, reference {len(reference)})")
    print(f"Compared:  {compared_path}")
    print(f"Reference: {reference_path}")
    print()
    print(f"{'':24s} {'compared':>14s} {'reference':>14s} {'ratio':>7s}")
    for key, label in (("total", "Capacitance, fF"), ("ground", "  to ground"),
                       ("coupling", "  coupling"), ("resistance", "Resistance, ohm"),
                       ("resistors", "Resistors")):
        first = sum(compared[name][key] for name in shared)
        second = sum(reference[name][key] for name in shared)
        ratio = first / second if second else float("nan")
        print(f"{label:24s} {first:14.1f} {second:14.1f} {ratio:7.4f}")
    print()
    print("Per net, compared over reference, at the 10th, 50th and 90th percentile:")
    for key, label, least in (("total", "capacitance, nets over 2 fF", 2.0),
                              ("resistance", "resistance, nets over 50 ohm", 50.0)):
        ratios = [compared[name][key] / reference[name][key] for name in shared if reference[name][key] > least]
        if not ratios:
            sys.exit(f"spef_totals: no net with {label}")
        print(f"  {label:30s} {percentile(ratios, 0.1):7.4f} {percentile(ratios, 0.5):7.4f} "
              f"{percentile(ratios, 0.9):7.4f}  ({len(ratios)} nets)")
    print()


if __name__ == "__main__":
    main()
