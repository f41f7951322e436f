import argparse
import math
import re

MODES = ("func", "shift")
CORNERS = ("fast", "typ", "slow")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def unread(path, number, line):
    # a line that no reader takes would leave its row out of the tables without a word, so the
    # check stops on it
    print("views: FAIL %s line %d '%s' is not read by this check" % (path, number, line.strip()))
    raise SystemExit(1)


def def_block(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signal = set(re.findall(r"^\s*- (\S+) \+ NET .*USE SIGNAL", pins, re.M))
    supply = set(re.findall(r"^\s*- (\S+) \+ NET .*USE (?:POWER|GROUND)", pins, re.M))

    # the core spans the rows, each one row pitch high
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    row_height = min(b - a for a, b in zip(rows, rows[1:]))
    core = (rows[0], rows[-1] + row_height)
    return units, die, core, signal, supply


def tech_layers(path):
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(path).read(), re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        layer = {"name": name, "width": float(re.search(r"^\s*WIDTH\s+(\S+)", body, re.M).group(1))}
        layer["pitch"] = float(re.search(r"^\s*PITCH\s+(\S+)", body, re.M).group(1))
        offset = re.search(r"^\s*OFFSET\s+(\S+)", body, re.M)
        layer["offset"] = float(offset.group(1)) if offset else 0.0
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+(.*?);", body, re.S)
        if table:
            words = table.group(1).split()
            runs = [float(v) for v in words[:words.index("WIDTH")]]
            rows = [[float(v) for v in row.split()] for row in " ".join(words).split("WIDTH")[1:]]
            layer["table"] = (runs, [(row[0], row[1:]) for row in rows])
        else:
            layer["table"] = ([0.0], [(0.0, [float(re.search(r"^\s*SPACING\s+(\S+)", body, re.M).group(1))])])
        layers.append(layer)
    return layers


def spacing(layer, width, run):
    runs, rows = layer["table"]
    column = max(i for i, value in enumerate(runs) if i == 0 or run > value)
    row = max(i for i, (value, _) in enumerate(rows) if i == 0 or width > value)
    return rows[row][1][column]


def lef_view(path, design):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (design, design), text, re.M | re.S)
    if not macro:
        return None, set(), set(), {}, set()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    units = int(units.group(1)) if units else 1000
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S)
    signal = {name for name, pin in pins if "USE SIGNAL" in pin}
    supply = {name for name, pin in pins if re.search(r"USE (POWER|GROUND)", pin)}
    supply_layers = {layer for name, pin in pins if name in supply for layer in re.findall(r"LAYER (\S+) ;", pin)}

    # obstructions in the units of the block, by layer
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        words = line.split()
        if len(words) == 3 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 6 and words[0] == "RECT" and layer:
            obstructions.setdefault(layer, []).append(tuple(round(float(v) * units) for v in words[1:5]))
        elif words:
            raise SystemExit("views: FAIL the abstract's obstruction line '%s' is not read by this check" % line.strip())
    return (float(size.group(1)), float(size.group(2))), signal, supply, obstructions, supply_layers


