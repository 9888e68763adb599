#!/usr/bin/env python3
"""Small layouts for the stricter antenna check.

Writes one GDS with a single gate whose Metal2 wire gives a cumulative
antenna ratio of about 300 (limit 200), either without a diode (--bad) or
with an n+ diode of 1 um2 joined on Metal1 (--good), which the check must
fail and pass. The layers are the kit's drawing layers that its antenna
deck reads: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0,
Via1 19/0. Generated for the check's own test, not for fabrication.

Usage: antenna_gds.py (--bad | --good) OUT.gds
"""
import argparse

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
          "metal2": (10, 0), "via1": (19, 0)}


def box(cell, layout, layer, x1, y1, x2, y2):
    """Draw one rectangle, in um."""
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--bad", action="store_true")
    kind.add_argument("--good", action="store_true")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")
    # one transistor: 0.2 um2 of gate where GatPoly crosses Activ
    box(top, layout, "activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "gatpoly", 0.9, -0.4, 1.1, 1.9)
    # the gate's contact, Metal1 pad and via up to the long Metal2 wire
    box(top, layout, "gatpoly", 0.7, 1.5, 1.3, 2.1)
    box(top, layout, "cont", 0.92, 1.72, 1.08, 1.88)
    box(top, layout, "metal1", 0.7, 1.5, 1.3, 2.1)
    box(top, layout, "via1", 0.9, 1.7, 1.09, 1.89)
    # 200 um x 0.3 um of Metal2: 60 um2 over 0.2 um2 of gate
    box(top, layout, "metal2", 0.7, 1.5, 200.7, 1.8)
    if args.good:
        # 1 um2 of n+ diffusion joined to the gate's Metal1 pad
        box(top, layout, "activ", 3.0, 1.0, 4.0, 2.0)
        box(top, layout, "cont", 3.42, 1.42, 3.58, 1.58)
        box(top, layout, "metal1", 1.3, 1.3, 3.8, 1.7)
    layout.write(args.out)


if __name__ == "__main__":
    main()
