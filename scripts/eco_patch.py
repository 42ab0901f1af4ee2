#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Register cones of a changed netlist, as layout edits
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- cell kinds
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# Cells of one function in several drive strengths compare equal, and a
# buffer or delay cell is the net that it follows.
IDENTITY = {}


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------- netlist
def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: cells, their pin nets and the ports."""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            direction = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if direction:
                names = [direction.group(5)]
                if direction.group(2):
                    high, low = int(direction.group(3)), int(direction.group(4))
                    names = [f"{direction.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction.group(1) == "input" else self.outputs).update(names)
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not cell:
                fail(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins_text = cell.group(1), unescape(cell.group(2)), cell.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)", pins_text):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = unescape(bit)
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("RM_") and re.match(r"^[AB]_DOUT", pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def is_flop(self, name):
        return bool(FLOP.match(self.cells[name][0]))

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if FLOP.match(master)]


# ---------------------------------------------------------------- cone signatures
class Cones:
    """Structural signatures of the logic that drives each net, down to
    flip-flop outputs, ports and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            follows = IDENTITY.get(master)
            if follows:
                self.memo[current] = self.memo[pins[follows]]
            else:
                text = function + ":" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:16]
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if net not in self.netlist.driver:
            return "undriven"
        name, pin = self.netlist.driver[net]
        if name == "":
            return f"port:{pin}"
        master = self.netlist.cells[name][0]
        if master in TIE:
            return f"tie:{TIE[master]}"
        if FLOP.match(master) or master.startswith("RM_") or master == "sg13g2_slgcp_1":
            return f"reg:{name}:{pin}"
        return None


# ---------------------------------------------------------------- random simulation
# Each net gets its values under the same random words on flip-flop outputs
# and ports of the same name.  A register whose input differs in any word
# has changed.  Equal words do not prove a register unchanged; the
# equivalence check of the patched layout does.
WORDS = 65536
MASK = (1 << WORDS) - 1


def liberty_functions(path):
    functions = {}
    text = open(path).read()
    for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = cell_text[:cell_text.index(")")].strip().strip('"')
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', cell_text, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin.group(1))] = expression
    return functions


