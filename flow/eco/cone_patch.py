#!/usr/bin/env python3
"""Functional patch of the routed base netlist from the resynthesized ECO netlist.

Both netlists are simulated from the same random register, port and SRAM output values.
A register, SRAM pin, clock gate or port whose input function differs gets the fan-in cone
of the new netlist, copied until it reaches a net whose function already exists in the base
layout. With --remap, the combinational part of the patch is mapped again for fewer cells, and
patch nets that a base net already carries are taken from the base. The patch is written as an
OpenROAD Tcl script for flow/eco/apply_patch.tcl.

    cone_patch.py --base 6_final.v --def 6_final.def --new 1_2_yosys.v --liberty A.lib ... --out patch.tcl
                  [--remap FOLDER]
"""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Ports held in the functional mode, as the sign-off comparison holds them
HELD_PORTS = {"scan_en": 0, "test_mode": 0}

# Register pins whose function is compared; scan pins are stitched by the layout script
REGISTER_DATA_PINS = ("D", "RESET_B", "SET_B")

# Scan outputs are tied low in the RTL and wired to the chains in the layout
INSERTED_OUTPUTS = ("scan_out",)

# Spare cells exist only in the layout. They are never removed registers, swept cells or sources of
# patch nets, so that every spare keeps its connections for a later metal-only change.
SPARE_PREFIX = "spare_"

