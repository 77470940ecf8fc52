#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_coupling_heavy.py : deliberate test fault, one heavily coupled reset net
# ---------------------------------------------------------------
# $PYTHON_EXE tests/cases/reset_coupling_heavy.py SOURCE.spef TARGET.spef
#
# Writes a copy of a SPEF in which the reset tree net with the most coupling
# has its coupling capacitances scaled to three times its grounded wire
# capacitance, and its total raised to match. Charge sharing alone then
# gives three quarters of the supply. The net's name goes to stdout.
import fnmatch
import sys

source, target = sys.argv[1], sys.argv[2]


def nets(handle):
    """Yields (name, total, ground, coupling) of every net."""
    names = {}
    section = None
    net = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "names"
        elif fields[0] == "*D_NET":
            net = [names.get(fields[1], fields[1]).replace("\\", ""), float(fields[2]), 0.0, 0.0]
            section = None
        elif fields[0] == "*CAP":
            section = "caps"
        elif fields[0] == "*END":
            yield tuple(net)
            section = net = None
        elif fields[0].startswith("*") and not fields[0][1:2].isdigit():
            section = None
        elif section == "names" and len(fields) == 2:
            names[fields[0]] = fields[1]
        elif section == "caps":
            net[2 if len(fields) == 3 else 3] += float(fields[-1])


# Victim
with open(source) as handle:
    candidates = [net for net in nets(handle) if fnmatch.fnmatchcase(net[0], "reset_tree*_net")]
if not candidates:
    sys.exit(f"reset_coupling_heavy: no reset tree net in {source}")
name, total, ground, coupling = max(candidates, key=lambda net: (net[3], net[2]))
if coupling <= 0 or ground <= 0:
    sys.exit(f"reset_coupling_heavy: {name} has no coupling or no grounded capacitance")
factor = 3 * ground / coupling

# Copy with the victim's coupling scaled
index = None
inside = False
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            inside = False
        if len(fields) == 2 and fields[1].replace("\\", "") == name and fields[0][1:].isdigit():
            index = fields[0]
        if fields[:1] == ["*D_NET"] and fields[1] in (name, index):
            inside = True
            line = f"*D_NET {fields[1]} {4 * ground:.6g}\n"
        elif inside and len(fields) == 4 and fields[0].isdigit():
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
        elif inside and fields[:1] == ["*END"]:
            inside = False
        output.write(line)
print(name)