def liberty_view(path, design):
    text = open(path).read()
    start = text.find('cell ("%s")' % design)
    if start < 0:
        return set(), set(), {}
    text = text[start:]
    signal = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    supply = set(re.findall(r'^\s*pg_pin\("([^"]+)"\)', text, re.M))
    delays = {}
    for pin, body in re.findall(r'^\s*pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        if "direction : output" not in body:
            continue
        values = [float(v) for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\((.*?)\);", body, re.S)
                  for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
        if values:
            delays[pin] = max(values)
    return signal, supply, delays


def liberty_groups(path):
    # the file as nested groups, each (name, argument, line, attributes, groups). An attribute is
    # (name, value, line), and a complex one keeps its parentheses in the value.
    root = ("", "", 0, [], [])
    stack = [root]
    lines = open(path).read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        first = number
        while (line.endswith("\\") or line.startswith("/*") and "*/" not in line) and number < len(lines):
            line = line.rstrip("\\").rstrip() + " " + lines[number].strip()
            number += 1
        if not line or re.fullmatch(r"/\*(?:[^*]|\*(?!/))*\*/", line):
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*("[^"]*"|[^";]*?)\s*;', line)
        complex_ = re.fullmatch(r'(\w+)\s*(\((?:"[^"]*"|[^"();])*\))\s*;', line)
        if group:
            stack[-1][4].append((group.group(1), group.group(2), first, [], []))
            stack.append(stack[-1][4][-1])
        elif line == "}" and len(stack) > 1:
            stack.pop()
        elif simple or complex_:
            name, value = (simple or complex_).groups()
            stack[-1][3].append((name, value, first))
        else:
            unread(path, first, lines[first - 1])
    if len(stack) > 1:
        print("views: FAIL %s line %d opens a group that is never closed" % (path, stack[-1][2]))
        raise SystemExit(1)
    return root


def liberty_arcs(path, design):
    # every table of every arc, with its template resolved, so that two views compare by shape. The
    # templates and the cell are read whole, and a line of a form not known here fails.
    lines = open(path).read().split("\n")

    def known(group, attributes, groups=""):
        for name, _, line in group[3]:
            if not re.fullmatch(attributes, name):
                unread(path, line, lines[line - 1])
        for child in group[4]:
            if not re.fullmatch(groups, child[0]):
                unread(path, child[2], lines[child[2] - 1])

    libraries = liberty_groups(path)[4]
    if len(libraries) != 1 or libraries[0][0] != "library":
        print("views: FAIL %s holds no single library group" % path)
        raise SystemExit(1)
    library = libraries[0]
    templates = {}
    for group in library[4]:
        if group[0] == "lu_table_template":
            known(group, r"variable_\d|index_\d")
            templates[group[1]] = tuple((name, " ".join(value.split())) for name, value, _ in group[3])
    cells = [group for group in library[4] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        print("views: FAIL %s has no single cell %s" % (path, design))
        raise SystemExit(1)

    # pins, those of a bus included
    known(cells[0], r"area|is_macro_cell|timing_model_type", r"pg_pin|pin|bus")
    pins = []
    for group in cells[0][4]:
        if group[0] == "pg_pin":
            known(group, r"pg_type|voltage_name")
        elif group[0] == "bus":
            known(group, r"bus_type|direction|capacitance", r"pin")
            pins += group[4]
        else:
            pins.append(group)

    arcs = {}
    for pin in pins:
        known(pin, r"direction|clock|(rise_|fall_)?capacitance|(rise|fall)_capacitance_range|max_transition|max_capacitance",
              r"timing")
        for timing in pin[4]:
            known(timing, r"related_pin|timing_type|timing_sense|sdf_cond",
                  r"cell_(rise|fall)|(rise|fall)_(transition|constraint)")
            attributes = {name: value.strip('"') for name, value, _ in timing[3]}
            if "timing_type" not in attributes:
                unread(path, timing[2], lines[timing[2] - 1] + " (no timing_type)")

            # a table holds one values attribute of quoted numbers and nothing else
            for group in timing[4]:
                known(group, r"values")
                table, template, line, contents, _ = group
                if len(contents) != 1 or (template != "scalar" and template not in templates):
                    unread(path, line, lines[line - 1])
                _, values, values_line = contents[0]
                strings = re.fullmatch(r'\(\s*("[^"]*"(?:\s*,\s*"[^"]*")*)\s*\)', values)
                numbers = [number.strip() for number in ",".join(re.findall(r'"([^"]*)"', strings.group(1))).split(",")] \
                    if strings else []
                if not numbers or not all(re.fullmatch(NUMBER, number) for number in numbers):
                    unread(path, values_line, lines[values_line - 1])
                # the views keep early times in groups of their own, told apart by sdf_cond
                key = (pin[1], attributes.get("related_pin", ""), attributes["timing_type"], attributes.get("sdf_cond", ""), table)
                if key in arcs:
                    print("views: FAIL %s line %d repeats an arc that this check has read" % (path, line))
                    raise SystemExit(1)
                arcs[key] = (templates.get(template, template), [float(number) for number in numbers])
    return arcs


def lef_pin_shapes(path, design):
    # pins and their rectangles, line by line, with the obstructions left to lef_view
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (design, design), text, re.M | re.S)
    first = text.count("\n", 0, macro.start(1)) + 1
    shapes = {}
    pin = layer = None
    section = "macro"
    for number, line in enumerate(macro.group(1).split("\n"), first):
        words = line.split()
        if not words:
            continue
        if section == "macro" and words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
            pass
        elif section == "macro" and words[0] == "PIN" and len(words) == 2:
            section, pin = "pin", words[1]
        elif section == "macro" and words == ["OBS"]:
            section = "obs"
        elif section == "obs":
            section = "macro" if words == ["END"] else "obs"
        elif section == "pin" and words == ["END", pin]:
            section = "macro"
        elif section == "pin" and words[-1] == ";" and (
                words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 or words[0].startswith("ANTENNA")):
            pass
        elif section == "pin" and words == ["PORT"]:
            section, layer = "port", None
        elif section == "port" and len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
        elif section == "port" and len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer \
                and all(re.fullmatch(NUMBER, word) for word in words[1:5]):
            shapes.setdefault(pin, []).append((layer, tuple(float(word) for word in words[1:5])))
        elif section == "port" and words == ["END"]:
            section = "pin"
        else:
            unread(path, number, line)
    return shapes


