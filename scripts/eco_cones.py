#!/usr/bin/env python3
"""Functional ECO edits: the changed registers' fan-in cones of a new netlist, for a routed database.

usage: eco_cones.py --liberty LIB [--liberty LIB ...] --old OLD.v --new NEW.v --layout LAYOUT.v
                    --tcl EDITS.tcl --report REPORT.txt [--prefix eco1]

OLD.v is the synthesized netlist of the released layout, NEW.v the synthesized netlist of the
changed RTL and LAYOUT.v the released layout's netlist. Registers are paired by name. Every
register, black-box and output port input is compared between OLD and NEW by random simulation
of its cone back to registers, black boxes and input ports; the inputs that differ get NEW's cone,
copied into the layout. The layout itself must agree with OLD on every input that both have.
The pairing by simulation only selects the edits: the equivalence checks prove the result.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

WORDS = 4
MASK = (1 << 64) - 1
SCAN_PINS = {"SCD", "SCE"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "sequential": False})
                    elif kind in ("pin", "bus") and cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
                        cell["pins"].setdefault(name, {"direction": None, "function": None, "bus": kind == "bus"})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["sequential"] = True
                    opened = line.count("{") - 1
                    closed = line.count("}")
                    for _ in range(closed - opened):
                        if stack:
                            stack.pop()
                    continue
                if "{" in line:
                    if re.match(r"^\s*(statetable|ff|latch)\b", line) and cell is not None:
                        cell["sequential"] = True
                    for _ in range(line.count("{") - line.count("}")):
                        stack.append(("other", ""))
                    continue
                if cell is not None and stack:
                    found = attribute.match(line)
                    if found:
                        key, value = found.groups()
                        if key == "clock_gating_integrated_cell":
                            cell["sequential"] = True
                        elif stack[-1][0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                            pin = cell["pins"][stack[-1][1]]
                            if key == "direction":
                                pin["direction"] = value.strip()
                            elif key == "function":
                                pin["function"] = value.strip()
                for _ in range(line.count("}") - line.count("{")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


def compile_function(text):
    if text == "1":
        return lambda values: MASK, []
    if text == "0":
        return lambda values: 0, []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in names:
        expression = re.sub(r"\b%s\b" % name, "values[%r]" % name, expression)
    code = compile("(%s) & %d" % (expression, MASK), text, "eval")
    return (lambda values, code=code: eval(code)), names


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}          # name -> direction
        self.vectors = {}        # name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: net})
        self.driver = {}         # net -> ("cell", inst, pin) | ("port", name) | ("const", value) | ("alias", net)
        self.loads = defaultdict(list)
        self.parse(open(path).read())
        self.index()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                yield ("id", escaped)
            elif word is not None:
                yield ("id", word)
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("num", int(number))
            else:
                yield ("sym", symbol)

    def parse(self, text):
        self.stream = list(self.tokens(text))
        self.position = 0
        self.expect("id", "module")
        self.next()
        self.skip_to(";")
        while True:
            kind, value = self.next()
            if kind == "id" and value == "endmodule":
                break
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == "id" and value == "assign":
                left = self.expression()
                self.expect("sym", "=")
                right = self.expression()
                self.expect("sym", ";")
                for target, source in zip(left, right):
                    self.instances["assign:" + target] = ("assign", {"A": source, "X": target})
            elif kind == "id":
                self.instance(value)
            else:
                raise SyntaxError("%s: unexpected %r" % (self.path, value))

    def next(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position]

    def expect(self, kind, value=None):
        token = self.next()
        if token[0] != kind or (value is not None and token[1] != value):
            raise SyntaxError("%s: expected %s, found %r" % (self.path, value or kind, token[1]))
        return token[1]

    def skip_to(self, symbol):
        while self.next() != ("sym", symbol):
            pass

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == ("sym", "["):
            self.next()
            msb = self.expect("num")
            self.expect("sym", ":")
            lsb = self.expect("num")
            self.expect("sym", "]")
        while True:
            name = self.expect("id")
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind
            if self.next() == ("sym", ";"):
                break

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        kind, value = self.next()
        if kind == "sym" and value == "{":
            result = []
            while True:
                result += self.expression()
                if self.next() == ("sym", "}"):
                    return result
        if kind == "const":
            size, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]
        if kind != "id":
            raise SyntaxError("%s: bad expression at %r" % (self.path, value))
        if self.peek() == ("sym", "["):
            self.next()
            high = self.expect("num")
            if self.peek() == ("sym", ":"):
                self.next()
                low = self.expect("num")
                self.expect("sym", "]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            self.expect("sym", "]")
            return ["%s[%d]" % (value, high)]
        return self.bits(value)

    def instance(self, cell):
        name = self.expect("id")
        self.expect("sym", "(")
        pins = {}
        while self.peek() != ("sym", ")"):
            self.expect("sym", ".")
            pin = self.expect("id")
            self.expect("sym", "(")
            nets = [] if self.peek() == ("sym", ")") else self.expression()
            self.expect("sym", ")")
            if len(nets) == 1 and not self.is_bus(cell, pin):
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            if self.peek() == ("sym", ","):
                self.next()
        self.expect("sym", ")")
        self.expect("sym", ";")
        self.instances[name] = (cell, pins)

    def is_bus(self, cell, pin):
        entry = self.library.get(cell)
        return bool(entry and pin in entry["pins"] and entry["pins"][pin]["bus"])

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "X" else "input"
        entry = self.library.get(cell)
        if entry is None:
            raise KeyError("%s: no library view of %s" % (self.path, cell))
        base = pin.split("[")[0]
        if base not in entry["pins"]:
            raise KeyError("%s: %s has no pin %s" % (self.path, cell, pin))
        return entry["pins"][base]["direction"]

    def index(self):
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(name):
                    self.driver[bit] = ("port", bit)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise ValueError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# SIGNATURES
class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.functions = {}
        self.undriven = set()

    @staticmethod
    def leaf(key):
        digest = hashlib.sha256(key.encode()).digest()
        return tuple(int.from_bytes(digest[8 * word:8 * word + 8], "little") for word in range(WORDS))

    def kind(self, cell):
        if cell == "assign":
            return "comb"
        entry = self.library[cell]
        if entry["sequential"]:
            return "register"
        if not any(pin["function"] for pin in entry["pins"].values() if pin["direction"] == "output"):
            return "blackbox"
        return "comb"

    def function(self, cell, pin):
        if (cell, pin) not in self.functions:
            self.functions[(cell, pin)] = compile_function(self.library[cell]["pins"][pin]["function"])
        return self.functions[(cell, pin)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = tuple([MASK if current == "1'b1" else 0] * WORDS)
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.undriven.add(current)
                self.values[current] = self.leaf("undriven:" + current)
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.leaf("port:" + source[1])
                stack.pop()
                continue
            _, inst, pin = source
            cell, pins = self.netlist.instances[inst]
            kind = self.kind(cell)
            if kind == "register":
                if pin in ("Q_N", "QN"):
                    self.values[current] = tuple(MASK ^ word for word in self.leaf("reg:%s/Q" % register_base(inst)))
                else:
                    self.values[current] = self.leaf("reg:%s/%s" % (register_base(inst), pin))
                stack.pop()
                continue
            if kind == "blackbox":
                self.values[current] = self.leaf("bb:%s/%s" % (inst, pin))
                stack.pop()
                continue
            if cell == "assign":
                inputs = {"A": pins["A"]}
                evaluate, names = (lambda values: values["A"]), ["A"]
            else:
                evaluate, names = self.function(cell, pin)
                inputs = {name: pins.get(name) for name in names}
            missing = [input_net for input_net in inputs.values() if input_net is not None and input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = []
            for word in range(WORDS):
                values = {}
                for name, input_net in inputs.items():
                    values[name] = self.values[input_net][word] if input_net is not None else self.leaf("open:%s/%s" % (inst, name))[word]
                words.append(evaluate(values))
            self.values[current] = tuple(words)
            stack.pop()
        return self.values[net]


def endpoints(netlist, simulator):
    """Inputs of registers and black boxes, and output ports: key -> net."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = simulator.kind(cell)
        if kind == "comb":
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output":
                continue
            if kind == "register":
                result["reg:%s/%s" % (register_base(name), pin)] = net
            else:
                result["bb:%s/%s" % (name, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits(name):
                result["port:" + bit] = bit
    return result


def registers(netlist, simulator):
    return {register_base(name): name for name, (cell, _) in netlist.instances.items()
            if cell != "assign" and simulator.kind(cell) == "register"}


# EDITS
def copy_cone(new, simulator, net, layout_registers, layout, prefix, counter, edits, made, reused):
    """Tcl net reference for NEW's net, after emitting the cells of its cone."""
    if net in made:
        return made[net]
    if net.startswith("1'b"):
        raise ValueError("constant %s reaches a cone input directly" % net)
    source = new.driver.get(net)
    if source is None:
        raise ValueError("undriven net %s in the new netlist" % net)
    if source[0] == "port":
        reference = "port {%s}" % source[1]
        reused.add(reference)
        return reference
    _, inst, pin = source
    cell, pins = new.instances[inst]
    kind = simulator.kind(cell)
    if kind == "register":
        base = register_base(inst)
        if base not in layout_registers:
            raise ValueError("register %s of the new netlist is not in the layout" % base)
        reference = "register {%s} %s" % (layout_registers[base], "Q_N" if pin in ("Q_N", "QN") else pin)
        reused.add(reference)
        return reference
    if kind == "blackbox":
        if inst not in layout.instances:
            raise ValueError("block %s of the new netlist is not in the layout" % inst)
        reference = "pin {%s} {%s}" % (inst, pin)
        reused.add(reference)
        return reference
    counter[0] += 1
    cell_name = "%s_cell_%d" % (prefix, counter[0])
    net_name = "%s_net_%d" % (prefix, counter[0])
    inputs = {}
    for input_pin, input_net in sorted(pins.items()):
        if new.direction(cell, input_pin) == "output":
            continue
        if input_net.startswith("1'b") or (new.driver.get(input_net, ("",))[0] == "cell"
                                          and simulator.library[new.instances[new.driver[input_net][1]][0]]["pins"]
                                          .get(new.driver[input_net][2], {}).get("function") in ("1", "0")):
            inputs[input_pin] = None
        else:
            inputs[input_pin] = copy_cone(new, simulator, input_net, layout_registers, layout, prefix, counter, edits, made, reused)
    function = simulator.library[cell]["pins"][pin]["function"]
    if function in ("1", "0"):
        raise ValueError("tie %s reached as a cone cell" % inst)
    edits.append("eco_cell %s {%s} {%s}" % (cell, cell_name, net_name))
    edits.append("eco_connect {%s} %s {new {%s}}" % (cell_name, pin, net_name))
    for input_pin, reference in inputs.items():
        if reference is None:
            input_net = pins[input_pin]
            value = simulator.value(input_net)[0]
            edits.append("eco_tie {%s} %s %s" % (cell_name, input_pin, "high" if value == MASK else "low"))
        else:
            edits.append("eco_connect {%s} %s {%s}" % (cell_name, input_pin, reference))
    made[net] = "new {%s}" % net_name
    return made[net]


def is_tie(netlist, simulator, net):
    source = netlist.driver.get(net)
    if net.startswith("1'b"):
        return True
    if source is None or source[0] != "cell":
        return False
    cell = netlist.instances[source[1]][0]
    return cell != "assign" and simulator.library[cell]["pins"][source[2]].get("function") in ("1", "0")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    simulators = {name: Simulator(netlist, library) for name, netlist in (("old", old), ("new", new), ("layout", layout))}
    report = []
    failures = []

    old_registers = registers(old, simulators["old"])
    new_registers = registers(new, simulators["new"])
    layout_registers = registers(layout, simulators["layout"])
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    report.append("registers: old %d, new %d, layout %d" % (len(old_registers), len(new_registers), len(layout_registers)))
    for base in added:
        failures.append("register %s is new: new registers need scan stitching, which this script does not do" % base)
    for base in removed:
        failures.append("register %s is gone: removed registers need scan stitching, which this script does not do" % base)
    for base in sorted(set(old_registers) - set(layout_registers)):
        failures.append("register %s of the old netlist is not in the layout" % base)

    old_ends = endpoints(old, simulators["old"])
    new_ends = endpoints(new, simulators["new"])
    layout_ends = endpoints(layout, simulators["layout"])

    # The layout against the old netlist, on every input that both have but scan's
    skipped = 0
    layout_differs = []
    for key, net in sorted(old_ends.items()):
        if key not in layout_ends or key.split("/")[-1] in SCAN_PINS or key.startswith("port:scan_out"):
            skipped += 1
            continue
        if simulators["old"].value(net) != simulators["layout"].value(layout_ends[key]):
            layout_differs.append(key)
    report.append("layout against old: %d inputs compared, %d skipped (scan or not in the layout), %d differ"
                  % (len(old_ends) - skipped, skipped, len(layout_differs)))
    for key in layout_differs:
        failures.append("the layout differs from the old netlist at %s" % key)

    # The new netlist against the old one
    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            if key.split("/")[0][4:] not in added:
                failures.append("input %s of the new netlist has no counterpart in the old one" % key)
            continue
        if simulators["new"].value(net) != simulators["old"].value(old_ends[key]):
            changed.append(key)
    report.append("new against old: %d inputs compared, %d changed" % (len(new_ends), len(changed)))
    for simulator_name, simulator in simulators.items():
        if simulator.undriven:
            report.append("%s: %d undriven nets read as free inputs: %s" % (simulator_name, len(simulator.undriven),
                                                                         " ".join(sorted(simulator.undriven)[:10])))

    edits = []
    counter = [0]
    made = {}
    reused = set()
    for key in changed:
        kind, rest = key.split(":", 1)
        owner, pin = rest.rsplit("/", 1)
        if kind == "port":
            failures.append("output port %s changed: not supported" % rest)
            continue
        layout_owner = layout_registers.get(owner) if kind == "reg" else owner
        if layout_owner is None or layout_owner not in layout.instances:
            failures.append("%s: no such instance in the layout" % key)
            continue
        net = new_ends[key]
        before = len(edits)
        if is_tie(new, simulators["new"], net):
            value = simulators["new"].value(net)[0]
            edits.append("eco_endpoint_tie {%s} %s %s" % (layout_owner, pin, "high" if value == MASK else "low"))
        else:
            reference = copy_cone(new, simulators["new"], net, layout_registers, layout, arguments.prefix, counter,
                                  edits, made, reused)
            edits.append("eco_endpoint {%s} %s {%s}" % (layout_owner, pin, reference))
        report.append("changed %s: %s, %d edits" % (key, "tie" if is_tie(new, simulators["new"], net) else "cone",
                                                    len(edits) - before))

    report.append("cone cells %d, cone inputs taken from the layout %d" % (counter[0], len(reused)))
    for failure in failures:
        report.append("FAIL " + failure)
    report.append("FAIL" if failures else "PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(arguments.tcl, "w") as handle:
        handle.write("# Edits generated by scripts/eco_cones.py from %s, %s and %s\n" % (arguments.old, arguments.new, arguments.layout))
        handle.write("\n".join(edits) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
