#!/usr/bin/env python3
# ---------------------------------------------------------------
# patch_splice.py : routed patch nets into the released DEF
# ---------------------------------------------------------------
"""Usage: patch_splice.py START_DEF ROUTED_DEF NET_LIST OUTPUT_DEF

Each net that NET_LIST names, one a line, is taken from ROUTED_DEF's NETS
section: it replaces the net of that name in START_DEF, or is added after
its nets. Every other line of START_DEF is copied as it stands."""

import os
import re
import sys


def net_entries(lines):
    """Net name -> lines of its entry, in the order of the NETS section."""
    entries = {}
    name = None
    inside = False
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = []
        if name is None:
            raise SystemExit("patch_splice: net line before any net: " + line.rstrip())
        entries[name].append(line)
    if not inside:
        raise SystemExit("patch_splice: no NETS section")
    return entries


def plain(name):
    return name.replace("\\", "")


def main():
    start, routed, net_list, output = sys.argv[1:5]
    with open(net_list) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    with open(routed) as stream:
        patched = {name: entry for name, entry in net_entries(stream.readlines()).items()
                   if plain(name) in wanted}
    missing = wanted - {plain(name) for name in patched}
    if missing:
        raise SystemExit("patch_splice: %s lacks %s" % (routed, " ".join(sorted(missing))))

    replaced = set()
    inside = False
    count = None
    with open(start) as source, open(output + ".part", "w") as target:
        name = None
        for line in source:
            if line.startswith("NETS "):
                inside = True
                count = int(line.split()[1])
                target.write(line)
                continue
            if inside and line.startswith("END NETS"):
                for added in patched:
                    if added not in replaced:
                        target.writelines(patched[added])
                inside = False
                target.write(line)
                continue
            if not inside:
                target.write(line)
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                if name in patched:
                    replaced.add(name)
                    target.writelines(patched[name])
            if name not in patched:
                target.write(line)

    added = [name for name in patched if name not in replaced]
    total = count + len(added)
    with open(output + ".part") as source, open(output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                line = re.sub(r"^NETS \d+", "NETS %d" % total, line)
            target.write(line)
    os.remove(output + ".part")
    print("patch_splice: %d nets replaced, %d added, %d nets in %s"
          % (len(replaced), len(added), total, output))


if __name__ == "__main__":
    main()