# commands of the delivered constraints that the tables do not draw on
SDC_OTHERS = ("current_design", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_driving_cell",
              "set_load", "set_max_delay", "set_false_path")


def sdc_budgets(path):
    # commands with their continued lines joined, each one read here or listed in SDC_OTHERS
    lines = open(path).read().split("\n")
    commands = []
    command = ""
    for number, line in enumerate(lines, 1):
        if not command:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        command += line
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        commands.append((start, " ".join(command.split())))
        command = ""
    if command:
        unread(path, start, lines[start - 1])

    periods, cases, budgets = {}, {}, {}
    for number, command in commands:
        clock = re.fullmatch(r"create_clock -name (\S+) -period (%s)(?: \[get_ports \{[^}]+\}\])?" % NUMBER, command)
        case = re.fullmatch(r"set_case_analysis ([01]) \[get_ports \{([^}]+)\}\]", command)
        delay = re.fullmatch(r"set_(input|output)_delay (%s) -clock \[get_clocks \{([^}]+)\}\]"
                             r"((?: -max| -min| -add_delay| -reference_pin \[get_pins \{[^}]+\}\])*) \[get_ports \{([^}]+)\}\]" % NUMBER,
                             command)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        elif case:
            cases[case.group(2)] = case.group(1)
        elif delay:
            kind, value, clock, rest, port = delay.groups()
            entry = budgets.setdefault(port, {"direction": "out" if kind == "output" else "in", "clock": clock})
            for bound in ("max", "min"):
                if "-" + bound in rest or ("-max" not in rest and "-min" not in rest):
                    entry[bound] = float(value)
        elif command.split()[0] not in SDC_OTHERS:
            unread(path, number, lines[number - 1])
    return periods, cases, budgets


def bus_name(base, indices):
    # a bus by its index ranges, highest first, as in the RTL
    if indices == [None]:
        return base
    indices = sorted(indices, reverse=True)
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return base + ",".join("[%d]" % high if high == low else "[%d:%d]" % (high, low) for high, low in ranges)


def bus_groups(ports, key):
    # ports by bus and by key, in order of first appearance
    groups = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        groups.setdefault((base, key(port)), []).append(index)
    return [(bus_name(base, indices), value) for (base, value), indices in groups.items()]


