import re
import sys

# usage: cones.py PATCHED_NETLIST ROUTED_NETLIST CHANGED_REGISTERS OUTPUT.tcl
#
# a changed register's data input is traced back to register and macro outputs, clock gates and
# ports; on the way, a net whose logic the routed netlist already holds, gate for gate, is taken
# from there, so only logic that is new becomes new cells

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhr|dllr|slgcp|lgcp|sdfbbp)\w*|RM_\w+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit("cones: no module in %s" % path)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("cones: %s has assign statements, which this script does not follow" % path)

    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", pins, re.S):
            connections[pin] = net
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells


def net_name(net):
    return net.lstrip("\\").strip()


def drivers_of(ports, cells):
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and "{" not in net:
                driver[net_name(net)] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
    return driver


# structural signatures, shared by both netlists: equal numbers mean the same gates on the same
# register outputs and ports, with drive strengths, buffers, delay cells and inverter pairs left
# out and the inputs of symmetric gates in any order
SYMMETRIC = re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d$")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)")
signature_ids = {}


def intern(key):
    return signature_ids.setdefault(key, len(signature_ids))


class Signatures:
    def __init__(self, ports, cells):
        self.cells = cells
        self.driver = drivers_of(ports, cells)
        self.memo = {}
        self.inverted = {}

    def of(self, net):
        net = net_name(net)
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            value = intern(("undriven", net))
        else:
            name, pin = self.driver[net]
            if name == "port":
                value = intern(("port", pin))
            else:
                master, connections = self.cells[name]
                base = re.sub(r"_\d+$", "", master)
                inputs = sorted((p, n) for p, n in connections.items() if p not in OUTPUT_PINS)
                if SEQUENTIAL.match(master):
                    value = intern(("pin", name, pin))
                elif base in ("sg13g2_tielo", "sg13g2_tiehi"):
                    value = intern((base,))
                elif TRANSPARENT.match(base) and len(inputs) == 1:
                    value = self.of(inputs[0][1])
                elif base == "sg13g2_inv" and len(inputs) == 1:
                    child = self.of(inputs[0][1])
                    value = self.inverted.get(child)
                    if value is None:
                        value = intern(("inv", child))
                        self.inverted[value] = child
                elif SYMMETRIC.match(base):
                    value = intern((base, tuple(sorted(self.of(n) for p, n in inputs))))
                else:
                    value = intern((base, tuple((p, self.of(n)) for p, n in inputs)))
        self.memo[net] = value
        return value


def main():
    netlist, routed_netlist, changed_path, output = sys.argv[1:5]
    ports, cells = read_netlist(netlist)
    routed = Signatures(*read_netlist(routed_netlist))
    existing = {}
    for net in routed.driver:
        existing.setdefault(routed.of(net), net)
    patched = Signatures(ports, cells)
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    if not changed:
        sys.exit("cones: no changed register in %s" % changed_path)

    driver = patched.driver

    # trace
    cone = []
    inside = set()
    boundary = {}

    def trace(net):
        net = net_name(net)
        if net in inside or net in boundary:
            return
        if net not in driver:
            sys.exit("cones: net %s has no driver" % net)
        name, pin = driver[net]
        if name == "port":
            boundary[net] = ("port", pin, "")
            return
        signature = patched.of(net)
        if signature in existing:
            boundary[net] = ("net", existing[signature], "")
            return
        master, connections = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", name, pin)
            return
        inside.add(net)
        for input_pin, input_net in connections.items():
            if input_pin in OUTPUT_PINS:
                continue
            if "{" in input_net or "'" in input_net:
                sys.exit("cones: cell %s pin %s has a bus or constant connection" % (name, input_pin))
            trace(input_net)
        cone.append(name)

    targets = []
    for register in changed:
        if register not in cells:
            sys.exit("cones: changed register %s is not in %s" % (register, netlist))
        master, connections = cells[register]
        if "D" not in connections:
            sys.exit("cones: changed register %s has no D pin" % register)
        trace(connections["D"])
        targets.append((register, net_name(connections["D"])))

    # new nets inside the cone are numbered, boundary nets are named by their driver
    numbers = {}
    for name in cone:
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                numbers.setdefault(net_name(net), len(numbers))

    def reference(net):
        if net in numbers:
            return "{new %d}" % numbers[net]
        kind, first, second = boundary[net]
        if kind == "port":
            return "{port {%s}}" % first
        if kind == "net":
            return "{net {%s}}" % first
        return "{pin {%s} %s}" % (first, second)

    with open(output, "w") as file:
        file.write("# written by eco/cones.py from %s\n" % netlist)
        file.write("set eco_registers {\n")
        for register, net in targets:
            file.write("  {{%s} D %s}\n" % (register, reference(net)))
        file.write("}\nset eco_cells {\n")
        for name in cone:
            master, connections = cells[name]
            pins = " ".join("{%s %s}" % (pin, reference(net_name(net))) for pin, net in sorted(connections.items()))
            file.write("  {{%s} %s {%s}}\n" % (name, master, pins))
        file.write("}\n")
    reused = sum(1 for kind, _, _ in boundary.values() if kind == "net")
    print("cones: %d changed registers, %d cells, %d new nets, %d cone inputs of which %d nets of the routed netlist" % (
        len(targets), len(cone), len(numbers), len(boundary), reused))


main()
