#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_coupling.py : coupled noise on the reset nets of a level
# ---------------------------------------------------------------
"""Usage: reset_coupling.py SPEF DEF LIBERTY [--threshold SHARE] [--edge NS] [--report FILE]

Each reset net (reset_tree*_net, and every net that reaches a RESET_B or
SET_B pin) is a quiet victim held by its driver while all the nets coupled
to it switch at once. The peak noise, as a share of the supply, is

    Rd * Cc / tr * (1 - exp(-tr / (Rd * Ctot)))

and at most Cc / Ctot. Rd is the larger slope of the driver's rise and fall
delay over load at the smallest input slew, since a net may be held at
either level. Ctot counts the wire and the load pins. The edge tr is the
fastest transition of any aggressor's driver at the smallest input slew
into the aggressor's wire alone. An aggressor driven by a port or a macro
takes the fastest transition of any cell in the design, and a tie cell
never switches. A net held by a tie cell takes Cc / Ctot.

The Liberty gives no noise immunity for RESET_B, so the threshold is half
the supply, the switching point of the input stage."""

import argparse
import math
import re
import sys
from fnmatch import fnmatchcase

RESET_PINS = ("RESET_B", "SET_B")
RESET_NET_PATTERN = "reset_tree*_net"
CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Gives the library as nested (kind, arguments, attributes, children)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 >= count:
            raise ReadError(f"{path}: truncated at {token!r}")
        follow = tokens[position + 1]
        if follow == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif follow == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < count else ";"
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ReadError(f"{path}: unexpected {token!r} {follow!r}")
    if len(stack) != 1:
        raise ReadError(f"{path}: unclosed group")
    return root


def numbers(arguments):
    return [float(value) for item in arguments for value in item.replace(",", " ").split()]


def table(group, templates):
    """Gives (slews, loads, rows), rows indexed by slew."""
    kind, arguments, attributes, _ = group
    variables = templates.get(arguments[0] if arguments else "", {})
    first = numbers(attributes.get("index_1", variables.get("index_1", [])))
    second = numbers(attributes.get("index_2", variables.get("index_2", [])))
    values = [numbers([row]) for row in attributes.get("values", [])]
    if not first or not second or len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise ReadError(f"table {kind} ({arguments}) has an unreadable shape")
    if variables.get("variable_1") == "total_output_net_capacitance":
        return second, first, [list(column) for column in zip(*values)]
    return first, second, values


