#!/usr/bin/env python3
# ---------------------------------------------------------------
# scale_spef.py : scales the resistance and capacitance of a SPEF
# ---------------------------------------------------------------
"""Usage: scale_spef.py INPUT OUTPUT RESISTANCE_FACTOR CAPACITANCE_FACTOR"""

import sys


def scale_last(line, factor):
    fields = line.split()
    fields[-1] = "%.6g" % (float(fields[-1]) * factor)
    return " ".join(fields) + "\n"


def main():
    source, target, resistance, capacitance = sys.argv[1:5]
    resistance = float(resistance)
    capacitance = float(capacitance)

    section = None
    with open(source) as given, open(target, "w") as scaled:
        for line in given:
            if line.startswith("*D_NET"):
                section = None
                line = scale_last(line, capacitance)
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                line = scale_last(line, capacitance)
            elif section == "res" and line.strip():
                line = scale_last(line, resistance)
            scaled.write(line)


if __name__ == "__main__":
    main()
