"""Antenna areas of the block's signal pins, added to its abstract.

Run by `openroad -python`. write_abstract_lef gives the block's pins no
antenna values, so a chip's antenna check and repair would see no gate
behind an input pin and no diffusion behind an output pin. For each signal
pin this adds, from the database:
- ANTENNAPARTIALMETALAREA: the top area of the block's own wiring on the
  pin's net, by routing layer;
- ANTENNADIFFAREA: the diffusion area of the drivers and antenna diodes on
  the net, from the kit's cell views;
- ANTENNAGATEAREA, under ANTENNAMODEL OXIDE1: the gate area of the cell
  inputs on the net, from the kit's cell views; an input that no gate
  reads, such as a reserved bit, has none.
VIEWS_DB is the database, VIEWS_ABSTRACT the abstract that write_lef.tcl
wrote and VIEWS_OUT the abstract with the antenna values.
"""
import os
import re
import sys
from pathlib import Path

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


def fail(text):
    print(f"antenna_lef: FAIL, {text}", flush=True)
    sys.exit(1)


def add(table, area, layer):
    table[layer] = table.get(layer, 0.0) + area


def wire_areas(net, unit):
    """Top area of the net's routed wires on each layer, vias left out."""
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                add(areas, shape.getDX() * shape.getDY() / unit / unit, shape.getTechLayer().getName())
    return areas


def pin_areas(bterm, unit):
    """Metal, diffusion and gate areas on one pin's net, by layer."""
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    diff = {}
    gate = {}
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, layer in mterm.getDiffArea():
            add(diff, area, layer.getName())
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            for area, layer in model.getGateArea():
                add(gate, area, layer.getName())
    return wire_areas(net, unit), diff, gate


def statements(metal, diff, gate):
    """LEF lines of one pin, in the kit's order and indentation."""
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(metal.items())]
    lines += [f"    ANTENNADIFFAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(diff.items())]
    if gate:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines += [f"      ANTENNAGATEAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(gate.items())]
    return lines


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["VIEWS_DB"])
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    found = {}
    unread = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        metal, diff, gate = pin_areas(bterm, unit)
        way = bterm.getIoType()
        if way == "INPUT" and not gate:
            # an input that the logic does not read, such as a reserved bit
            unread.append(bterm.getName())
        if way == "OUTPUT" and not diff:
            fail(f"output pin {bterm.getName()} has no driver diffusion")
        found[bterm.getName()] = statements(metal, diff, gate)

    # Put each pin's lines after its USE line, as the kit's cell views do
    text = Path(os.environ["VIEWS_ABSTRACT"]).read_text()
    out = []
    pin = None
    done = set()
    for line in text.splitlines():
        out.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin in found:
            out += found[pin]
            done.add(pin)
            pin = None
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
    if missing := sorted(set(found) - done):
        fail(f"{len(missing)} signal pins not found with a USE line in the abstract, such as {missing[0]}")
    if re.search(r"^\s*ANTENNA", text, re.M):
        fail("the abstract already holds antenna statements")
    Path(os.environ["VIEWS_OUT"]).write_text("\n".join(out) + "\n")
    inputs = sum(1 for lines in found.values() if any("GATEAREA" in line for line in lines))
    print(f"antenna_lef: antenna areas of {len(found)} signal pins ({inputs} with gate area) "
          f"written to {os.environ['VIEWS_OUT']}", flush=True)
    print(f"antenna_lef: {len(unread)} input pins reach no gate: {' '.join(unread)}", flush=True)


main()
