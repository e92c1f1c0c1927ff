import sys

import pya

# run by make: klayout -n sg13g2 -zz -r flow/gds.py -rd design=... -rd lefs=... -rd cells=... -rd output=...
for name in ("design", "lefs", "cells", "layer_map", "output"):
    if name not in globals():
        sys.exit(f"gds.py needs -rd {name}=...")

LAYERS = {
    "Activ_filler": (1, 22), "GatPoly_filler": (5, 22), "EdgeSeal": (39, 0), "prBoundary": (189, 0),
    "TRANS": (26, 0), "NoMetFiller": (160, 0),
}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# the design from its DEF, every cell from the kit's GDS
layout = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_layout_files = cells.split(",")
config.macro_resolution_mode = 2
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout.read(design, options)
top = layout.top_cell()
if top.name != "quelea_chip":
    sys.exit(f"top cell is {top.name}, not quelea_chip")

die = top.bbox()
missing = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if missing:
    sys.exit(f"cells without layout: {', '.join(missing[:10])}")
print(f"design {top.name}: {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um, "
      f"{top.child_instances()} instances")


def layer(name):
    number, datatype = LAYERS[name]
    return layout.layer(number, datatype)


# the die outline for the density windows
top.shapes(layer("prBoundary")).insert(die)

# seal ring
# The kit's PCell draws the ring inside the given size plus its edge box on every side, so the
# ring is asked for the die less two edge boxes and sits at the die's origin.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("the kit's SG13_dev library is not loaded; run klayout with -n sg13g2")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("u"))
width = die.width() * layout.dbu - 2 * edge_box
height = die.height() * layout.dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
seal_box = layout.cell(seal).bbox().moved(die.left, die.bottom)
if not die.contains(seal_box.p1) or not die.contains(seal_box.p2):
    sys.exit(f"seal ring {seal_box} leaves the die {die}")

seal_ring = pya.Region(top.begin_shapes_rec(layer("EdgeSeal")))
inside = seal_ring.holes()
if inside.is_empty():
    sys.exit("the seal ring has no inner edge")
instances = pya.Region()
for inst in top.each_inst():
    if inst.cell_index != seal:
        instances.insert(inst.bbox())
if not (instances - inside).is_empty():
    sys.exit("instances reach into the seal ring")
print(f"seal ring {seal_box.width() * layout.dbu:.1f} x {seal_box.height() * layout.dbu:.1f} um, "
      f"edge box {edge_box} um")

# active and poly fill
# Fill goes only where no cell stands, so that the kit's keep-outs from wells, poly and contacts
# inside the cells hold by the cells' outlines grown by 1.1 um. A large tile holds 4.8 um of active
# and a 5.0 x 2.0 um poly strip, 1.1 um clear of each other and of the next tile, on a 5.9 x 9.0 um
# pitch. A small tile of half that size then fills what the large ones leave.
um = int(round(1 / layout.dbu))
free = inside.sized(-3 * um) - instances.sized(int(1.1 * um))
for size, active, poly_width, poly_height, step_x, step_y in ((
        "large", 4.8, 5.0, 2.0, 5.9, 9.0), ("small", 2.2, 2.4, 1.0, 3.3, 5.4)):
    tile = layout.create_cell(f"quelea_fill_activ_{size}")
    tile.shapes(layer("Activ_filler")).insert(pya.Box(0, 0, int(active * um), int(active * um)))
    tile.shapes(layer("GatPoly_filler")).insert(pya.Box(0, int((active + 1.1) * um), int(poly_width * um),
                                                        int((active + 1.1 + poly_height) * um)))
    left = pya.Region()
    free.fill(top, tile.cell_index(), pya.Box(0, 0, int(poly_width * um), int((active + 1.1 + poly_height) * um)),
              pya.Vector(int(step_x * um), 0), pya.Vector(0, int(step_y * um)), None, left,
              pya.Vector(int(1.1 * um), int(1.1 * um)))
    free = left
print("active and poly fill done")

# metal fill
# Squares of 3.5 um on a 5 um pitch fill the open areas, and 1 um squares 0.45 um apart fill what
# is left between the wires, 0.42 um clear of any metal. The kit's own filler spaces its small
# squares 1.5 to 2 um apart, which leaves some 800 um windows over the logic band under 25%.
# Every pass fills on a raster from the die's origin. Without it each polygon gets its own
# origin, which puts squares off the 5 nm grid and the squares of neighbouring polygons closer
# than 0.42 um (MxFil.b). On one raster Metal2 fell to 22% in the band, so the small squares
# get a second raster, offset by half a pitch, in what the first one leaves.
def recursive(name_or_pair):
    number, datatype = name_or_pair
    index = layout.find_layer(number, datatype)
    return pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()


blocked = recursive(LAYERS["TRANS"]).sized(1 * um) + recursive(LAYERS["NoMetFiller"])
for name, number in METALS.items():
    keep_out = blocked + recursive((number, 0)).sized(int(0.42 * um)) + recursive((number, 23)) + recursive((number, 24))
    region = inside - keep_out
    large = layout.create_cell(f"quelea_fill_{name}_large")
    large.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, int(3.5 * um), int(3.5 * um)))
    small = layout.create_cell(f"quelea_fill_{name}_small")
    small.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, 1 * um, 1 * um))
    left = pya.Region()
    region.fill(top, large.cell_index(), pya.Box(0, 0, int(3.5 * um), int(3.5 * um)), pya.Vector(5 * um, 0),
                pya.Vector(0, 5 * um), pya.Point(0, 0), left, pya.Vector(int(0.6 * um), int(0.6 * um)))
    pitch = int(1.45 * um)
    for origin in (pya.Point(0, 0), pya.Point(pitch // 2, pitch // 2)):
        rest = pya.Region()
        left.fill(top, small.cell_index(), pya.Box(0, 0, 1 * um, 1 * um), pya.Vector(pitch, 0),
                  pya.Vector(0, pitch), origin, rest, pya.Vector(int(0.45 * um), int(0.45 * um)))
        left = rest
    print(f"{name} fill done")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}")
