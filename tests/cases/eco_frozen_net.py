#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_frozen_net.py : deliberate test fault, a patch on a Metal4 net
# ---------------------------------------------------------------
# Writes a patch that cuts one pin from the first plainly named net of a
# layout's DEF that runs on Metal4 and joins it again, which a patch on
# Metal1 to Metal3 may not reroute, and prints the net's name.
import re
import sys

layout_def, patch = sys.argv[1], sys.argv[2]
plain = re.compile(r"^[A-Za-z0-9_]+$")
inside = False
found = None
candidate = None
with open(layout_def) as stream:
    for line in stream:
        if line.startswith("NETS "):
            inside = True
        elif inside and line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            name = line.split()[1]
            pins = [(inst, term) for inst, term in re.findall(r"\( (\S+) (\S+) \)", line)
                    if inst != "PIN" and plain.match(inst)]
            candidate = (name, pins[0]) if plain.match(name) and pins else None
        elif inside and candidate and re.search(r"\bMetal4\b", line):
            found = candidate
            break
if not found:
    raise SystemExit("eco_frozen_net: no net on Metal4 in %s" % layout_def)
name, pin = found
with open(patch, "w") as out:
    out.write("# A pin of %s, which runs on Metal4, cut and joined again\n" % name)
    out.write("cut  %s/%s\n" % pin)
    out.write("join %s/%s %s\n" % (pin[0], pin[1], name))
print(name)
