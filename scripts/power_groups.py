#!/usr/bin/env python3
# Sign-off power by group for two or more runs, against the first

import csv
import os
import re
import subprocess
import sys

GROUPS = [
    ("clock_root", "clock root buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_repeater", "clock repeaters"),
    ("clock_gate", "clock gates"),
    ("register_clock_pin", "register clock pins"),
    ("spare_flop_clock_pin", "spare flop clock pins"),
    ("register_data", "registers, data part"),
    ("spare_flop_data", "spare flops, data part"),
    ("spare_logic", "spare logic"),
    ("hold", "hold cells"),
    ("other_logic", "other logic"),
    ("sram", "SRAMs"),
    ("fill", "fill cells"),
]
SPARE_ROWS = [
    ("spare_tree_share", "tree share of spare flops"),
    ("spare_tree_only", "tree cells for spares only"),
]
FIGURES = [
    ("clock_nets", "clock nets", "{:.0f}"),
    ("clock_wire_pf", "clock wire capacitance, pF", "{:.2f}"),
    ("clock_pin_pf", "clock net pin capacitance, pF", "{:.2f}"),
    ("register_clock_pin_pf", "register CLK pins, pF", "{:.3f}"),
    ("spare_clock_pin_pf", "spare flop CLK pins, pF", "{:.3f}"),
    ("sram_clock_pin_pf", "SRAM clock pins, pF", "{:.3f}"),
    ("spare_only_wire_pf", "wire below spare-only cells, pF", "{:.3f}"),
]
LIBERTY_FIGURES = [
    ("liberty_register_clock_pin_mw", "register clock pins by Liberty, mW", "{:.3f}"),
    ("liberty_spare_clock_pin_mw", "spare flop clock pins by Liberty, mW", "{:.3f}"),
]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    groups = {}
    figures = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "group\tcount\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw":
            fail(f"{path}: unexpected header: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "figure" and len(fields) == 3:
                    figures[fields[1]] = float(fields[2])
                elif len(fields) == 7:
                    groups[fields[0]] = [float(value) for value in fields[1:]]
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key, _ in GROUPS + SPARE_ROWS:
        if key not in groups:
            fail(f"{path}: no row for {key}")
    for key, _, _ in FIGURES:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return groups, figures


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def table(text, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", text)
    body = braced(text, match.end() - 1)
    index = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]+)"', body).group(1).split(",")]
    values = [float(value) for value in re.search(r'values\s*\(\s*\\?\s*"([^"]+)"', body).group(1).split(",")]
    if len(index) != len(values):
        raise ValueError(f"{name}: {len(index)} indices, {len(values)} values")
    return index, values


def lookup(points, slew):
    index, values = points
    position = 1
    while position < len(index) - 1 and slew > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


# The CLK pin's table without a when condition, which stands for every state, in pJ per edge
def clock_tables(libraries, cells):
    tables = {}
    for path in libraries:
        with open(path) as stream:
            text = stream.read()
        for cell in cells - tables.keys():
            match = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
            if not match:
                continue
            body = braced(text, match.end() - 1)
            pin = re.search(r'pin\s*\(\s*"?CLK"?\s*\)\s*\{', body)
            if not pin:
                fail(f"{path}: {cell} has no CLK pin")
            pin_body = braced(body, pin.end() - 1)
            groups = [braced(pin_body, found.end() - 1)
                      for found in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body)]
            plain = [group for group in groups if "when" not in group]
            if len(plain) != 1:
                fail(f"{path}: {cell}/CLK has {len(plain)} internal power tables without a condition")
            try:
                tables[cell] = (table(plain[0], "rise_power"), table(plain[0], "fall_power"))
            except (AttributeError, ValueError) as error:
                fail(f"{path}: {cell}/CLK: unparsed internal power table ({error})")
    missing = cells - tables.keys()
    if missing:
        fail(f"no Liberty cell for {', '.join(sorted(missing))}")
    return tables