def print_pins(shapes, signal, supply, size):
    width, height = size
    edges = ("west", "east", "north", "south")
    groups = {}
    extents = set()
    for name in sorted(signal):
        layer, (x1, y1, x2, y2) = shapes[name][0]
        edge = "west" if x1 <= 0 else "east" if x2 >= width else "south" if y1 <= 0 else "north"
        position = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        extents.add((round(min(x2 - x1, y2 - y1), 3), round(max(x2 - x1, y2 - y1), 3)))
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault((edge, layer, base), []).append((index, position))
    rows = []
    for (edge, layer, base), pins in groups.items():
        low, high = min(p for _, p in pins), max(p for _, p in pins)
        span = "%.2f" % low if low == high else "%.2f to %.2f" % (low, high)
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((edges.index(edge), low, "views: pin %s %s %s %s %s" % (
            bus_name(base, [i for i, _ in pins]), edge, layer, axis, span)))
    for _, _, line in sorted(rows):
        print(line)
    print("views: signal pins %s um wide and deep" % ", ".join("%g x %g" % extent for extent in sorted(extents)))

    for name in sorted(supply):
        rects = [rect for _, rect in shapes[name]]
        layers = sorted({layer for layer, _ in shapes[name]})
        starts = sorted(x1 for x1, _, _, _ in rects)
        pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        print("views: supply %s %s, %d straps %s um wide, y %s um, first at x %.2f um, every %s um" % (
            name, ", ".join(layers), len(rects), "/".join("%g" % w for w in sorted({round(x2 - x1, 3) for x1, _, x2, _ in rects})),
            "/".join("%g to %g" % span for span in sorted({(y1, y2) for _, y1, _, y2 in rects})),
            starts[0], "/".join("%g" % pitch for pitch in pitches)))


def print_budgets(views, design):
    modes = {mode: sdc_budgets("%s/%s_%s.sdc" % (views, design, mode)) for mode in MODES}
    for clock in modes[MODES[0]][0]:
        print("views: clock %s, %s ns" % (clock, ", ".join("%s %g" % (mode, modes[mode][0].get(clock, 0)) for mode in MODES)))

    def figures(port):
        entries = [modes[mode][2].get(port, {}) for mode in MODES]
        return tuple([entries[0].get("direction"), entries[0].get("clock")] +
                     [(entry.get("max"), entry.get("min")) for entry in entries])

    ports = list(dict.fromkeys(port for mode in MODES for port in modes[mode][2]))
    for name, (direction, clock, *bounds) in bus_groups(ports, figures):
        print("views: budget %s %s %s, %s ns" % (name, direction, clock, ", ".join(
            "%s max %s min %s" % (mode, *("-" if v is None else "%g" % v for v in bound)) for mode, bound in zip(MODES, bounds))))
    ports = list(dict.fromkeys(port for mode in MODES for port in modes[mode][1]))
    for name in ports:
        print("views: case %s, %s" % (name, ", ".join("%s %s" % (mode, modes[mode][1].get(name, "-")) for mode in MODES)))


