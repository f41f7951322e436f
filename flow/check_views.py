import re
import sys

CORNERS = ("fast", "typ", "slow")


def def_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signal = set(re.findall(r"^\s*- (\S+) \+ NET .*USE SIGNAL", pins, re.M))
    supply = set(re.findall(r"^\s*- (\S+) \+ NET .*USE (?:POWER|GROUND)", pins, re.M))
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    return size, signal, supply


def lef_view(path, design):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (design, design), text, re.M | re.S)
    if not macro:
        return None, set(), set()
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S)
    signal = {name for name, pin in pins if "USE SIGNAL" in pin}
    supply = {name for name, pin in pins if re.search(r"USE (POWER|GROUND)", pin)}
    return (float(size.group(1)), float(size.group(2))), signal, supply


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


def main():
    views, def_path, design = sys.argv[1:4]
    failures = []
    size, signal, supply = def_pins(def_path)

    # abstract against the routed block
    lef_size, lef_signal, lef_supply = lef_view("%s/%s.lef" % (views, design), design)
    if lef_size is None:
        failures.append("the abstract has no macro %s" % design)
    elif abs(lef_size[0] - size[0]) > 1e-3 or abs(lef_size[1] - size[1]) > 1e-3:
        failures.append("abstract size %g x %g um, die %g x %g um" % (lef_size + size))
    if lef_signal != signal or lef_supply != supply:
        failures.append("abstract pins differ from the block's: %s" % sorted((lef_signal | lef_supply) ^ (signal | supply)))

    # timing views against the block and against each other
    delays = {}
    for corner in CORNERS:
        lib_signal, lib_supply, delays[corner] = liberty_view("%s/%s_%s.lib" % (views, design, corner), design)
        if lib_signal != signal or lib_supply != supply:
            failures.append("%s timing view pins differ from the block's: %s" % (
                corner, sorted((lib_signal | lib_supply) ^ (signal | supply))[:8]))
        if not delays[corner]:
            failures.append("%s timing view has no output delay" % corner)
    outputs = set.intersection(*(set(d) for d in delays.values()))
    for pin in sorted(outputs):
        ladder = [delays[corner][pin] for corner in CORNERS]
        if not ladder[0] < ladder[1] < ladder[2]:
            failures.append("output %s delay %s ns at the corners %s does not rise from fast to slow" % (
                pin, "/".join("%.3f" % d for d in ladder), "/".join(CORNERS)))

    print("views: %d signal pins, %d supply pins, die %g x %g um, %d outputs with delays at every corner" % (
        len(signal), len(supply), size[0], size[1], len(outputs)))
    for failure in failures[:20]:
        print("views: FAIL " + failure)
    if failures:
        print("views: %d failures" % len(failures))
        sys.exit(1)
    print("views: pass")


if __name__ == "__main__":
    main()