# A few functions of the capture control differ on fewer than one pattern in 100,000, so the
# comparison takes 2**20 patterns. Searches for resubstitution run on the first 8,192.
PATTERN_BITS = 1 << 20
SEARCH_BITS = 8192


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match:
                    cell = {"inputs": set(), "outputs": {}, "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                if re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', stripped) and cell is not None:
                    cell["state"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for name, cell in cells.items():
        functions = [function for function in cell["outputs"].values() if function]
        if any(re.search(r"\b(IQ|IQN|int_GATE)\b", function) for function in functions):
            cell["state"] = True
        cell["evaluate"] = {}
        if cell["state"]:
            continue
        for pin, function in cell["outputs"].items():
            if function is None:
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
            cell["evaluate"][pin] = compile(expression, f"{name}/{pin}", "eval")
    return cells


# Verilog netlists as written by Yosys and OpenROAD

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\(\*.*?\*\))|(\S)", re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, literal, number, attribute, symbol = match.groups()
        if attribute:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif literal is not None:
            yield ("literal", literal)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.parse(path)
        self.link(cells)

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{select}]"]
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self, path):
        stream = list(tokens(open(path).read()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def take(expected=None):
            nonlocal position
            token = stream[position]
            position += 1
            if expected is not None and token[1] != expected:
                fail(f"{path}: expected '{expected}', found '{token[1]}'")
            return token

        def expression():
            kind, value = peek()
            if value == "{":
                take("{")
                result = []
                while True:
                    result += expression()
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return result
            if kind == "literal":
                take()
                size, digits = value.split("'")
                base = digits[0].lower()
                digits = digits[1:].replace("_", "")
                width = int(size)
                if base == "b":
                    bits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")
                else:
                    bits = format(int(digits, 16 if base == "h" else 10), f"0{width}b")
                return [f"1'b{bit}" for bit in bits[-width:]]
            if kind == "id":
                take()
                if peek()[1] == "[":
                    take("[")
                    first = int(take()[1])
                    if peek()[1] == ":":
                        take(":")
                        second = int(take()[1])
                        take("]")
                        step = -1 if first >= second else 1
                        return [f"{value}[{index}]" for index in range(first, second + step, step)]
                    take("]")
                    return self.bits(value, first)
                return self.bits(value)
            fail(f"{path}: cannot read the expression at '{value}'")

        while position < len(stream):
            kind, value = take()
            if value in ("module", "endmodule"):
                if value == "module":
                    while take()[1] != ";":
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                width = (None, None)
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    width = (msb, lsb)
                names = []
                while True:
                    names.append(take()[1])
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                for name in names:
                    if width[0] is not None:
                        self.widths[name] = width
                    if value == "input":
                        self.inputs.append(name)
                    elif value == "output":
                        self.outputs.append(name)
                continue
            if value == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if kind == "id":
                cell_type = value
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression() if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[instance] = (cell_type, pins)
                continue
            fail(f"{path}: unexpected '{value}'")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def link(self, cells):
        self.input_bits = [bit for name in self.inputs for bit in self.bits(name)]
        self.output_bits = [bit for name in self.outputs for bit in self.bits(name)]
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.input_bits:
            self.driver[bit] = ("port", bit, None)
        for name, (cell_type, pins) in self.instances.items():
            cell = cells.get(cell_type)
            for pin, nets in pins.items():
                nets = [self.resolve(net) for net in nets]
                pins[pin] = nets
                if cell is None:
                    output = pin == "A_DOUT"
                else:
                    output = pin in cell["outputs"]
                for index, net in enumerate(nets):
                    if output:
                        self.driver[net] = ("cell", name, (pin, index))
                    else:
                        self.loads[net].append((name, pin, index))
        for bit in self.output_bits:
            self.loads[self.resolve(bit)].append(("port", bit, 0))


def register_key(name):
    return name.split("$")[0] if not name.startswith("$") else name


def is_register(cells, cell_type):
    cell = cells.get(cell_type)
    return cell is not None and cell["state"] and "GCLK" not in cell["outputs"]


def simulate(netlist, cells, seed_values):
    """Signatures of every net, as integers of PATTERN_BITS bits."""
    mask = (1 << PATTERN_BITS) - 1
    value = {"1'b0": 0, "1'b1": mask, "1'bx": 0, "1'bz": 0}

    def source(key):
        if key not in seed_values:
            seed_values[key] = random.getrandbits(PATTERN_BITS)
        return seed_values[key]

    for bit in netlist.input_bits:
        port = bit.split("[")[0]
        value[bit] = mask if HELD_PORTS.get(port) == 1 else 0 if port in HELD_PORTS else source(("port", bit))
    pending = []
    for name, (cell_type, pins) in netlist.instances.items():
        cell = cells.get(cell_type)
        if cell is None or cell["state"]:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if netlist.driver.get(net, (None, None, None))[1] != name:
                        continue
                    if cell is not None and is_register(cells, cell_type):
                        state = source(("register", register_key(name)))
                        value[net] = state if pin == "Q" else (~state & mask)
                    else:
                        value[net] = source(("output", name, pin, index))
        elif cell["evaluate"]:
            pending.append(name)
    # Combinational cells in order of their inputs
    waiting = {}
    users = defaultdict(list)
    ready = []
    for name in pending:
        cell_type, pins = netlist.instances[name]
        inputs = [net for pin in cells[cell_type]["inputs"] for net in pins.get(pin, [])]
        missing = {net for net in inputs if net not in value}
        waiting[name] = len(missing)
        for net in missing:
            users[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        cell_type, pins = netlist.instances[name]
        cell = cells[cell_type]
        p = {pin: value[pins[pin][0]] for pin in cell["inputs"] if pin in pins and pins[pin]}
        for pin, code in cell["evaluate"].items():
            if pin not in pins or not pins[pin]:
                continue
            net = pins[pin][0]
            value[net] = eval(code, {"MASK": mask}, {"p": p}) & mask
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    if done != len(pending):
        stuck = [name for name in pending if waiting[name] > 0][:5]
        fail(f"{netlist.path}: {len(pending) - done} cells not evaluated (a loop or an undriven net), e.g. {stuck}")
    return value


def endpoints(netlist, cells):
    """Inputs whose function is compared: register data pins, clock-gate enables, SRAM inputs, outputs."""
    found = {}
    for name, (cell_type, pins) in netlist.instances.items():
        cell = cells.get(cell_type)
        if cell is None:
            for pin, nets in pins.items():
                if pin != "A_DOUT" and pin != "A_CLK":
                    for index, net in enumerate(nets):
                        found[("macro", name, pin, index)] = net
        elif is_register(cells, cell_type):
            for pin in REGISTER_DATA_PINS:
                if pin in pins:
                    found[("register", register_key(name), pin, 0)] = pins[pin][0]
        elif cell["state"]:
            for pin in ("GATE",):
                if pin in pins:
                    found[("gate", name, pin, 0)] = pins[pin][0]
    for bit in netlist.output_bits:
        if bit.split("[")[0] not in INSERTED_OUTPUTS:
            found[("port", bit, "", 0)] = netlist.resolve(bit)
    return found


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


# Patch logic mapped again
# The copied cones keep the ECO netlist's mapping, which ABC chose for area. The ECO's limit counts
# instances, so the combinational patch is mapped again by ABC from a copy of the Liberty in which
# every cell costs 100 plus its area, with the delay bound relaxed. The layout's repair then holds
# the capture loop's slack.
# ABC needs one buffer to map, although the patch uses none.
DONT_USE = ("sg13g2_lgcp_*", "sg13g2_slgcp_*", "sg13g2_sighold", "sg13g2_dfrbp_2", "sg13g2_buf_2", "sg13g2_buf_4",
            "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_dlygate*", "sg13g2_ebufn_*", "sg13g2_einvn_*", "sg13g2_tie*",
            "sg13g2_antennanp", "sg13g2_fill_*", "sg13g2_decap_*")


def unit_liberty(source, target):
    text = open(source).read()
    text = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)(\s*;)",
                  lambda match: f"{match.group(1)}{100 + float(match.group(2)):.4f}{match.group(3)}", text)
    with open(target, "w") as file:
        file.write(text)


def write_remap(patch_cells, cells, used_outside, work, liberty):
    driven = {}
    for name, (cell_type, connections) in patch_cells.items():
        for pin, mapped in connections.items():
            if pin in cells[cell_type]["outputs"]:
                driven[mapped[:2]] = name
    inputs = {}
    for name, (cell_type, connections) in patch_cells.items():
        for pin, mapped in connections.items():
            if pin not in cells[cell_type]["outputs"] and mapped[:2] not in driven and mapped[0] != "const":
                inputs.setdefault(mapped[:2], mapped)
    outputs = [ref for ref in driven if ref in used_outside]
    port = {}
    for index, ref in enumerate(inputs):
        port[ref] = f"patch_in_{index}"
    for index, ref in enumerate(outputs):
        port[ref] = f"patch_out_{index}"
    wire = {}

    def verilog_net(mapped):
        if mapped[0] == "const":
            return f"1'b{mapped[1]}"
        ref = mapped[:2]
        if ref in port:
            return port[ref]
        if ref not in wire:
            wire[ref] = f"patch_wire_{len(wire)}"
        return wire[ref]

    lines = []
    for name, (cell_type, connections) in sorted(patch_cells.items()):
        pins = ", ".join(f".{pin}({verilog_net(mapped)})" for pin, mapped in sorted(connections.items()))
        lines.append(f"  {cell_type} c_{len(lines)} ({pins});")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "patch.v"), "w") as file:
        names = [port[ref] for ref in inputs] + [port[ref] for ref in outputs]
        file.write(f"module eco_patch ({', '.join(names)});\n")
        for ref in inputs:
            file.write(f"  input {port[ref]};\n")
        for ref in outputs:
            file.write(f"  output {port[ref]};\n")
        for ref, name in wire.items():
            file.write(f"  wire {name};\n")
        file.write("\n".join(lines) + "\nendmodule\n")
    unit = os.path.join(work, "unit_area.lib")
    unit_liberty(liberty, unit)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {work}/patch.v; hierarchy -top eco_patch; "
              f"flatten; opt -purge; abc -liberty {unit} {dont_use} -script +strash;dc2;&get,-n;&dch,-f;&nf,-R,1000;&put; "
              f"opt_clean -purge; "
              f"write_verilog -noattr {work}/patch_mapped.v")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped mapping the patch: {(result.stderr or result.stdout).strip().splitlines()[-1:]}")
    return os.path.join(work, "patch_mapped.v"), inputs, outputs, port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database, for places")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the ECO RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drop-rewire", action="store_true",
                        help="leave the first rewired input out, to show the self-check failing")
    parser.add_argument("--remap", metavar="FOLDER",
                        help="map the combinational patch again for fewer cells, working in FOLDER")
    parser.add_argument("--no-resubstitute", dest="resubstitute", action="store_false",
                        help="copy whole cones only")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    for netlist in (base, new):
        unknown = {cell_type for cell_type, _ in netlist.instances.values()
                   if cell_type not in cells and not cell_type.startswith("RM_IHPSG13")}
        if unknown:
            fail(f"{netlist.path}: cells without a Liberty view: {sorted(unknown)[:5]}")
    print(f"ECO base netlist: {len(base.instances)} instances; new netlist: {len(new.instances)} instances")

    seeds = {}
    base_value = simulate(base, cells, seeds)
    new_value = simulate(new, cells, seeds)
    mask = (1 << PATTERN_BITS) - 1

    # Compared inputs
    base_ends = endpoints(base, cells)
    new_ends = endpoints(new, cells)
    changed = []
    for key, net in sorted(new_ends.items()):
        base_net = base_ends.get(key)
        if base_net is None or base_value.get(base_net) != new_value.get(net):
            changed.append(key)
    missing = [key for key in base_ends if key not in new_ends and key[0] != "register"]
    if missing:
        fail(f"inputs of the base without a counterpart in the new netlist: {missing[:5]}")
    base_registers = {register_key(name): name for name, (cell_type, _) in base.instances.items()
                      if is_register(cells, cell_type) and not name.startswith(SPARE_PREFIX)}
    new_registers = {register_key(name): name for name, (cell_type, _) in new.instances.items()
                     if is_register(cells, cell_type)}
    added_registers = sorted(key for key in new_registers if key not in base_registers)
    removed_registers = sorted(key for key in base_registers if key not in new_registers)
    print(f"ECO inputs compared: {len(new_ends)}; changed: {len(changed)}")
    print(f"ECO registers added: {len(added_registers)}; removed: {len(removed_registers)}")
    for key in changed:
        print(f"ECO changed input: {key[0]} {key[1]} {key[2]}{'' if key[3] == 0 else '[' + str(key[3]) + ']'}")

    # Base nets by function. A net whose function is constant or nearly so is never matched,
    # since random patterns cannot tell such functions apart.
    places = read_places(arguments.def_file)
    rank = {"flop": 0, "logic": 1, "buffer": 2}
    by_value = defaultdict(list)
    for net, signature in base_value.items():
        if net.startswith("1'b"):
            continue
        ones = bin(signature).count("1")
        if ones < PATTERN_BITS // 256 or ones > PATTERN_BITS - PATTERN_BITS // 256:
            continue
        driver = base.driver.get(net)
        if driver is None or (driver[0] == "cell" and driver[1].startswith(SPARE_PREFIX)):
            continue
        if driver[0] == "port":
            kind = "flop"
        else:
            cell_type = base.instances[driver[1]][0]
            if is_register(cells, cell_type):
                kind = "flop"
            elif re.match(r"sg13g2_(buf|dlygate|inv)", cell_type) or cell_type.startswith("sg13g2_slgcp"):
                kind = "buffer"
            else:
                kind = "logic"
        by_value[signature].append((rank[kind], len(base.loads.get(net, [])), net))

    # One-gate resubstitution
    # A new net that no base net carries may still be a two-input AND or OR of base nets, either
    # inverted, such as a lane's fail term next to the in-band and outside terms that the base
    # keeps. Such a net costs one cell in place of its whole cone. Sign-off's equivalence check
    # proves the result, since random patterns alone do not.
    search_mask = (1 << SEARCH_BITS) - 1
    literals = []
    for signature in by_value:
        literals.append((signature & search_mask, signature, False))
        literals.append((~signature & search_mask, signature, True))

    def full(literal):
        return (~literal[1] & mask) if literal[2] else literal[1]
    gates_or = {(False, False): "sg13g2_or2_1", (True, True): "sg13g2_nand2_1", (False, True): "sg13g2_nand2b_1"}
    gates_and = {(False, False): "sg13g2_and2_1", (True, True): "sg13g2_nor2_1", (True, False): "sg13g2_nor2b_1"}

    def resubstitute(signature):
        ones = bin(signature).count("1")
        if ones < PATTERN_BITS // 256 or ones > PATTERN_BITS - PATTERN_BITS // 256:
            return None
        short = signature & search_mask
        inside = [literal for literal in literals if literal[0] & ~short == 0]
        for first in inside:
            rest = short & ~first[0]
            for second in inside:
                if rest & ~second[0] == 0 and full(first) | full(second) == signature:
                    return "or", first, second
        around = [literal for literal in literals if short & ~literal[0] & search_mask == 0]
        for first in around:
            rest = first[0] & ~short
            for second in around:
                if second[0] & rest == 0 and full(first) & full(second) == signature:
                    return "and", first, second
        return None

    def resubstitution_cell(kind, first, second):
        def base_net(literal):
            candidates = sorted(by_value[literal[1]])
            return ("base", candidates[0][2], [candidate[2] for candidate in candidates])
        if kind == "or":
            table = gates_or
        else:
            table = gates_and
        polarity = (first[2], second[2])
        if polarity not in table:
            first, second = second, first
            polarity = (first[2], second[2])
        cell_type = table[polarity]
        output = "X" if cell_type in ("sg13g2_or2_1", "sg13g2_and2_1") else "Y"
        if cell_type == "sg13g2_nand2b_1":
            return cell_type, output, {"A_N": base_net(first), "B": base_net(second)}
        if cell_type == "sg13g2_nor2b_1":
            return cell_type, output, {"A": base_net(first), "B_N": base_net(second)}
        return cell_type, output, {"A": base_net(first), "B": base_net(second)}

    # Cone copy
    patch_cells = {}
    patch_nets = {}
    new_flops = {}
    resubstituted = []
    counter = [0]

    def new_net_name(net):
        if net not in patch_nets:
            counter[0] += 1
            public = not re.match(r"^_\d+_", net) and "$" not in net
            patch_nets[net] = net if public else f"eco_net_{counter[0]}"
        return ("new", patch_nets[net])

    mapped_nets = {}

    def map_net(net, depth=0):
        """Base net or new net that carries the new netlist's net, each made once."""
        if net not in mapped_nets:
            mapped_nets[net] = build_net(net, depth)
        return mapped_nets[net]

    def build_net(net, depth):
        if net.startswith("1'b"):
            return ("const", net[-1])
        signature = new_value.get(net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        if driver[0] == "port":
            return ("base", net)
        name = driver[1]
        cell_type, pins = new.instances[name]
        if is_register(cells, cell_type):
            key = register_key(name)
            if key in base_registers:
                base_cell = base.instances[base_registers[key]][1]
                pin = driver[2][0]
                if pin in base_cell:
                    return ("base", base_cell[pin][0])
            copy_register(name)
            return new_net_name(net)
        if signature in by_value:
            candidates = sorted(by_value[signature])
            return ("base", candidates[0][2], [candidate[2] for candidate in candidates])
        # The complement of a base net costs one inverter
        if (~signature & mask) in by_value:
            candidates = sorted(by_value[~signature & mask])
            inverter = f"eco_inverter_{len(patch_cells)}"
            patch_cells[inverter] = ("sg13g2_inv_1", {
                "A": ("base", candidates[0][2], [candidate[2] for candidate in candidates]),
                "Y": new_net_name(net)})
            return new_net_name(net)
        if cell_type.startswith("RM_IHPSG13") or cells[cell_type]["state"]:
            fail(f"new net {net} comes from {name} ({cell_type}), which has no counterpart")
        # A buffer of the new netlist is not copied: its load takes the buffer's input
        if re.match(r"sg13g2_buf_\d+$", cell_type):
            return map_net(pins["A"][0], depth + 1)
        found = resubstitute(signature) if arguments.resubstitute else None
        if found:
            cell_type, output, connections = resubstitution_cell(*found)
            gate = f"eco_resub_{len(patch_cells)}"
            connections[output] = new_net_name(net)
            patch_cells[gate] = (cell_type, connections)
            resubstituted.append(net)
            return new_net_name(net)
        if name not in patch_cells:
            patch_cells[name] = None
            connections = {}
            for pin, nets in pins.items():
                if pin in cells[cell_type]["outputs"]:
                    connections[pin] = new_net_name(nets[0])
                else:
                    connections[pin] = map_net(nets[0], depth + 1)
            patch_cells[name] = (cell_type, connections)
        return new_net_name(net)

    def copy_register(name):
        if name in new_flops:
            return
        cell_type, pins = new.instances[name]
        new_flops[name] = None
        connections = {}
        for pin, nets in pins.items():
            if pin == "CLK":
                clock = new.driver.get(nets[0])
                if clock is None:
                    fail(f"the clock of {name} has no driver")
                connections[pin] = ("clock", clock[1])
            elif pin in cells[cell_type]["outputs"]:
                connections[pin] = new_net_name(nets[0])
            else:
                connections[pin] = map_net(nets[0])
        new_flops[name] = (cell_type, connections)

    # Patch mapped again, and patch nets that the base already carries taken from the base
    # After each mapping, a patch net whose function a base net has (or its complement) is taken
    # from that net, the cells left without loads are dropped, and the patch is mapped again.
    def patch_values(patch_cells, new_flops):
        value = {}
        new_of_patch = {name: net for net, name in patch_nets.items()}

        def ref_value(mapped):
            if mapped[0] == "const":
                return mask if mapped[1] == "1" else 0
            if mapped[0] == "base":
                return base_value[mapped[1]]
            if mapped[:2] in value:
                return value[mapped[:2]]
            net = new_of_patch.get(mapped[1])
            if net is not None and new.driver.get(net, ("",))[0] == "cell" and \
                    new.driver[net][1] in new_flops:
                return new_value[net]
            return None
        waiting = dict(patch_cells)
        while waiting:
            progress = False
            for name, (cell_type, connections) in list(waiting.items()):
                cell = cells[cell_type]
                inputs = {pin: ref_value(mapped) for pin, mapped in connections.items() if pin in cell["inputs"]}
                if any(v is None for v in inputs.values()):
                    continue
                for pin, code in cell["evaluate"].items():
                    if pin in connections:
                        value[connections[pin][:2]] = eval(code, {"MASK": mask}, {"p": inputs}) & mask
                del waiting[name]
                progress = True
            if not progress:
                fail(f"patch simulation: {len(waiting)} cells wait on undriven inputs, e.g. {sorted(waiting)[:3]}")
        return value

    def remap_rounds(patch_cells, new_flops, reconnect):
        for round_number in range(1, 5):
            used_outside = {mapped[:2] for _, connections in new_flops.values() for mapped in connections.values()}
            used_outside |= {mapped[:2] for _, _, mapped in reconnect}
            work = os.path.join(arguments.remap, f"round{round_number}")
            path, inputs, outputs, port = write_remap(
                patch_cells, cells, used_outside, work, arguments.liberty[0])
            mapped_netlist = Netlist(path, cells)
            net_ref = {port[ref]: mapped for ref, mapped in inputs.items()}
            aliases = {}
            for ref in outputs:
                net = mapped_netlist.resolve(port[ref])
                if net in net_ref:
                    aliases[ref] = net_ref[net]
                elif net.startswith("1'b"):
                    aliases[ref] = ("const", net[-1])
                else:
                    net_ref[net] = ("new", ref[1])
            remapped = {}
            for instance, (cell_type, pins) in sorted(mapped_netlist.instances.items()):
                if cell_type not in cells or cells[cell_type]["state"]:
                    fail(f"the mapped patch holds {instance} ({cell_type}), which is not a combinational cell")
                connections = {}
                for pin, nets in pins.items():
                    net = nets[0]
                    if net.startswith("1'b"):
                        connections[pin] = ("const", net[-1])
                        continue
                    if net not in net_ref:
                        counter[0] += 1
                        net_ref[net] = ("new", f"eco_remap_net_{counter[0]}")
                    connections[pin] = net_ref[net]
                remapped[f"remap{round_number}_{len(remapped)}"] = (cell_type, connections)
            print(f"ECO patch mapping round {round_number}: {len(remapped)} cells in place of {len(patch_cells)}")
            if len(remapped) >= len(patch_cells):
                break
            patch_cells = remapped
            for name, (cell_type, connections) in new_flops.items():
                for pin, mapped in connections.items():
                    if mapped[:2] in aliases:
                        connections[pin] = aliases[mapped[:2]]
            reconnect = [(instance, pin, aliases.get(mapped[:2], mapped)) for instance, pin, mapped in reconnect]

            # Patch nets that the base carries
            value = patch_values(patch_cells, new_flops)
            substitute = {}
            inverted = 0
            for name, (cell_type, connections) in patch_cells.items():
                for pin in cells[cell_type]["outputs"]:
                    if pin not in connections:
                        continue
                    signature = value[connections[pin][:2]]
                    if signature in by_value:
                        candidates = sorted(by_value[signature])
                        substitute[connections[pin][:2]] = ("base", candidates[0][2],
                                                            [candidate[2] for candidate in candidates])
                    elif (~signature & mask) in by_value and cell_type != "sg13g2_inv_1":
                        candidates = sorted(by_value[~signature & mask])
                        inverter = f"inverter{round_number}_{inverted}"
                        inverted += 1
                        counter[0] += 1
                        output = ("new", f"eco_remap_net_{counter[0]}")
                        substitute[connections[pin][:2]] = output
                        substitute[("inverter", inverter)] = ("sg13g2_inv_1", {
                            "A": ("base", candidates[0][2], [candidate[2] for candidate in candidates]),
                            "Y": output})
            inverters = {key[1]: entry for key, entry in substitute.items() if key[0] == "inverter"}
            substitute = {key: entry for key, entry in substitute.items() if key[0] != "inverter"}
            print(f"ECO patch mapping round {round_number}: {len(substitute)} patch nets found in the base"
                  f" ({len(inverters)} of them inverted)")
            if not substitute:
                break
            updated = {}
            for name, (cell_type, connections) in patch_cells.items():
                outputs_here = [connections[pin][:2] for pin in cells[cell_type]["outputs"] if pin in connections]
                if any(ref in substitute for ref in outputs_here):
                    continue
                updated[name] = (cell_type, {pin: substitute.get(mapped[:2], mapped) if pin in cells[cell_type]["inputs"]
                                             else mapped for pin, mapped in connections.items()})
            updated.update(inverters)
            for name, (cell_type, connections) in new_flops.items():
                for pin, mapped in connections.items():
                    if mapped[:2] in substitute:
                        connections[pin] = substitute[mapped[:2]]
            reconnect = [(instance, pin, substitute.get(mapped[:2], mapped)) for instance, pin, mapped in reconnect]
            # Cells without loads
            while True:
                used = {mapped[:2] for _, connections in new_flops.values() for mapped in connections.values()}
                used |= {mapped[:2] for _, _, mapped in reconnect}
                for cell_type, connections in updated.values():
                    used |= {mapped[:2] for pin, mapped in connections.items() if pin in cells[cell_type]["inputs"]}
                dead = [name for name, (cell_type, connections) in updated.items()
                        if not any(connections[pin][:2] in used for pin in cells[cell_type]["outputs"] if pin in connections)]
                if not dead:
                    break
                for name in dead:
                    del updated[name]
            patch_cells = updated
        return patch_cells, reconnect

    reconnect = []
    for key in changed:
        kind, name, pin, index = key
        net = new_ends[key]
        if kind == "register" and name not in base_registers:
            copy_register(new_registers[name])
            continue
        target = map_net(net)
        if kind == "register":
            reconnect.append((base_registers[name], pin, target))
        elif kind in ("macro", "gate"):
            reconnect.append((name, f"{pin}" if len(base.instances[name][1][pin]) == 1 else f"{pin}[{index}]", target))
        else:
            reconnect.append(("port", name, target))

    if arguments.remap:
        patch_cells, reconnect = remap_rounds(patch_cells, new_flops, reconnect)

    # Base cells left without loads are swept, registers that the new netlist lacks among them
    # A removed register's scan input is bridged to its scan output by the layout script, so its
    # scan loads do not keep it. Any other cell that drives a scan input stays: on R9's layout
    # two hold buffers fed both a rewired gate and a scan input, and sweeping them left the scan
    # inputs undriven.
    rewired = {(instance, pin) for instance, pin, _ in reconnect}
    removed = set()
    queue = [base_registers[key] for key in removed_registers]
    # Drivers of the rewired inputs
    for instance, pin, _ in reconnect:
        if instance == "port":
            continue
        cell_type, pins = base.instances[instance]
        pin_name = pin.split("[")[0]
        index = int(pin.split("[")[1][:-1]) if "[" in pin else 0
        old = pins[pin_name][index]
        driver = base.driver.get(old)
        if driver and driver[0] == "cell":
            queue.append(driver[1])
    while queue:
        instance = queue.pop()
        if instance in removed or instance.startswith(SPARE_PREFIX):
            continue
        cell_type, pins = base.instances[instance]
        cell = cells.get(cell_type)
        if cell is None:
            continue
        register = is_register(cells, cell_type)
        if register and register_key(instance) in new_registers:
            continue
        if not register and (cell["state"] or not cell["outputs"]):
            continue
        outputs = [net for pin in cell["outputs"] for net in pins.get(pin, [])]
        functional = 0
        for net in outputs:
            for load in base.loads.get(net, []):
                if load[0] in removed:
                    continue
                load_type = base.instances.get(load[0], ("", {}))[0]
                if register and load[0] != "port" and is_register(cells, load_type) and load[1] in ("SCD", "SCE"):
                    continue
                if (load[0], load[1]) in rewired:
                    continue
                functional += 1
        if functional:
            continue
        if any(mapped[0] == "base" and mapped[1] in outputs for _, _, mapped in reconnect) or \
           any(conn[0] == "base" and conn[1] in outputs
               for _, connections in list(patch_cells.values()) + list(new_flops.values())
               for conn in connections.values()):
            continue
        removed.add(instance)
        for pin in cell["inputs"]:
            for net in pins.get(pin, []):
                driver = base.driver.get(net)
                if driver and driver[0] == "cell":
                    queue.append(driver[1])
    kept_registers = [key for key in removed_registers if base_registers[key] not in removed]
    if kept_registers:
        print(f"ECO registers of the base that the new netlist lacks, kept because they still have loads: {kept_registers}")

    print(f"ECO nets resubstituted by one gate: {len(resubstituted)}")
    print(f"ECO cells copied: {len(patch_cells)}; registers added: {len(new_flops)}; inputs rewired: {len(reconnect)};"
          f" base cells removed: {len(removed)}")

    if arguments.drop_rewire:
        reconnect = reconnect[1:]

    # Self-check
    # The patch is applied to a copy of the base netlist, which must then match the new netlist at
    # every compared input, with one driver on each net.
    def patched_net(mapped):
        if mapped[0] == "const":
            return f"1'b{mapped[1]}"
        if mapped[0] == "base":
            return mapped[1]
        if mapped[0] == "clock":
            return "eco_clock:" + mapped[1]
        return "eco:" + mapped[1]

    patched = object.__new__(Netlist)
    patched.path = "patched base netlist"
    patched.widths = base.widths
    patched.inputs = base.inputs
    patched.outputs = base.outputs
    patched.aliases = dict(base.aliases)
    patched.instances = {name: (cell_type, {pin: list(nets) for pin, nets in pins.items()})
                         for name, (cell_type, pins) in base.instances.items() if name not in removed}
    drivers = defaultdict(int)
    # Copied cells take the prefix that the layout script gives them
    added = [("eco_" + name, entry) for name, entry in patch_cells.items()] + list(new_flops.items())
    for name, (cell_type, connections) in added:
        if name in patched.instances:
            fail(f"patch cell {name} has the name of a base cell")
        patched.instances[name] = (cell_type, {pin: [patched_net(mapped)] for pin, mapped in connections.items()})
        for pin, mapped in connections.items():
            if pin in cells[cell_type]["outputs"]:
                drivers[patched_net(mapped)] += 1
    for instance, pin, mapped in reconnect:
        if instance == "port":
            patched.aliases[pin] = patched_net(mapped)
            continue
        pin_name = pin.split("[")[0]
        index = int(pin.split("[")[1][:-1]) if "[" in pin else 0
        patched.instances[instance][1][pin_name][index] = patched_net(mapped)
    doubled = sorted(net for net, count in drivers.items() if count > 1)
    if doubled:
        fail(f"patch self-check: {len(doubled)} nets with more than one driver, e.g. {doubled[:5]}")
    patched.link(cells)
    patched_value = simulate(patched, cells, seeds)
    patched_ends = endpoints(patched, cells)
    differ = [key for key, net in new_ends.items()
              if key not in patched_ends or patched_value.get(patched_ends[key]) != new_value.get(net)]
    if differ:
        fail(f"patch self-check: {len(differ)} compared inputs still differ from the new netlist, e.g. {differ[:3]}")
    print(f"ECO patch self-check: the patched base netlist matches the new netlist at all {len(new_ends)} compared inputs")

    # Patch script
    def tcl_net(mapped):
        if mapped[0] == "const":
            return f"[wdb_eco_constant {mapped[1]}]"
        if mapped[0] == "base":
            if len(mapped) > 2 and len(mapped[2]) > 1:
                return "[wdb_eco_pick {" + " ".join("{" + net + "}" for net in mapped[2][:12]) + "}]"
            return "{" + mapped[1] + "}"
        if mapped[0] == "clock":
            return "[wdb_eco_clock {" + mapped[1] + "}]"
        return "[wdb_eco_net {" + mapped[1] + "}]"

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/eco/cone_patch.py from {arguments.new} against {arguments.base}; do not edit\n")
        out.write(f"set wdb_eco_changed_inputs {len(changed)}\n")
        for name, (cell_type, connections) in sorted(patch_cells.items()):
            pins = " ".join(f"{pin} {tcl_net(mapped)}" for pin, mapped in sorted(connections.items()))
            out.write(f"wdb_eco_cell {{{name}}} {cell_type} [list {pins}]\n")
        for name, (cell_type, connections) in sorted(new_flops.items()):
            pins = " ".join(f"{pin} {tcl_net(mapped)}" for pin, mapped in sorted(connections.items()))
            out.write(f"wdb_eco_register {{{name}}} {cell_type} [list {pins}]\n")
        for instance, pin, mapped in reconnect:
            if instance == "port":
                out.write(f"wdb_eco_port {{{pin}}} {tcl_net(mapped)}\n")
            else:
                out.write(f"wdb_eco_rewire {{{instance}}} {pin} {tcl_net(mapped)}\n")
        for instance in sorted(removed):
            out.write(f"wdb_eco_remove {{{instance}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
