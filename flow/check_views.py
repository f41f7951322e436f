import argparse
import math
import re

MODES = ("func", "shift")
CORNERS = ("fast", "typ", "slow")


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
    return summary, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("def_path")
    parser.add_argument("design")
    parser.add_argument("rules")
    parser.add_argument("tech_lef")
    parser.add_argument("--abstract", help="abstract to check in place of the one in the views folder")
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
    if supply_layers:
        summary, abstract_failures = check_abstract(obstructions, supply_layers, tech_layers(args.tech_lef),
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
    for failure in failures[:20]:
        print("views: FAIL " + failure)
    if failures:
        print("views: %d failures" % len(failures))
        raise SystemExit(1)
    print("views: pass")


if __name__ == "__main__":
    main()
