#!/usr/bin/env python3
"""Functional patch of the routed base netlist from the resynthesized ECO netlist.

Both netlists are simulated from the same random register, port and SRAM output values.
A register, SRAM pin, clock gate or port whose input function differs gets the fan-in cone
of the new netlist, copied until it reaches a net whose function already exists in the base
layout. The patch is written as an OpenROAD Tcl script for flow/eco/apply_patch.tcl.

    cone_patch.py --base 6_final.v --def 6_final.def --new 1_2_yosys.v --liberty A.lib ... --out patch.tcl
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# Ports held in the functional mode, as the sign-off comparison holds them
HELD_PORTS = {"scan_en": 0, "test_mode": 0}

# Register pins whose function is compared; scan pins are stitched by the layout script
REGISTER_DATA_PINS = ("D", "RESET_B", "SET_B")

# Scan outputs are tied low in the RTL and wired to the chains in the layout
INSERTED_OUTPUTS = ("scan_out",)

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
                      if is_register(cells, cell_type)}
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
        if driver is None:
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

    # Base cells left without loads are swept, registers that the new netlist lacks among them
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
        if instance in removed:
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
                if load[0] != "port" and is_register(cells, load_type) and load[1] in ("SCD", "SCE"):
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
