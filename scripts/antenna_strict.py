#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's antenna deck, made stricter: a driver or diode counts only
from the metal layer that joins it.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc of IHP SG13G2) marks a net as
protected on every layer once any diffusion joins it, even one that only a higher metal joins. This
check writes a copy of that deck at run time, outside the repository, in which each layer's share of
the cumulative ratio counts unless a diffusion of over 0.16 um2 already joins the net up to that
layer, and the limit of 200 (the technology LEF's ANTENNACUMAREARATIO) applies to every net. The
GDS is read with the metal and gates inside the SRAMs, which OpenROAD's check_antennas does not see.

Usage: antenna_strict.py GDS TOPCELL OUTDIR [--threads N]

Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb, OUTDIR/klayout.log and OUTDIR/antenna_strict.rpt.
Prints one line for each marker and ends with 'PASS antenna_strict' or 'FAIL antenna_strict'. A
missing deck or GDS, a KLayout error, a missing report or a marker that cannot be read fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0

# The three edits of the kit's deck, and the line that finds its rule values
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(deck_dir, out_path):
    source = os.path.join(deck_dir, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit(f"FAIL antenna_strict: the kit's deck has {text.count(old)} copies of '{old}', expected 1")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        raise SystemExit(f"FAIL antenna_strict: the kit's deck has {count} script_dir lines, expected 1")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(lyrdb):
    tree = ET.parse(lyrdb)
    root = tree.getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = (category.findtext("description") or "").strip("'")
    markers = []
    items = root.find("items")
    if items is None:
        raise SystemExit(f"FAIL antenna_strict: {lyrdb} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            raise SystemExit(f"FAIL antenna_strict: unreadable marker in {lyrdb}: {ET.tostring(item)[:200]!r}")
        markers.append((category, values))
    return descriptions, markers


def marker_place(values):
    """The lower left corner of the marker's first shape, in um."""
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])
        if value.startswith(("polygon", "box", "edge")) and len(numbers) >= 2:
            xs = [float(n) for n in numbers[0::2]]
            ys = [float(n) for n in numbers[1::2]]
            return min(xs), min(ys)
    return None


def marker_ratio(category, values):
    """The cumulative ratio that the marker's rule judges, from the properties that KLayout keeps."""
    metal = re.match(r"Ant\.[be]_(\w+)$", category)
    if not metal:
        return None
    keys = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    key = keys.get(metal.group(1))
    for value in values:
        found = re.match(rf"\[#{key}\] float: (-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)$", value)
        if found:
            return float(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SystemExit("FAIL antenna_strict: PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"FAIL antenna_strict: no GDS {args.gds}")
    os.makedirs(args.outdir, exist_ok=True)
    deck = os.path.join(args.outdir, "strict.drc")
    lyrdb = os.path.join(args.outdir, "antenna.lyrdb")
    log = os.path.join(args.outdir, "klayout.log")
    write_deck(deck_dir, deck)
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={os.path.abspath(lyrdb)}", "-rd", f"log={os.path.abspath(log)}.deck",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL antenna_strict: KLayout exited with {result.returncode} (see {log})")
    with open(log) as handle:
        text = handle.read()
    if re.search(r"(?i)\berror\b", text):
        raise SystemExit(f"FAIL antenna_strict: KLayout reported an error (see {log})")
    if not os.path.isfile(lyrdb):
        raise SystemExit(f"FAIL antenna_strict: KLayout wrote no report {lyrdb}")
    descriptions, markers = read_markers(lyrdb)
    if "Ant.b_Metal2" not in descriptions:
        raise SystemExit(f"FAIL antenna_strict: {lyrdb} lacks the rule Ant.b_Metal2, so the deck did not run in full")

    lines = [f"Strict antenna check of {args.gds} (top {args.topcell}): {len(descriptions)} rules, "
             f"{len(markers)} markers, limit {LIMIT:g}"]
    # A gate over the limit on one layer is marked again on every layer above: one line for each
    # gate, with the first layer that breaks the limit and its ratio
    gates = {}
    for category, values in markers:
        place = marker_place(values)
        if place is None:
            raise SystemExit(f"FAIL antenna_strict: a marker of {category} has no shape that can be read")
        ratio = marker_ratio(category, values)
        gates.setdefault(place, []).append((category, ratio))
    for place, found in sorted(gates.items()):
        category, ratio = found[0]
        figure = f"ratio {ratio:.1f}" if ratio is not None else "ratio not reported"
        rules = ", ".join(name for name, _ in found)
        lines.append(f"GATE at ({place[0]:.3f}, {place[1]:.3f}) um: {category} {figure} against {LIMIT:g}; marked by {rules}")
    if markers:
        lines.append(f"FAIL antenna_strict: {len(gates)} gates over the limit, {len(markers)} markers")
    else:
        lines.append("PASS antenna_strict: no marker")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.outdir, "antenna_strict.rpt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