class Simulation:
    def __init__(self, netlist, functions, seed_words):
        self.netlist = netlist
        self.functions = functions
        self.seed_words = seed_words
        self.values = {}

    def leaf(self, net):
        name, pin = self.netlist.driver.get(net, ("", None))
        if pin is None:
            fail(f"net {net} has no driver")
        if name == "":
            return self.seed_words(f"port:{pin}")
        master = self.netlist.cells[name][0]
        if master in TIE:
            return MASK if TIE[master] == "1" else 0
        if FLOP.match(master) or master.startswith("RM_") or master == "sg13g2_slgcp_1":
            return self.seed_words(f"reg:{name}:{pin}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get((master, pin))
            if expression is None:
                fail(f"no function for {master} pin {pin}")
            words = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(expression, {"__builtins__": {}}, words) & MASK
            stack.pop()
        return self.values[net]


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser(description="Register cones of a changed netlist, as layout edits")
parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
parser.add_argument("--layout", required=True, help="netlist of the released layout")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--out", required=True, help="Tcl file of the edits")
parser.add_argument("--lib", required=True, help="Liberty file whose functions the cells have")
parser.add_argument("--model", required=True, help="released register whose clock, reset and scan enable the new ones follow")
args = parser.parse_args()

functions = liberty_functions(args.lib)
for (cell, pin), expression in functions.items():
    if re.fullmatch(r"[A-Z]\w*", expression):
        IDENTITY[cell] = expression

old = Netlist(args.old)
layout = Netlist(args.layout)
new = Netlist(args.new)
layout_cones = Cones(layout)
new_cones = Cones(new)

# ---------------------------------------------------------------- changed registers
old_flops = set(old.flops())
new_flops = set(new.flops())
removed = sorted(old_flops - new_flops)
added = sorted(new_flops - old_flops)
if removed:
    fail(f"{len(removed)} registers of the released netlist are gone, e.g. {removed[0]}")

seeds = {}


def seed_words(key):
    if key not in seeds:
        seeds[key] = int.from_bytes(hashlib.shake_256(key.encode()).digest(WORDS // 8), "little")
    return seeds[key]


old_values = Simulation(old, functions, seed_words)
new_values = Simulation(new, functions, seed_words)
changed = []
for flop in sorted(new_flops & old_flops):
    old_pins = old.cells[flop][1]
    new_pins = new.cells[flop][1]
    if function_of(old.cells[flop][0]) != function_of(new.cells[flop][0]):
        fail(f"{flop} changed its kind of flip-flop")
    if old_values.value(old_pins["D"]) != new_values.value(new_pins["D"]):
        changed.append(flop)

# ---------------------------------------------------------------- nets kept from the release
# A net of the new cone whose structure some net of the released layout has
# already, through buffers and drive strengths, is taken from the layout.
old_by_signature = {}
for net in layout.driver:
    if net in layout.inputs:
        continue
    signature = layout_cones.signature(net)
    if not signature.startswith(("reg:", "port:", "tie:", "undriven")):
        old_by_signature.setdefault(signature, net)

# ---------------------------------------------------------------- cones to copy
cells = {}
reused = {}
leaves = {}
stack = [new.cells[flop][1]["D"] for flop in changed + added]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    leaf = new_cones.leaf(net)
    if leaf is not None:
        leaves[net] = leaf
        continue
    signature = new_cones.signature(net)
    if signature in old_by_signature:
        reused[net] = old_by_signature[signature]
        continue
    name, pin = new.driver[net]
    master, pins = new.cells[name]
    cells[name] = {"master": master, "pins": pins}
    for input_pin, input_net in pins.items():
        if input_pin not in OUTPUT_PINS:
            stack.append(input_net)

# ---------------------------------------------------------------- new registers
# A new register must share the model register's clock and reset in the new
# netlist; the place stage gives it branches of the model's trees.
registers = {}
if args.model not in old_flops:
    fail(f"model register {args.model} is not in the released netlist")
model_pins = new.cells[args.model][1]
for flop in added:
    master, pins = new.cells[flop]
    if (pins["CLK"], pins["RESET_B"]) != (model_pins["CLK"], model_pins["RESET_B"]):
        fail(f"{flop} does not share the clock and reset of {args.model}")
    registers[flop] = {"master": master, "pins": pins, "model": args.model}

# ---------------------------------------------------------------- edit list
# Names of the new netlist, unescaped; the layout step escapes brackets.
def quoted(text):
    return "{" + text + "}"


def pin_list(pins):
    return " ".join(f"{pin} {quoted(net)}" for pin, net in sorted(pins.items()))


with open(args.out, "w") as out:
    out.write("# Generated by scripts/eco_patch.py from the released and the changed netlist.\n")
    out.write(f"# released {args.old}\n# layout   {args.layout}\n# changed  {args.new}\n")
    out.write("set eco_changed [list \\\n")
    for flop in changed:
        out.write(f"    {quoted(flop)} {quoted(new.cells[flop][1]['D'])} \\\n")
    out.write("]\nset eco_registers [list \\\n")
    for flop, entry in registers.items():
        out.write(f"    [list {quoted(flop)} {entry['master']} {quoted(entry['model'])} [list {pin_list(entry['pins'])}]] \\\n")
    out.write("]\nset eco_cells [list \\\n")
    for name, entry in sorted(cells.items()):
        out.write(f"    [list {quoted(name)} {entry['master']} [list {pin_list(entry['pins'])}]] \\\n")
    out.write("]\nset eco_reused [list \\\n")
    for net, old_net in sorted(reused.items()):
        out.write(f"    {quoted(net)} {quoted(old_net)} \\\n")
    out.write("]\nset eco_leaves [list \\\n")
    for net, leaf in sorted(leaves.items()):
        out.write(f"    {quoted(net)} {quoted(leaf)} \\\n")
    out.write("]\n")

print(f"registers changed {len(changed)}, added {len(added)}")
print(f"cone cells to add {len(cells)}, nets taken from the release {len(reused)}, leaves {len(leaves)}")
