#!/usr/bin/env python3
"""Metal-only patch of the routed base: the sticky drop flag of STATUS bit 11, built from spares.

The change is given below as gates of the spare cells' kinds. Their inputs are base nets found by
function, simulated from random register values as in flow/eco/cone_patch.py, and the gates go to
the nearest unused spares around the register file. Before the patch is written, the gates are
simulated from the same values as the resynthesized netlist of the metal-only RTL: the flag's next
state and the read data bit must equal its functions, and no other register or port may differ.

    spare_patch.py --base 6_final.v --def 6_final.def --new 1_2_yosys.v --liberty A.lib --out patch.tcl
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import cone_patch  # noqa: E402

SPARE_PREFIX = "spare_cluster"
MAX_FANOUT = 8
FLAG_REGISTER = "u_register_file.drop_flag"
READ_REGISTER = "u_register_file.access_read_data[11]"

# Gates of the change, in order: output, spare kind, inputs by pin. A name with ~ is the complement.
# The flag is set by a drop and cleared by a STATUS write with bit 11 set; a drop wins. The read
# data flop's old input is 0 on a STATUS read, so the flag is ORed in on such reads only. The flag
# flop is clocked about 0.25 ns after the register file's field registers, so its input passes the
# cluster's delay cell (the first route of M1 left 5 ps of hold at the flow's fast corner).
GATES = [
    ("status_write", "nor2", {"A": "~register_write", "B": "~status_address"}),
    ("flag_hold", "nand2", {"A": "status_write", "B": "write_data_11"}),
    ("flag_next_n", "aoi21", {"A1": "flag", "A2": "flag_hold", "B1": "dropped"}),
    ("flag_next", "inv", {"A": "flag_next_n"}),
    ("flag_delayed", "delay", {"A": "flag_next"}),
    ("read_idle", "nor2", {"A": "write", "B": "mask_pending"}),
    ("flag_read", "and2", {"A": "status_address", "B": "flag"}),
    ("read_data_11_n", "aoi21", {"A1": "read_idle", "A2": "flag_read", "B1": "read_data_11_old"}),
    ("read_data_11", "inv", {"A": "read_data_11_n"}),
]
FLOP_INPUTS = ((FLAG_REGISTER, "flag_delayed"), (READ_REGISTER, "read_data_11"))
SPARE_KINDS = {"nand2": ["nand2"], "nor2": ["nor2"], "and2": ["and2"], "or2": ["or2"], "xor2": ["xor2"],
               "aoi21": ["aoi21"], "oai21": ["oai21"], "mux2": ["mux2"], "inv": ["inv0", "inv1"],
               "buf": ["buf"], "delay": ["delay"]}
OUTPUT_PIN = {"and2": "X", "or2": "X", "mux2": "X", "buf": "X", "delay": "X"}
# A wrong gate for the failing demonstration of the self-check
WRONG_GATE = {"flag_hold": ("and2", {"A": "status_write", "B": "write_data_11"})}


def fail(message):
    print(f"MECO PATCH FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the metal-only RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong-gate", action="store_true", help="map one wrong gate, to show the self-check failing")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = cone_patch.read_liberty(arguments.liberty)
    base = cone_patch.Netlist(arguments.base, cells)
    new = cone_patch.Netlist(arguments.new, cells)
    seeds = {}
    base_value = cone_patch.simulate(base, cells, seeds)
    new_value = cone_patch.simulate(new, cells, seeds)
    mask = (1 << cone_patch.PATTERN_BITS) - 1
    print(f"MECO base netlist: {len(base.instances)} instances; new netlist: {len(new.instances)} instances")

    # Every compared input but the two of the change keeps its function
    base_ends = cone_patch.endpoints(base, cells)
    new_ends = cone_patch.endpoints(new, cells)
    changed = sorted(key for key, net in new_ends.items()
                     if base_ends.get(key) is None or base_value.get(base_ends[key]) != new_value.get(net))
    expected = {("register", FLAG_REGISTER, "D", 0), ("register", FLAG_REGISTER, "RESET_B", 0),
                ("register", READ_REGISTER, "D", 0)}
    if set(changed) - expected:
        fail(f"inputs changed beyond the drop flag: {sorted(set(changed) - expected)[:5]}")
    removed = [key for key in base_ends if key not in new_ends and not key[1].startswith(SPARE_PREFIX)]
    if removed:
        fail(f"base inputs without a counterpart in the new netlist: {removed[:5]}")
    print(f"MECO inputs compared: {len(new_ends)}; changed: {len(changed)}")

    # Base registers and nets
    registers = {cone_patch.register_key(name): name for name, (cell_type, _) in base.instances.items()
                 if cone_patch.is_register(cells, cell_type)}

    def register_q(key):
        if key not in registers:
            fail(f"base register {key} not found")
        return base.resolve(base.instances[registers[key]][1]["Q"][0])

    def value_of(key):
        return seeds[("register", key)]
    address = [value_of(f"u_register_file.address[{bit}]") for bit in range(9)]
    status_address = mask
    for bit in range(9):
        status_address &= address[bit] if (0x002 >> bit) & 1 else ~address[bit] & mask
    register_finish = (value_of("u_register_file.access_open") & ~value_of("u_register_file.mask_pending")
                       & ~(address[8] & ~value_of("u_register_file.run")) & mask)
    functions = {
        "register_write": register_finish & value_of("u_register_file.mask_write"),
        "status_address": status_address,
    }
    direct = {
        "write_data_11": register_q("u_register_file.mask_write_data[11]"),
        "write": register_q("u_register_file.mask_write"),
        "mask_pending": register_q("u_register_file.mask_pending"),
        "dropped": register_q("u_capture_control.dropped"),
    }
    read_flop = registers.get(READ_REGISTER)
    if read_flop is None:
        fail(f"base register {READ_REGISTER} not found")
    direct["read_data_11_old"] = base.resolve(base.instances[read_flop][1]["D"][0])

    # Spares: the clusters nearest the read data flop
    places = cone_patch.read_places(arguments.def_file)
    anchor = places.get(read_flop)
    if anchor is None:
        fail(f"{read_flop} has no place in {arguments.def_file}")
    spares = {name: cell_type for name, (cell_type, _) in base.instances.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        fail("the base has no spare cells")

    def distance(name):
        x, y = places[name]
        return abs(x - anchor[0]) + abs(y - anchor[1])
    flops = sorted((name for name in spares if name.endswith(("_flop0", "_flop1")) and "_reg_" not in name),
                   key=distance)
    flag_flop = flops[0]
    flag_pins = base.instances[flag_flop][1]
    direct["flag"] = base.resolve(flag_pins["Q"][0])
    functions_value = dict((name, base_value[net]) for name, net in direct.items())
    functions_value["flag"] = value_of(FLAG_REGISTER)

    # Base nets by function, the driver nearest the anchor first
    by_value = {}
    for net, signature in base_value.items():
        by_value.setdefault(signature, []).append(net)

    def driver_distance(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] not in places:
            return float("inf")
        x, y = places[driver[1]]
        return abs(x - anchor[0]) + abs(y - anchor[1])
    # A base net takes a new load only under the library's fanout limit. A literal whose nets are all
    # full is made by a spare inverter from its complement (on R10's first layout the decode of the
    # STATUS address drove eight loads).
    gates = [(output, *WRONG_GATE[output]) if arguments.wrong_gate and output in WRONG_GATE else (output, kind, pins)
             for output, kind, pins in GATES]
    uses = {}
    for _, _, pins in gates:
        for literal in pins.values():
            uses[literal] = uses.get(literal, 0) + 1

    planned = {}

    def room(net, extra):
        return len(base.loads.get(net, [])) + planned.get(net, 0) + extra <= MAX_FANOUT
    candidates_of = {}
    for name, signature in functions.items():
        for polarity, wanted in (("", signature), ("~", ~signature & mask)):
            candidates_of[polarity + name] = sorted(by_value.get(wanted, []), key=driver_distance)
        functions_value[name] = signature
    for name, net in direct.items():
        candidates_of[name] = [net] + sorted((other for other in by_value.get(base_value[net], []) if other != net),
                                             key=driver_distance)
    literal_net = {}
    full = []
    for literal, count in sorted(uses.items()):
        if literal.lstrip("~") in [gate[0] for gate in gates]:
            continue
        free = [net for net in candidates_of.get(literal, []) if room(net, count)]
        if free:
            literal_net[literal] = free[0]
            planned[free[0]] = planned.get(free[0], 0) + count
        else:
            full.append(literal)
    inverted = []
    for literal in full:
        complement = literal[1:] if literal.startswith("~") else "~" + literal
        free = [net for net in candidates_of.get(complement, []) if room(net, 1)]
        if not free:
            fail(f"every base net that carries {literal} or its complement is at the fanout limit")
        planned[free[0]] = planned.get(free[0], 0) + 1
        inverted.append((literal, free[0]))
    for literal, net in inverted:
        output = "inverted_" + literal.lstrip("~")
        gates.insert(0, (output, "inv", {"A": "base:" + net}))
        for index, (name, kind, pins) in enumerate(gates):
            gates[index] = (name, kind, {pin: output if source == literal else source for pin, source in pins.items()})
        print(f"MECO {literal}: every base net is at the fanout limit; a spare inverter makes it from {net}")
    used = set()
    mapping = []
    for output, kind, pins in gates:
        choices = sorted((name for name in spares for suffix in SPARE_KINDS[kind]
                          if name.endswith("_" + suffix) and name not in used), key=distance)
        if not choices:
            fail(f"no spare {kind} left for {output}")
        spare = choices[0]
        used.add(spare)
        connections = {}
        for pin, literal in pins.items():
            if literal.startswith("base:"):
                connections[pin] = ("base", literal[5:])
            elif literal in literal_net:
                connections[pin] = ("base", literal_net[literal])
            elif literal.lstrip("~") in [gate[0] for gate in gates] and not literal.startswith("~"):
                connections[pin] = ("new", f"meco_{literal}")
            else:
                fail(f"no base net carries {literal}")
        mapping.append((output, kind, spare, connections))

    # Self-check: the gates' functions against the new netlist
    value = dict(functions_value)
    for output, kind, pins in gates:
        inputs = {}
        for pin, literal in pins.items():
            if literal.startswith("base:"):
                inputs[pin] = base_value[literal[5:]]
            else:
                inputs[pin] = (~value[literal[1:]] & mask) if literal.startswith("~") else value[literal]
        cell_type = spares[[entry[2] for entry in mapping if entry[0] == output][0]]
        pin = OUTPUT_PIN.get(kind, "Y")
        value[output] = eval(cells[cell_type]["evaluate"][pin], {"MASK": mask}, {"p": inputs}) & mask
    new_registers = {cone_patch.register_key(name): name for name, (cell_type, _) in new.instances.items()
                     if cone_patch.is_register(cells, cell_type)}
    for register, output in FLOP_INPUTS:
        if register not in new_registers:
            fail(f"new netlist has no register {register}")
        wanted = new_value[new.resolve(new.instances[new_registers[register]][1]["D"][0])]
        if value[output] != wanted:
            differing = bin(value[output] ^ wanted).count("1")
            fail(f"patch self-check: {register} D differs from the new netlist on {differing} patterns")
    flag_reset = new_value[new.resolve(new.instances[new_registers[FLAG_REGISTER]][1]["RESET_B"][0])]
    if base_value[base.resolve(flag_pins["RESET_B"][0])] != flag_reset:
        fail(f"{flag_flop} RESET_B differs from the reset of {FLAG_REGISTER}")
    print("MECO patch self-check: the flag's next state and read data bit 11 equal the new netlist")

    # Patch script
    with open(arguments.out, "w") as out:
        out.write("# Metal-only patch, generated by flow/meco/spare_patch.py\n")
        out.write(f"wdb_meco_connect {{{flag_flop}}} D new meco_{FLOP_INPUTS[0][1]}\n")
        out.write(f"wdb_meco_connect {{{read_flop}}} D new meco_{FLOP_INPUTS[1][1]}\n")
        for output, kind, spare, connections in mapping:
            for pin, (source, net) in connections.items():
                out.write(f"wdb_meco_connect {{{spare}}} {pin} {source} {{{net}}}\n")
            out.write(f"wdb_meco_connect {{{spare}}} {OUTPUT_PIN.get(kind, 'Y')} new meco_{output}\n")
    print(f"MECO flag register: {flag_flop}, {distance(flag_flop) / 1000:.0f} um from {read_flop}")
    for output, kind, spare, connections in mapping:
        inputs = ", ".join(f"{pin} {net}" for pin, (_, net) in connections.items())
        print(f"MECO gate {output}: {spare} ({spares[spare]}), {distance(spare) / 1000:.0f} um; {inputs}")
    print(f"MECO spares used: {len(mapping) + 1}")


if __name__ == "__main__":
    main()
