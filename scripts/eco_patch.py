#!/usr/bin/env python3
# Functional ECO patch from a resynthesized netlist
#
# Writes a Tcl list of the cells, nets and connections that the routed
# database needs to hold the new registers of the resynthesized netlist, with
# the logic in front of their D inputs. Each net of that logic is first looked
# up in the database by its function over register outputs, macro outputs and
# ports, found by simulating both netlists on the same random values; the
# cells copied are those whose nets have no match. Buffers are passed through.
# The sign-off equivalence check proves the result against the new netlist.

import argparse
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
WIDTH = 1024


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths):
    functions = {}
    for path in paths:
        text = open_text(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            next_cell = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + next_cell.start()] if next_cell else text[start:]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body):
                functions.setdefault(name, {})[pin.group(1)] = pin.group(2)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"pins['\1']", expression)
    expression = expression.replace("pins['1']", "ONES").replace("pins['0']", "0")
    return compile(expression.strip(), text, "eval")


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_netlist(path):
    text = open(path).read()
    top = text[text.index("module raker_ice"):]
    cells = {}
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", top, re.M):
        names = [normal_name(part) for part in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", top, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "inout", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = normal_name(net)
        cells[normal_name(name)] = (master, pins)
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", top, re.M):
        assigns[normal_name(match.group(1))] = normal_name(match.group(2))
    return cells, inputs, assigns


class Netlist:
    def __init__(self, path, functions):
        self.cells, self.inputs, self.assigns = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master in functions and pin in functions[master]):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.code = {}
        self.alias = {}

    def combinational(self, master):
        return master in self.functions and not master.startswith(("DFF", "SDF", "DLL", "ICG", "fakeram"))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.values[current] = ONES if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(current)
            if driver is None or not self.combinational(self.cells[driver[0]][0]):
                key = current if driver is None else f"{self.alias.get(driver[0], driver[0])}/{driver[1]}"
                self.values[current] = random_value(key)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            missing = [net for input_pin, net in pins.items() if input_pin != pin and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.code:
                self.code[key] = compile_function(self.functions[master][pin])
            inputs = {input_pin: self.values[net] for input_pin, net in pins.items() if input_pin != pin}
            self.values[current] = eval(self.code[key], {"ONES": ONES, "pins": inputs}) & ONES
            stack.pop()
        return self.values[net]


ONES = (1 << WIDTH) - 1


def random_value(key):
    return random.Random(f"eco:{key}").getrandbits(WIDTH)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print("eco_patch: reading Liberty functions", flush=True)
    functions = read_functions(arguments.liberty)
    print(f"eco_patch: {len(functions)} cells with functions", flush=True)
    new = Netlist(arguments.new, functions)
    base = Netlist(arguments.base, functions)
    print(f"eco_patch: {len(new.cells)} cells in the new netlist, {len(base.cells)} in the database", flush=True)

    for name, (master, pins) in list(new.cells.items()) + list(base.cells.items()):
        if master.startswith(("DFF", "SDF", "DLL", "ICG", "fakeram", "TAP", "FILL", "DECAP")):
            continue
        if master not in functions:
            sys.exit(f"eco_patch: no Liberty function for {master} ({name})")

    # Find the new registers
    # A register that synthesis named by number may come back under another
    # number. Such registers are first simulated as one common input on both
    # sides, which pairs them by the function of their D inputs, and each
    # pair is then confirmed with its own values.
    def register_names(netlist):
        return set(name for name, (master, pins) in netlist.cells.items() if master.startswith(("DFF", "SDF")))

    new_registers = register_names(new)
    base_registers = register_names(base)
    unnamed = sorted(new_registers - base_registers)
    orphans = sorted(base_registers - new_registers)
    for netlist, names in ((new, unnamed), (base, orphans)):
        netlist.alias = {name: "unnamed_register" for name in names}
        netlist.values = {}
    base_inputs = {}
    for name in orphans:
        base_inputs.setdefault(base.value(base.cells[name][1]["D"]), []).append(name)
    pairs = {}
    for name in unnamed:
        candidates = base_inputs.get(new.value(new.cells[name][1]["D"]), [])
        if len(candidates) == 1:
            pairs[name] = candidates[0]
    new.alias = dict(pairs)
    base.alias = {}
    new.values = {}
    base.values = {}
    for name, base_name in pairs.items():
        if new.value(new.cells[name][1]["D"]) != base.value(base.cells[base_name][1]["D"]):
            sys.exit(f"eco_patch: register {name} pairs with {base_name} only as an unnamed register")
        print(f"eco_patch: register {name} is the database's {base_name}", flush=True)
    registers = [name for name in unnamed if name not in new.alias]
    if not registers:
        sys.exit("eco_patch: the new netlist has no register that the database lacks")
    print(f"eco_patch: {len(registers)} new registers", flush=True)

    # Index the database's nets by function
    print("eco_patch: simulating the database netlist", flush=True)
    index = {}
    equals = {}
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        value = base.value(net)
        equals.setdefault(value, []).append(net)
        root = not master.startswith(("BUF", "HB"))
        known = index.get(value)
        if known is None or (root and not known[1]):
            index[value] = (net, root)

    # Walk back from each new register's D input
    copies = {}
    anchors = {}
    order = []

    def source(net):
        while True:
            driver = new.driver.get(net)
            if driver is None or not new.combinational(new.cells[driver[0]][0]):
                return net
            master, pins = new.cells[driver[0]]
            if not master.startswith(("BUF", "HB")):
                return net
            net = pins["A"]

    def visit(net):
        net = source(net)
        if net in copies or net in anchors:
            return
        driver = new.driver.get(net)
        if driver is not None and driver[0] in registers:
            anchors[net] = ("new", driver[0], driver[1])
            return
        value = new.value(net)
        if value in index:
            anchors[net] = ("base", index[value][0])
            return
        if value ^ ONES in index:
            anchors[net] = ("inverted", index[value ^ ONES][0])
            return
        if driver is None or not new.combinational(new.cells[driver[0]][0]):
            sys.exit(f"eco_patch: {net} has no match in the database and no logic to copy")
        name, pin = driver
        master, pins = new.cells[name]
        copies[net] = name
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                visit(input_net)
        order.append(net)

    for register in registers:
        visit(new.cells[register][1]["D"])

    # Name the new cells and nets
    def net_name(net):
        net = source(net)
        if net in anchors and anchors[net][0] == "base":
            return anchors[net][1]
        return f"{arguments.prefix}_net_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"

    def cell_name(name):
        return f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"

    def in_base(net):
        anchor = anchors.get(source(net))
        return anchor is not None and anchor[0] == "base"

    cells = []
    pins = []
    nets = set()
    for register in registers:
        master, register_pins = new.cells[register]
        cells.append((register, master))
        for pin, net in register_pins.items():
            if pin == "CLK":
                continue
            if not in_base(net):
                nets.add(net_name(net))
            pins.append((register, pin, net_name(net)))
    for net, anchor in sorted(anchors.items()):
        if anchor[0] == "inverted":
            name = cell_name(f"inverter_{net}")
            cells.append((name, "INVx1_ASAP7_75t_R"))
            nets.add(net_name(net))
            pins.append((name, "A", anchor[1]))
            pins.append((name, "Y", net_name(net)))
    for net in order:
        name = copies[net]
        master, cell_pins = new.cells[name]
        cells.append((cell_name(name), master))
        for pin, pin_net in cell_pins.items():
            if not in_base(pin_net):
                nets.add(net_name(pin_net))
            pins.append((cell_name(name), pin, net_name(pin_net)))

    base_anchors = sorted(set(anchor[1] for anchor in anchors.values() if anchor[0] in ("base", "inverted")))
    choices = {net: sorted(equals[base.value(net)]) for net in base_anchors}
    with open(arguments.out, "w") as channel:
        channel.write(f"# Generated by scripts/eco_patch.py from {arguments.new} and {arguments.base}\n")
        channel.write("set eco_registers [list " + " ".join(tcl_word(name) for name in registers) + "]\n")
        channel.write("set eco_cells [list \\\n" + "".join(f"  [list {tcl_word(name)} {master}] \\\n" for name, master in cells) + "]\n")
        channel.write("set eco_nets [list " + " ".join(tcl_word(net) for net in sorted(nets)) + "]\n")
        channel.write("set eco_pins [list \\\n" + "".join(f"  [list {tcl_word(name)} {pin} {tcl_word(net)}] \\\n" for name, pin, net in pins) + "]\n")
        channel.write("set eco_anchors [list " + " ".join(tcl_word(net) for net in base_anchors) + "]\n")
        channel.write("# Database nets of the same function as each one read\n")
        channel.write("set eco_anchor_choices [dict create \\\n" + "".join(
            f"  {tcl_word(net)} [list {' '.join(tcl_word(choice) for choice in choices[net])}] \\\n"
            for net in base_anchors) + "]\n")
    print(f"eco_patch: {len(registers)} registers and {len(order)} gates to add, {len(nets)} new nets, "
          f"{len(base_anchors)} database nets used", flush=True)
    for name, master in cells:
        print(f"eco_patch: add {name} {master}")
    for net in base_anchors:
        print(f"eco_patch: use database net {net}")


if __name__ == "__main__":
    main()