def liberty_clock_power(folder, detail):
    with open(os.path.join(folder, "power", "power.tcl")) as stream:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not match:
        fail(f"{folder}/power/power.tcl: no Liberty list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    with open(detail) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")
                if row["group"] in ("register_data", "spare_flop_data")]
    tables = clock_tables(libraries, {row["cell"] for row in rows})
    power = {"register_data": 0.0, "spare_flop_data": 0.0}
    for row in rows:
        try:
            density = float(row["clock_density"])
            rise = float(row["clock_slew_rise_ns"])
            fall = float(row["clock_slew_fall_ns"])
        except ValueError:
            fail(f"{detail}: {row['instance']}: unparsed clock activity or slew")
        rise_table, fall_table = tables[row["cell"]]
        energy = (lookup(rise_table, rise) + lookup(fall_table, fall)) / 2
        power[row["group"]] += energy * 1e-12 * density * 1e3
    return power


if len(sys.argv) < 4:
    fail("usage: power_groups.py OUTPUT_DIR NAME=SIGNOFF_DIR NAME=SIGNOFF_DIR ...")
output_dir = sys.argv[1]
runs = []
for argument in sys.argv[2:]:
    name, separator, folder = argument.partition("=")
    if not separator or not name or not folder:
        fail(f"{argument}: expected NAME=SIGNOFF_DIR")
    for file in ["power.tcl", "ports.sdc", "instances.tsv", "clocks.log"]:
        if not os.path.isfile(os.path.join(folder, "power", file)):
            fail(f"{folder}/power/{file} does not exist")
    runs.append((name, folder))
os.makedirs(output_dir, exist_ok=True)

# One OpenROAD session per run, on at most four threads
results = []
for name, folder in runs:
    summary = os.path.join(output_dir, f"{name}.summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ,
                       POWER_RUN=os.path.abspath(folder),
                       POWER_SUMMARY=os.path.abspath(summary),
                       POWER_DETAIL=os.path.abspath(os.path.join(output_dir, f"{name}.instances.tsv")))
    with open(os.path.join(output_dir, f"{name}.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(summary):
        fail(f"{name}: OpenROAD ended with status {status}, see {output_dir}/{name}.log")
    groups, figures = read_summary(summary)
    liberty = liberty_clock_power(folder, os.path.join(output_dir, f"{name}.instances.tsv"))
    figures["liberty_register_clock_pin_mw"] = liberty["register_data"]
    figures["liberty_spare_clock_pin_mw"] = liberty["spare_flop_data"]
    results.append((groups, figures))

# Table. Clock pin rows carry power only, since their registers are counted with the data part.
for groups, _ in results:
    count = sum(groups[key][0] for key, _ in GROUPS if "clock_pin" not in key)
    area = sum(groups[key][1] for key, _ in GROUPS)
    power = sum(groups[key][5] for key, _ in GROUPS)
    groups["total"] = [count, area, 0.0, 0.0, 0.0, power]

names = [name for name, _ in runs]
head = f"{'group':30s}" + "".join(f"{name + ' mW':>10s}" for name in names) + f"{'diff':>9s}"
head += "".join(f"{name + ' count':>12s}" for name in names) + f"{'diff':>7s}"
head += "".join(f"{name + ' um2':>12s}" for name in names) + f"{'diff':>10s}"
lines = [head]


def row(label, key):
    values = [groups[key] for groups, _ in results]
    count, area, power = [[value[index] for value in values] for index in (0, 1, 5)]
    text = f"{label:30s}" + "".join(f"{value:10.3f}" for value in power) + f"{power[-1] - power[0]:+9.3f}"
    text += "".join(f"{value:12.0f}" for value in count) + f"{count[-1] - count[0]:+7.0f}"
    text += "".join(f"{value:12.0f}" for value in area) + f"{area[-1] - area[0]:+10.0f}"
    return text


for key, label in GROUPS + [("total", "total")]:
    lines.append(row(label, key))
lines.append("")
for key, label in SPARE_ROWS:
    lines.append(row(label, key))
lines.append("")
for key, label, form in FIGURES + LIBERTY_FIGURES:
    values = [figures[key] for _, figures in results]
    lines.append(f"{label:40s}" + "".join(f"{form.format(value):>10s}" for value in values)
                 + f"{form.replace('{:', '{:+').format(values[-1] - values[0]):>10s}")

report = "\n".join(lines) + "\n"
with open(os.path.join(output_dir, "table.txt"), "w") as stream:
    stream.write(report)
print(report, end="")
