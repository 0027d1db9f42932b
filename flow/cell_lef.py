#!/usr/bin/env python3
"""Run-time copy of the cell LEF with every mcon of the cells' GDS shown to the router."""

import argparse
import sys

import klayout.db as db

MCON = (67, 44)
MET1 = (68, 20)


def read_lef(path):
    """Per macro: its mcon rectangles and the met1 rectangles of its supply pins."""
    macros = {}
    name = layer = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"cuts": [], "rails": []}
        elif name is None:
            continue
        elif words[0] == "PIN":
            use = None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "OBS":
            use = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.DBox(*map(float, words[1:5]))
            if layer == "mcon":
                macros[name]["cuts"].append(box)
            elif layer == "met1" and use in ("POWER", "GROUND"):
                macros[name]["rails"].append(box)
        elif words[0] == "END" and words[1:] == [name]:
            name = None
    return macros


def hidden_cuts(gds_path, macros):
    """Cuts drawn in a cell's GDS that its LEF shows neither as pin nor as obstruction.

    Cuts under the supply rails are left out: the rails keep every signal
    via clear of them already.
    """
    layout = db.Layout()
    layout.read(gds_path)
    mcon = layout.find_layer(*MCON)
    hidden = {}
    for name, lef in macros.items():
        cell = layout.cell(name)
        if cell is None or mcon is None:
            continue
        shapes = cell.begin_shapes_rec(mcon)
        while not shapes.at_end():
            box = shapes.shape().dbox.transformed(shapes.dtrans())
            shown = any(box.inside(cut.enlarged(0.005, 0.005)) for cut in lef["cuts"])
            railed = any(box.inside(rail) for rail in lef["rails"])
            if not shown and not railed:
                hidden.setdefault(name, []).append(box)
            shapes.next()
    return hidden


def write_lef(source, target, hidden):
    """Copy the LEF, adding each hidden cut to its macro's obstructions."""
    name = None
    pending = []
    with open(target, "w") as out:
        for line in open(source):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                pending = hidden.get(name, [])
            if pending and words == ["END", name]:
                out.write("  OBS\n")
            if not pending or words not in (["OBS"], ["END", name]):
                out.write(line)
                continue
            if words == ["OBS"]:
                out.write(line)
            out.write("    LAYER mcon ;\n")
            for box in pending:
                out.write(f"      RECT {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;\n")
            if words == ["END", name]:
                out.write("  END\n")
                out.write(line)
            pending = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    if not macros:
        sys.exit(f"{args.lef}: no macros")
    hidden = hidden_cuts(args.gds, macros)
    write_lef(args.lef, args.output, hidden)
    for name in sorted(hidden):
        boxes = ", ".join(f"({box.left:.3f} {box.bottom:.3f})" for box in hidden[name])
        print(f"cell_lef: {name}: {len(hidden[name])} mcon added at {boxes}")
    print(f"cell_lef: {args.output}, {sum(map(len, hidden.values()))} mcon in {len(hidden)} cells added")


if __name__ == "__main__":
    main()
