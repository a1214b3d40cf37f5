"""A layout with one known antenna fault, on which scripts/antenna_strict.py must fail.

One RM_IHPSG13_1P_256x16_c2_bm_bist of the kit, with three wires of 0.26 um Metal2 drawn down from
its input pins (LEF: Metal2, gate area 0.20085 um2, 12.2 um2 of the SRAM's own Metal2 each):
- A_ADDR[4]: 300 um and nothing else, about 90 um2 of Metal2 on 0.2 um2 of gate, a cumulative ratio
  near 450 against 200, which must be marked;
- A_ADDR[5]: 20 um, a ratio near 90, which must pass;
- A_ADDR[6]: 300 um ending on the input of an sg13g2_antennanp of the kit through a Via1, so that the
  diode joins the wire on Metal2, which must pass.

Usage: klayout -b -r scripts/antenna_probe.py -rd out=OUT.gds
"""

import os

import pya as db

MASTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
DIODE = "sg13g2_antennanp"
METAL2 = (10, 0)
VIA1 = (19, 0)
# Left edge of each pin in the master's LEF, the wire length in um, and whether a diode ends it
WIRES = [(124.8, 300.0, False), (123.78, 20.0, False), (102.36, 300.0, True)]
WIDTH = 0.26
# Centre of the diode's input on Metal1 (LEF: 0.405 to 1.05 by 0.57 to 1.16 um in the cell)
DIODE_INPUT = (0.73, 0.86)
VIA_SIZE = 0.19


def main(out):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    layout = db.Layout()
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", MASTER + ".gds"))
    layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    sram = layout.cell(MASTER)
    diode = layout.cell(DIODE)
    if sram is None or diode is None:
        raise SystemExit(f"the kit's GDS lacks {MASTER} or {DIODE}")
    top = layout.create_cell("antenna_probe")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans()))
    metal2 = layout.layer(*METAL2)
    via1 = layout.layer(*VIA1)
    for x, length, with_diode in WIRES:
        top.shapes(metal2).insert(db.DBox(x, -length, x + WIDTH, 0.26))
        if with_diode:
            cx, cy = x + WIDTH / 2, -length + WIDTH / 2
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(cx - DIODE_INPUT[0], cy - DIODE_INPUT[1])))
            half = VIA_SIZE / 2
            top.shapes(via1).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
    # Only the probe and the cells that it uses are written
    for cell_index in list(layout.each_top_cell()):
        if cell_index != top.cell_index():
            layout.delete_cell_rec(cell_index)
    layout.write(out)


main(out)  # noqa: F821 (given by klayout -rd out=...)
