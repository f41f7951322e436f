import re
import sys

# usage: cones.py PATCHED_NETLIST ROUTED_NETLIST LIBERTY CHANGED_REGISTERS OUTPUT.tcl
#
# a changed register's data input is traced back to register and macro outputs, clock gates and
# ports; on the way, a net whose logic the routed netlist already holds is taken from there, so
# only logic that is new becomes new cells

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


def cell_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                # a constant 1 stands for every row of the table
                expression = re.sub(r"\b1\b", "(-1)", expression)
                functions[(cell.group(1), pin.group(1))] = compile(expression, cell.group(1), "eval")
    return functions


# a net's logic as a truth table over the register outputs and ports it depends on, for nets that
# depend on few enough of them; equal tables on equal inputs are the same logic, however the
# gates were mapped
SUPPORT_LIMIT = 16


class Logic:
    def __init__(self, ports, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = drivers_of(ports, cells)
        self.supports = {}
        self.tables = {}

    def leaf(self, net):
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name == "port":
            return ("port", pin)
        master = self.cells[name][0]
        if SEQUENTIAL.match(master) or (master, pin) not in self.functions:
            return ("pin", name, pin)
        return None

    def inputs(self, net):
        name, pin = self.driver[net]
        master, connections = self.cells[name]
        return [(p, net_name(n)) for p, n in connections.items() if p not in OUTPUT_PINS]

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset([leaf])
        else:
            result = frozenset()
            for _, input_net in self.inputs(net):
                part = self.support(input_net)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > SUPPORT_LIMIT:
                    result = None
                    break
        self.supports[net] = result
        return result

    def table(self, net, order):
        key = (net, order)
        if key in self.tables:
            return self.tables[key]
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        leaf = self.leaf(net)
        if leaf is not None:
            position = order.index(leaf)
            value = 0
            for row in range(rows):
                if row >> position & 1:
                    value |= 1 << row
        else:
            name, pin = self.driver[net]
            values = {p: self.table(n, order) for p, n in self.inputs(net)}
            value = eval(self.functions[(self.cells[name][0], pin)], {}, values) & mask
        self.tables[key] = value
        return value


# the kit's Liberty limit on every output
MAX_FANOUT = 8


def main():
    netlist, routed_netlist, liberty, changed_path, output = sys.argv[1:6]
    functions = cell_functions(liberty)
    ports, cells = read_netlist(netlist)
    patched = Logic(ports, cells, functions)
    routed_ports, routed_cells = read_netlist(routed_netlist)
    routed = Logic(routed_ports, routed_cells, functions)
    fanout = {}
    for master, connections in routed_cells.values():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                fanout[net_name(net)] = fanout.get(net_name(net), 0) + 1
    for port, direction in routed_ports.items():
        if direction == "output":
            fanout[port] = fanout.get(port, 0) + 1
    by_support = {}
    for net in routed.driver:
        support = routed.support(net)
        if support:
            by_support.setdefault(support, []).append(net)

    # routed nets with the same truth table on the same inputs, the least loaded first
    def candidates(net):
        support = patched.support(net)
        if not support:
            return []
        order = tuple(sorted(support))
        wanted = patched.table(net, order)
        found = [other for other in by_support.get(support, []) if routed.table(other, order) == wanted]
        return sorted(found, key=lambda other: (fanout.get(other, 0), other))

    changed = [line.strip() for line in open(changed_path) if line.strip()]
    if not changed:
        sys.exit("cones: no changed register in %s" % changed_path)
    targets = []
    for register in changed:
        if register not in cells:
            sys.exit("cones: changed register %s is not in %s" % (register, netlist))
        connections = cells[register][1]
        if "D" not in connections:
            sys.exit("cones: changed register %s has no D pin" % register)
        targets.append((register, net_name(connections["D"])))

    driver = patched.driver

    def trace(net, banned, cone, inside, boundary):
        if net in inside or net in boundary:
            return
        if net not in driver:
            sys.exit("cones: net %s has no driver" % net)
        name, pin = driver[net]
        leaf = patched.leaf(net) is not None
        if net not in banned or leaf:
            found = candidates(net)
            if found:
                boundary[net] = found
                return
            if leaf:
                boundary[net] = [("port", pin) if name == "port" else ("pin", name, pin)]
                return
        inside.add(net)
        for input_pin, input_net in cells[name][1].items():
            if input_pin in OUTPUT_PINS:
                continue
            if "{" in input_net or "'" in input_net:
                sys.exit("cones: cell %s pin %s has a bus or constant connection" % (name, input_pin))
            trace(net_name(input_net), banned, cone, inside, boundary)
        cone.append(name)

    # a routed net serves only while its loads stay within the fanout limit; a net that has no
    # such copy is built anew from its inputs
    banned = set()
    while True:
        cone, inside, boundary = [], set(), {}
        for register, net in targets:
            trace(net, banned, cone, inside, boundary)
        loads = {}
        for name in cone:
            for pin, net in cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    loads[net_name(net)] = loads.get(net_name(net), 0) + 1
        for register, net in targets:
            loads[net] = loads.get(net, 0) + 1
        used = {}
        chosen = {}
        crowded = []
        for net in sorted(boundary, key=lambda net: (-loads.get(net, 0), net)):
            options = boundary[net]
            if isinstance(options[0], tuple):
                chosen[net] = options[0]
                continue
            room = [other for other in options
                    if fanout.get(other, 0) + used.get(other, 0) + loads.get(net, 0) <= MAX_FANOUT]
            if not room and patched.leaf(net) is None:
                banned.add(net)
                continue
            pick = min(room or options, key=lambda other: (fanout.get(other, 0) + used.get(other, 0), other))
            if not room:
                crowded.append(pick)
            used[pick] = used.get(pick, 0) + loads.get(net, 0)
            chosen[net] = ("net", pick)
        if len(chosen) == len(boundary):
            break

    # new nets inside the cone are numbered, boundary nets are named by their driver
    numbers = {}
    for name in cone:
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                numbers.setdefault(net_name(net), len(numbers))

    def reference(net):
        if net in numbers:
            return "{new %d}" % numbers[net]
        kind, *names = chosen[net]
        return "{%s %s}" % (kind, " ".join("{%s}" % name for name in names))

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
    print("cones: %d changed registers, %d cells, %d new nets, %d routed nets as inputs" % (
        len(targets), len(cone), len(numbers), len(set(chosen.values()))))
    for net in sorted(set(crowded)):
        print("cones: %s has %d loads with the cones, over the limit of %d" % (net, fanout.get(net, 0) + used[net], MAX_FANOUT))


main()