class Library:
    def __init__(self, path):
        root = liberty_groups(path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if len(libraries) != 1:
            raise ReadError(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        unit = library[2].get("capacitive_load_unit")
        if not unit or unit[1].lower() not in ("pf", "ff"):
            raise ReadError(f"{path}: no capacitive_load_unit")
        self.capacitance_unit = float(unit[0]) * CAPACITANCE_UNITS[unit[1].upper()]
        if library[2].get("time_unit", "").strip() != "1ns":
            raise ReadError(f"{path}: time unit {library[2].get('time_unit')!r}, 1ns expected")
        templates = {}
        for group in library[3]:
            if group[0] == "lu_table_template":
                templates[group[1][0]] = group[2]
        self.outputs = {}
        self.resistance = {}
        self.transition = {}
        self.input_capacitance = {}
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            name = cell[1][0]
            self.outputs[name] = set()
            for pin in cell[3]:
                if pin[0] != "pin":
                    continue
                pin_name = pin[1][0]
                direction = pin[2].get("direction")
                if direction == "input":
                    self.input_capacitance[(name, pin_name)] = float(pin[2].get("capacitance", 0)) * self.capacitance_unit
                    continue
                if direction not in ("output", "inout"):
                    continue
                self.outputs[name].add(pin_name)
                slopes = []
                edges = []
                for timing in pin[3]:
                    if timing[0] != "timing":
                        continue
                    for arc in timing[3]:
                        slews, loads, rows = table(arc, templates)
                        loads = [load * self.capacitance_unit for load in loads]
                        if arc[0] in ("cell_rise", "cell_fall"):
                            slopes.append(fit_slope(loads, rows[0]))
                        elif arc[0] in ("rise_transition", "fall_transition"):
                            edges.append((loads, rows[0]))
                if slopes:
                    self.resistance[(name, pin_name)] = max(slopes)
                if edges:
                    self.transition[(name, pin_name)] = edges
        if not self.resistance:
            raise ReadError(f"{path}: no delay table")

    def edge(self, cell, pin, load):
        """Fastest output transition of a cell pin into a load, in ns."""
        fastest = None
        for loads, values in self.transition.get((cell, pin), []):
            value = interpolate(loads, values, load)
            fastest = value if fastest is None else min(fastest, value)
        return fastest

    def fastest_edge(self, cells):
        edges = [min(values[0] for _, values in self.transition[(cell, pin)])
                 for cell in cells for pin in self.outputs.get(cell, ())
                 if (cell, pin) in self.transition]
        if not edges:
            raise ReadError("no cell of the design has a transition table")
        return min(edges)


def fit_slope(loads, delays):
    """Least-squares slope of delay over load, ns/pF, so kohm."""
    mean_load = sum(loads) / len(loads)
    mean_delay = sum(delays) / len(delays)
    spread = sum((load - mean_load) ** 2 for load in loads)
    if spread <= 0:
        raise ReadError("delay table with a single load")
    return sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays)) / spread


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if x <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            share = (x - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------
def read_def(path):
    """Gives the cells of the components and the pins of the reset nets."""
    cells = {}
    resets = {}
    section = None
    name = None
    pins = []
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "nets" and not connecting and not line.lstrip().startswith(("- ", "END NETS")):
                continue
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "COMPONENTS":
                    section = "components"
                elif fields[0] == "NETS":
                    section = "nets"
                continue
            if fields[0] == "END":
                if fields[1:2] == ["COMPONENTS"] or fields[1:2] == ["NETS"]:
                    section = None
                    continue
                raise ReadError(f"{path}:{number}: END of another section inside {section}")
            if section == "components":
                if fields[0] == "-":
                    if len(fields) < 3:
                        raise ReadError(f"{path}:{number}: unreadable component")
                    cells[plain(fields[1])] = fields[2]
                continue

            # Connections run from the net's name to its first option or the end
            if fields[0] == "-":
                name = plain(fields[1])
                pins = []
                connecting = True
                fields = fields[2:]
            index = 0
            while index < len(fields):
                token = fields[index]
                if token == "(":
                    if index + 3 >= len(fields) or fields[index + 3] != ")":
                        raise ReadError(f"{path}:{number}: unreadable connection of {name}")
                    pins.append((plain(fields[index + 1]), fields[index + 2]))
                    index += 4
                elif token in ("+", ";"):
                    connecting = False
                    break
                else:
                    raise ReadError(f"{path}:{number}: unexpected {token!r} in net {name}")
            if not connecting and (fnmatchcase(name, RESET_NET_PATTERN)
                                   or any(pin in RESET_PINS for _, pin in pins)):
                resets[name] = pins
    if section is not None or connecting:
        raise ReadError(f"{path}: unclosed {section} section")
    if not cells:
        raise ReadError(f"{path}: no components")
    if not resets:
        raise ReadError(f"{path}: no reset net")
    return cells, resets


# ----------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT",
                   "*POWER_NETS", "*GROUND_NETS"}