def print_arcs(views, design, recovery):
    arcs = {(mode, corner): liberty_arcs("%s/%s_%s_%s.lib" % (views, design, mode, corner), design)
            for mode in MODES for corner in CORNERS}

    # largest value of each recovery table, which the views write as a setup arc
    for pair in recovery:
        pin, clock = pair.split(":")
        for mode in MODES:
            largest = []
            for corner in reversed(CORNERS):
                values = [v for (arc_pin, related, kind, *_), (_, table) in arcs[mode, corner].items()
                          if arc_pin == pin and related == clock and kind.startswith(("setup", "recovery")) for v in table]
                largest.append("%s %s" % (corner, "%.3f" % max(values) if values else "-"))
            print("views: recovery %s to %s, %s: %s ns" % (pin, clock, mode, " ".join(largest)))

    # the modes against each other, away from the reset pins
    resets = {pair.split(":")[0] for pair in recovery}
    spread, shapes, single = 0.0, [], []
    for corner in reversed(CORNERS):
        first, second = (arcs[mode, corner] for mode in MODES)
        single += sorted({key[0] for key in set(first) ^ set(second)})
        for key in first.keys() & second.keys():
            if key[0] in resets:
                continue
            (shape, values), (other_shape, other_values) = first[key], second[key]
            if shape != other_shape or len(values) != len(other_values):
                shapes.append("%s %s" % (key[0], corner))
                continue
            spread = max([spread] + [abs(a - b) for a, b in zip(values, other_values)])
    def counted(items):
        return "%d (%s)" % (len(items), ", ".join(sorted(items))) if items else "0"

    print("views: %s against %s away from %s: tables agree within %.2f ps, %s of another shape, %s pins with arcs in one mode only" % (
        MODES[0], MODES[1], " and ".join(sorted(resets)), spread * 1000, counted(set(shapes)), counted(set(single))))


def reserved_rules(path):
    return dict(re.findall(r"^set reserved_(\w+) (\S+)$", open(path).read(), re.M))


def blocker(layer, rects, y, wire, die_width, units):
    # the first obstruction that leaves a minimum-width wire on track y no room across the die
    low, high = y - wire // 2, y + wire // 2
    reach = round(max(max(row) for _, row in layer["table"][1]) * units)
    for x1, y1, x2, y2 in rects:
        run = min(x2, die_width) - max(x1, 0)
        if run <= 0 or y1 >= high + reach or y2 <= low - reach:
            continue
        needed = round(spacing(layer, max(wire, min(x2 - x1, y2 - y1)) / units, run / units) * units)
        if y1 < high + needed and y2 > low - needed:
            return (x1, y1, x2, y2)
    return None


