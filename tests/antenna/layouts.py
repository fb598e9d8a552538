# Small layouts for the GDS antenna check (scripts/antenna_gds.drc), written
# here at test time: python3 layouts.py OUT_DIR
#   bad.gds:  one transistor whose gate (0.15 x 0.5 um, 0.075 um2) is joined
#             by li1, met1 and a via to an 80 um met2 wire: met2 side area
#             2 x (80 + 0.14) x 0.35 = 56.098 um2, a ratio of 748 against 400
#   good.gds: the same with a 0.5 x 0.5 um diffusion (a diode) joined to the
#             wire through met1 at its far end, which raises the met2 limit to
#             2600 + 400 x 0.25 = 2700
#   late.gds: the same diode joined only through met3, which the met2 check
#             must not count (the met2 ratio of bad.gds stands)
#   supply.gds: bad.gds with the wire joined up to met5 under a VDD label:
#             a supply's component, which the check leaves out and counts
#   block.gds: bad.gds with the transistor and its stub up to met1 in a cell
#             BLOCK that TOP places: the same violation, with the gate's
#             0.075 um2 given as lying inside a block
import os
import sys

import klayout.db as db

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def layout(diode):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("TOP")
    # the transistor and its stub, in a block of its own for block.gds
    inner = top
    if diode == "block":
        inner = ly.create_cell("BLOCK")
        top.insert(db.CellInstArray(inner.cell_index(), db.Trans()))
    layer = {name: ly.layer(number, 20 if not name.startswith(("licon", "mcon", "via")) else 44)
             for name, number in (("diff", 65), ("poly", 66), ("licon", 66), ("li1", 67), ("mcon", 67),
                                  ("met1", 68), ("via", 68), ("met2", 69), ("via2", 69), ("met3", 70),
                                  ("via3", 70), ("met4", 71), ("via4", 71), ("met5", 72))}

    def box(name, x1, y1, x2, y2, cell=top):
        cell.shapes(layer[name]).insert(db.Box(x1, y1, x2, y2))

    box("diff", 0, 0, 1000, 500, inner)
    box("poly", 425, -200, 575, 1200, inner)
    box("licon", 425, 900, 575, 1050, inner)
    box("li1", 400, 850, 600, 1100, inner)
    box("mcon", 425, 900, 575, 1050, inner)
    box("met1", 400, 850, 700, 1100, inner)
    box("via", 450, 900, 600, 1050)
    box("met2", 400, 850, 80400, 990)
    x = 80000
    if diode in ("met1", "met3"):
        box("diff", x, 2000, x + 500, 2500)
        box("licon", x + 175, 2175, x + 325, 2325)
        box("li1", x + 100, 2100, x + 400, 2400)
        box("mcon", x + 175, 2175, x + 325, 2325)
        if diode == "met1":
            box("li1", x + 100, 800, x + 400, 2400)
            box("mcon", x + 175, 900, x + 325, 1050)
            box("met1", x + 100, 850, x + 400, 1100)
            box("via", x + 175, 870, x + 325, 1020)
        else:
            # diode's own met1 and met2 stub, joined to the wire by met3
            box("met1", x + 100, 2100, x + 400, 2400)
            box("via", x + 175, 2175, x + 325, 2325)
            box("met2", x + 100, 2100, x + 400, 2400)
            box("via2", x + 175, 2175, x + 325, 2325)
            box("met3", x + 100, 850, x + 400, 2400)
            box("via2", x + 175, 870, x + 325, 990)
    if diode == "supply":
        for name in ("via2", "via3", "via4"):
            box(name, x + 175, 870, x + 325, 970)
        for name in ("met3", "met4", "met5"):
            box(name, x - 500, 500, x + 1000, 1500)
        top.shapes(ly.layer(72, 5)).insert(db.Text("VDD", db.Trans(x, 1000)))
    return ly


layout(None).write(os.path.join(out_dir, "bad.gds"))
layout("met1").write(os.path.join(out_dir, "good.gds"))
layout("met3").write(os.path.join(out_dir, "late.gds"))
layout("supply").write(os.path.join(out_dir, "supply.gds"))
layout("block").write(os.path.join(out_dir, "block.gds"))
