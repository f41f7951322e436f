import os
import re
import sys


def abstract_pins(path, design):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (design, design), text, re.M | re.S)
    if not macro:
        sys.exit("top: %s has no macro %s" % (path, design))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S):
        if "USE SIGNAL" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
        pins.append((name, {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")))
    return pins


# ports of the top, one per bus, in the order the abstract gives them
def ports(pins):
    buses = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bus = buses.setdefault(base, {"direction": direction, "bits": []})
        if bus["direction"] != direction:
            sys.exit("top: %s has pins of both directions" % base)
        bus["bits"].append(bit)
    result = []
    for base, bus in buses.items():
        if bus["bits"] == [None]:
            result.append((base, bus["direction"], ""))
            continue
        bits = sorted(bus["bits"])
        if None in bits or bits != list(range(len(bits))):
            sys.exit("top: the bits of %s are not 0 to %d" % (base, len(bits) - 1))
        result.append((base, bus["direction"], "[%d:0] " % (len(bits) - 1)))
    return result


def write_top(path, design, abstract, top_ports):
    lines = ["// written by flow/top_shell.py from %s" % abstract, "module %s_top (" % design]
    lines += ["  %s %s%s%s" % (direction, width, name, "," if i < len(top_ports) - 1 else "")
              for i, (name, direction, width) in enumerate(top_ports)]
    lines += [");", "", "  %s u_%s (" % (design, design)]
    lines += ["    .%s(%s)%s" % (name, name, "," if i < len(top_ports) - 1 else "")
              for i, (name, _, _) in enumerate(top_ports)]
    lines += ["  );", "", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# the block's constraints as the top reads them: the top's ports carry the block's names, and the
# budgets count from the top's clock edge, since the block's registers are not seen through its
# timing view
def write_constraints(path, source):
    text = open(source).read()
    text = re.sub(r"^current_design .*\n", "", text, flags=re.M)
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    inner = re.findall(r"get_pins \{[^}]*\}", text)
    if inner:
        sys.exit("top: %s names pins inside the block: %s" % (source, inner[0]))
    open(path, "w").write("# adapted by flow/top_shell.py from %s\n%s" % (source, text))


def main():
    abstract, design, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    pins = abstract_pins(abstract, design)
    top_ports = ports(pins)
    write_top("%s/%s_top.v" % (folder, design), design, abstract, top_ports)
    for source in sys.argv[4:]:
        mode = re.fullmatch(r"%s_(\w+)\.sdc" % design, os.path.basename(source)).group(1)
        write_constraints("%s/%s_top_%s.sdc" % (folder, design, mode), source)
    print("top: %s_top with %d ports (%d pins) written to %s" % (design, len(top_ports), len(pins), folder))


if __name__ == "__main__":
    main()