def check_abstract(obstructions, supply_layers, layers, rules, units, die, core):
    failures = []
    names = [layer["name"] for layer in layers]
    reserved = layers[names.index(rules["layer"])]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # every layer up to the supply pins' closed over the die, but for the reserved one
    top = max(names.index(name) for name in supply_layers)
    for name in names[:top + 1]:
        if name == rules["layer"]:
            continue
        if not any(x1 <= 0 and y1 <= 0 and x2 >= die_width and y2 >= die_height for x1, y1, x2, y2 in obstructions.get(name, [])):
            failures.append("%s is not obstructed over the whole die" % name)
    for name in names[top + 1:]:
        if name in obstructions:
            failures.append("%s, above the supply pins, is obstructed" % name)

    # reserved tracks over the core, from the rules
    step = round(float(rules["pitch"]) * int(rules["every"]) * units)
    first = round((float(rules["offset"]) + int(rules["phase"]) * float(rules["pitch"])) * units)
    wire = round(float(rules["width"]) * units)
    index = math.ceil((core[0] - first) / step)
    tracks = list(range(first + index * step, core[1] + 1, step))
    rects = obstructions.get(rules["layer"], [])
    if not rects:
        failures.append("%s has no obstruction" % rules["layer"])
    blocked = [(y, blocker(reserved, rects, y, wire, die_width, units)) for y in tracks]
    blocked = [(y, rect) for y, rect in blocked if rect]
    if blocked:
        y, rect = blocked[0]
        failures.append("%d of %d reserved %s tracks are blocked, first at y %.3f um by the obstruction %s" % (
            len(blocked), len(tracks), rules["layer"], y / units, " ".join("%g" % (v / units) for v in rect)))

    # every other track of the layer stays closed
    pitch = round(reserved["pitch"] * units)
    others = [y for y in range(round(reserved["offset"] * units), die_height + 1, pitch) if y not in tracks]
    open_others = [y for y in others if not blocker(reserved, rects, y, wire, die_width, units)]
    if open_others:
        failures.append("%d other %s tracks are open, first at y %.3f um" % (len(open_others), rules["layer"], open_others[0] / units))

    summary = "%s open on %d of %d reserved tracks over the core, %d of %d other tracks open, %s closed over the die" % (
        rules["layer"], len(tracks) - len(blocked), len(tracks), len(open_others), len(others),
        ", ".join(name for name in names[:top + 1] if name != rules["layer"]))
    return summary, failures, tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("def_path")
    parser.add_argument("design")
    parser.add_argument("rules")
    parser.add_argument("tech_lef")
    parser.add_argument("--abstract", help="abstract to check in place of the one in the views folder")
    parser.add_argument("--recovery", nargs="*", default=[], metavar="PIN:CLOCK", help="reset arcs to print")
    args = parser.parse_args()

    failures = []
    units, die, core, signal, supply = def_block(args.def_path)
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)

    # abstract against the routed block
    abstract = args.abstract or "%s/%s.lef" % (args.views, args.design)
    lef_size, lef_signal, lef_supply, obstructions, supply_layers = lef_view(abstract, args.design)
    if lef_size is None:
        failures.append("the abstract has no macro %s" % args.design)
    elif abs(lef_size[0] - size[0]) > 1e-3 or abs(lef_size[1] - size[1]) > 1e-3:
        failures.append("abstract size %g x %g um, die %g x %g um" % (lef_size + size))
    if lef_signal != signal or lef_supply != supply:
        failures.append("abstract pins differ from the block's: %s" % sorted((lef_signal | lef_supply) ^ (signal | supply)))
    tracks = []
    if supply_layers:
        summary, abstract_failures, tracks = check_abstract(obstructions, supply_layers, tech_layers(args.tech_lef),
                                                    reserved_rules(args.rules), units, die, core)
        failures += abstract_failures
    else:
        summary = "no supply pin shapes"
        failures.append("the abstract has no supply pin shapes")

    # timing views against the block and against each other
    outputs = {}
    for mode in MODES:
        delays = {}
        for corner in CORNERS:
            lib_signal, lib_supply, delays[corner] = liberty_view("%s/%s_%s_%s.lib" % (args.views, args.design, mode, corner), args.design)
            if lib_signal != signal or lib_supply != supply:
                failures.append("%s timing view at %s pins differ from the block's: %s" % (
                    mode, corner, sorted((lib_signal | lib_supply) ^ (signal | supply))[:8]))
            if not delays[corner]:
                failures.append("%s timing view at %s has no output delay" % (mode, corner))
        outputs[mode] = set.intersection(*(set(d) for d in delays.values()))
        for pin in sorted(outputs[mode]):
            ladder = [delays[corner][pin] for corner in CORNERS]
            if not ladder[0] < ladder[1] < ladder[2]:
                failures.append("%s output %s delay %s ns at the corners %s does not rise from fast to slow" % (
                    mode, pin, "/".join("%.3f" % d for d in ladder), "/".join(CORNERS)))

    print("views: %d signal pins, %d supply pins, die %g x %g um, outputs with delays at every corner: %s" % (
        len(signal), len(supply), size[0], size[1], ", ".join("%d %s" % (len(outputs[mode]), mode) for mode in MODES)))
    print("views: abstract %s: %s" % (abstract, summary))

    # the delivered views as tables, for the integration notes
    if not args.abstract and lef_size is not None:
        print_pins(lef_pin_shapes(abstract, args.design), lef_signal, lef_supply, lef_size)
        if tracks:
            print("views: reserved tracks y %.2f to %.2f um, %.2f um apart" % (
                tracks[0] / units, tracks[-1] / units, (tracks[1] - tracks[0]) / units if len(tracks) > 1 else 0))
        print_budgets(args.views, args.design)
        print_arcs(args.views, args.design, args.recovery)
    for failure in failures[:20]:
        print("views: FAIL " + failure)
    if failures:
        print("views: %d failures" % len(failures))
        raise SystemExit(1)
    print("views: pass")


if __name__ == "__main__":
    main()