class Parasitics:
    """Every net's total capacitance and driver, and the victims' couplings."""

    def __init__(self, path, victims):
        self.totals = {}
        self.drivers = {}
        self.grounds = {}
        self.couplings = {}
        pin_nets = {}
        names = {}
        unit = None
        section = None
        net = None
        index = None
        own_nodes = set()
        victim = False
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                if section in ("*RES", "*PORTS") or (section == "*CAP" and not victim):
                    if not line.startswith("*") or line[1:2].isdigit():
                        continue
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head.startswith("*") and not head[1:2].isdigit():
                    if head == "*D_NET":
                        if unit is None or len(fields) != 3:
                            raise ReadError(f"{path}:{number}: unreadable net or no *C_UNIT ahead")
                        index = fields[1]
                        net = plain(names.get(index, index))
                        self.totals[net] = float(fields[2]) * unit
                        victim = net in victims
                        own_nodes = set()
                        section = None
                        if victim:
                            self.grounds[net] = 0.0
                            self.couplings[net] = []
                    elif head in ("*I", "*P") and section == "*CONN":
                        self.connect(fields, net, pin_nets, path, number)
                        own_nodes.add(fields[1])
                    elif head in ("*CONN", "*CAP", "*RES", "*NAME_MAP", "*PORTS"):
                        section = head
                    elif head == "*END":
                        section = net = None
                        victim = False
                    elif head == "*C_UNIT":
                        unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                    elif head in HEADER_KEYWORDS:
                        section = None
                    else:
                        raise ReadError(f"{path}:{number}: unexpected {head}")
                    continue
                if section == "*NAME_MAP":
                    if len(fields) != 2:
                        raise ReadError(f"{path}:{number}: unreadable name map entry")
                    names[head] = fields[1]
                elif section == "*CAP" and victim:
                    if len(fields) == 3:
                        self.grounds[net] += float(fields[2]) * unit
                    elif len(fields) == 4:
                        first_own = fields[1] in own_nodes or fields[1].split(":")[0] == index
                        other = fields[2] if first_own else fields[1]
                        self.couplings[net].append((other, float(fields[3]) * unit))
                    else:
                        raise ReadError(f"{path}:{number}: unreadable capacitance of {net}")
                elif section != "*PORTS":
                    raise ReadError(f"{path}:{number}: unexpected line in {section or 'the header'}")
        if unit is None or not self.totals:
            raise ReadError(f"{path}: no *C_UNIT or no net")

        # Aggressor nodes are a net's own nodes (net:index), ports or pins
        for victim_net, entries in self.couplings.items():
            resolved = []
            for node, value in entries:
                aggressor = pin_nets.get(node)
                if aggressor is None:
                    base = node.split(":")[0]
                    aggressor = plain(names.get(base, base))
                if aggressor not in self.totals:
                    raise ReadError(f"{path}: coupling node {node} of {victim_net} is on no net")
                resolved.append((aggressor, value))
            self.couplings[victim_net] = resolved

    def connect(self, fields, net, pin_nets, path, number):
        if net is None or len(fields) < 3:
            raise ReadError(f"{path}:{number}: a connection outside a net")
        pin_nets[fields[1]] = net
        if fields[0] == "*P":
            if fields[2] in ("I", "B"):
                self.drivers.setdefault(net, (None, None))
        elif fields[2] in ("O", "B") and "*D" in fields:
            cell = fields[fields.index("*D") + 1]
            self.drivers[net] = (cell, fields[1].rpartition(":")[2])


