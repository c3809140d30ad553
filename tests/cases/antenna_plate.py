"""Writes two small layouts for the strict antenna check's own test (scripts/antenna/strict.sh), run as
'klayout -b -r antenna_plate.py -rd out=FOLDER': plate_bare.gds, one transistor gate of 0.2 um2 joined on Metal1 to a
100 um2 plate (a Metal1 ratio of about 500 against the kit's 200) with no diode, which the check must fail, and
plate_diode.gds, the same with an n+ diffusion of 1 um2 joined to the plate on Metal1, which it must pass."""
import os
import pya

OUT = globals().get("out") or os.environ.get("OUT", ".")
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def write(name, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    # Transistor: active 2 x 1 um, gate stripe 0.2 um wide across it, poly pad above with a contact
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "GatPoly", 0.9, -0.3, 1.1, 1.5)
    box(top, layout, "GatPoly", 0.7, 1.5, 1.3, 2.1)
    box(top, layout, "Cont", 0.92, 1.72, 1.08, 1.88)
    box(top, layout, "Metal1", 0.8, 1.6, 1.2, 2.0)
    # Plate: 10 x 10 um of Metal1 joined to the contact's Metal1
    box(top, layout, "Metal1", 1.0, 1.7, 3.0, 1.9)
    box(top, layout, "Metal1", 3.0, -4.0, 13.0, 6.0)
    if diode:
        # n+ diffusion beside the plate, with a contact to it
        box(top, layout, "Activ", 14.0, 0.0, 15.0, 1.0)
        box(top, layout, "Cont", 14.42, 0.42, 14.58, 0.58)
        box(top, layout, "Metal1", 14.3, 0.3, 14.7, 0.7)
        box(top, layout, "Metal1", 13.0, 0.3, 14.3, 0.7)
    layout.write(os.path.join(OUT, name + ".gds"))


write("plate_bare", False)
write("plate_diode", True)