# ----------------------------------------------------------------
# Noise estimate
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Coupled noise on the reset nets of a level")
    parser.add_argument("spef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("liberty")
    parser.add_argument("--threshold", type=float, default=0.5,
                        help="largest noise on a reset net, share of the supply (0.5)")
    parser.add_argument("--edge", type=float,
                        help="aggressor transition in ns instead of the one from the tables")
    parser.add_argument("--report", help="also write the table to this file")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        cells, resets = read_def(arguments.def_file)
        parasitics = Parasitics(arguments.spef, set(resets))
        floor = library.fastest_edge(set(cells.values()))
    except (ReadError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("reset_coupling: FAIL, the inputs could not be read")
        return 1

    rows = []
    failures = []
    for net, pins in sorted(resets.items()):
        drivers = [(instance, pin) for instance, pin in pins
                   if instance != "PIN" and pin in library.outputs.get(cells.get(instance), ())]
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if len(drivers) != 1:
            found = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "none"
            source = f" (port {ports[0]})" if ports and not drivers else ""
            failures.append(f"FAIL driver {net}: {len(drivers)} driver cells{source}: {found}")
            continue
        if net not in parasitics.grounds:
            failures.append(f"FAIL parasitics {net}: not in the SPEF")
            continue
        instance, pin = drivers[0]
        cell = cells[instance]

        # Wire and load pins
        wire = parasitics.grounds[net]
        coupling = sum(value for _, value in parasitics.couplings[net])
        total = parasitics.totals[net]
        if abs(wire + coupling - total) > 1e-3 * total + 1e-6:
            failures.append(f"FAIL parasitics {net}: {wire + coupling:.6f} pF in its entries, "
                            f"{total:.6f} pF in its header")
            continue
        loads = sum(library.input_capacitance.get((cells.get(load), load_pin), 0.0)
                    for load, load_pin in pins if (load, load_pin) != (instance, pin))
        ground = wire + loads
        whole = ground + coupling

        # Fastest aggressor edge
        edge = arguments.edge
        if edge is None:
            edges = []
            for aggressor, value in parasitics.couplings[net]:
                if value <= 0:
                    continue
                aggressor_cell, aggressor_pin = parasitics.drivers.get(aggressor, (None, None))
                if aggressor_cell in library.outputs and (aggressor_cell, aggressor_pin) not in library.transition:
                    continue
                if (aggressor_cell, aggressor_pin) in library.transition:
                    edges.append(library.edge(aggressor_cell, aggressor_pin, parasitics.totals[aggressor]))
                else:
                    edges.append(floor)
            edge = max(min(edges), floor) if edges else floor

        # Peak share of the supply
        resistance = library.resistance.get((cell, pin))
        sharing = coupling / whole if whole > 0 else 0.0
        if resistance is None:
            estimate = sharing
        else:
            constant = resistance * whole
            estimate = min(sharing, resistance * coupling / edge * (1 - math.exp(-edge / constant)))
        rows.append((estimate, net, f"{instance} ({cell})", ground, coupling, resistance, edge))

    rows.sort(key=lambda row: (-row[0], row[1]))
    threshold = arguments.threshold
    lines = [f"Coupled noise on {len(resets)} reset nets, share of the supply, threshold {threshold:.2f}",
             f"SPEF:    {arguments.spef}",
             f"DEF:     {arguments.def_file}",
             f"Liberty: {arguments.liberty}",
             f"Fastest edge of a cell in the design: {floor * 1e3:.1f} ps",
             "",
             f"{'net':32s} {'driver':48s} {'Cg fF':>8s} {'Cc fF':>8s} {'Rd ohm':>8s} "
             f"{'tr ps':>6s} {'noise':>6s} {'limit':>6s} {'margin':>7s}"]
    for estimate, net, driver, ground, coupling, resistance, edge in rows:
        held = f"{resistance * 1e3:8.0f}" if resistance is not None else f"{'tie':>8s}"
        lines.append(f"{net:32s} {driver:48s} {ground * 1e3:8.2f} {coupling * 1e3:8.2f} {held} "
                     f"{edge * 1e3:6.1f} {estimate:6.3f} {threshold:6.2f} {threshold - estimate:7.3f}")
        if estimate > threshold:
            failures.append(f"FAIL coupling {net}: {estimate:.3f} of the supply over {threshold:.2f}")
    lines.append("")
    lines.extend(failures)
    if failures:
        lines.append(f"reset_coupling: FAIL, {len(failures)} of {len(resets)} reset nets")
    elif rows:
        lines.append(f"reset_coupling: PASS, {len(rows)} reset nets, worst {rows[0][1]} at {rows[0][0]:.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
