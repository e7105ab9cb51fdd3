import fnmatch

import klayout.db as db

# LAYERS
PASSIV = (9, 0)
TRANS = (26, 0)
EDGESEAL = (39, 0)
DFPAD = (41, 0)
NO_METAL_FILL = (160, 0)
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
FILLER = 22
NOFILL = 23
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]

# ACTIV AND GATPOLY PATTERN
# One 5 um unit holds an Activ square with a GatPoly bar across it and a narrower bar in
# the gap below it: 46% Activ and 54% GatPoly of the free area. GatPoly is the scarce
# layer, since the cells give less than half of the 15% that GFil.g asks for.
FEOL_SHAPES = [
    ((1, FILLER), (0.8, 0.8, 4.2, 4.2)),
    ((5, FILLER), (0.4, 1.4, 4.6, 3.6)),
    ((5, FILLER), (0.4, -0.5, 4.6, 0.5)),
]
FEOL_FOOTPRINT = (0.0, -0.8, 5.0, 4.2)
FEOL_PITCH = 5.0
FEOL_KEEPOUT = 1.5  # AFil.i, the largest of the Activ and GatPoly filler spacings

# METAL PATTERNS
# Squares sit in the middle of a pitch box that must fit the free area. The square's
# size is chosen per layer after counting the boxes, so that the layer lands nearest the
# target density: the pad ring is dense on Metal3 to TopMetal1 and sparse on Metal2.
#             keep-out  pitch  square sizes       target
METAL_FILL = {
    "Metal1": (0.6, 4.5, (1.8, 2.4, 3.0, 3.6), 0.475),
    "Metal2": (0.6, 4.5, (1.8, 2.4, 3.0, 3.6), 0.475),
    "Metal3": (0.6, 4.5, (1.8, 2.4, 3.0, 3.6), 0.475),
    "Metal4": (0.6, 4.5, (1.8, 2.4, 3.0, 3.6), 0.475),
    "Metal5": (0.6, 4.5, (1.8, 2.4, 3.0, 3.6), 0.475),
    "TopMetal1": (2.0, 10.0, (5.0, 6.0, 7.0), 0.475),
    "TopMetal2": (2.0, 10.0, (5.0, 6.0, 7.0), 0.475),
}
PAD_KEEPOUT = 12.0  # Pad.d1R, pad opening to Activ
SEAL_KEEPOUT = 5.0  # Seal.b
TILE = 200.0  # a multiple of every pitch, so no fill unit straddles a tile line

# FINE METAL FILL
# Between the core's routes few 4.5 um boxes are free, and Metal2 to Metal5 stayed under
# the 25% that MFil.h asks of every 800 um window over the core (run 08). What the coarse
# squares leave free is filled as it is, cut into pieces of at most 4.4 um by 0.6 um gaps,
# with every part narrower than 1.0 um dropped. Run 09's GDS showed that the opening alone
# leaves slivers, near misses between pieces and slanted pieces at the corners (MnFil.a1,
# MnFil.b and off-grid markers), so pieces that break those rules go too.
FINE_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
FINE_PIECE = 4.4
FINE_GAP = 0.6
FINE_WIDTH = 1.0
FINE_SPACE = 0.5
FINE_TILE = 200.0
FINE_BELOW = 0.35  # tiles denser than this with the squares get no pieces, against Mn.k


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = (tile, obj)


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def layer_index(layout, spec):
    return layout.layer(db.LayerInfo(*spec))


def um_box(layout, box):
    return db.DBox(*box).to_itype(layout.dbu)


def fill_area(layout, top, die):
    seal = db.Region(top.begin_shapes_rec(layer_index(layout, EDGESEAL))).merged()
    inner = seal.holes() if not seal.is_empty() else db.Region(die)
    return inner.sized(-round(SEAL_KEEPOUT / layout.dbu))


def instance_boxes(layout, top, layers, names=None):
    """Boxes of the top cell's instances whose cell draws on any of the layers."""
    indexes = [layout.find_layer(*spec) for spec in layers]
    indexes = [index for index in indexes if index is not None]
    drawn = {}
    boxes = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if names is not None and not any(fnmatch.fnmatchcase(cell.name, name) for name in names):
            continue
        if cell.cell_index() not in drawn:
            drawn[cell.cell_index()] = any(not cell.bbox(index).empty() for index in indexes)
        if drawn[cell.cell_index()]:
            boxes.insert(instance.bbox())
    return boxes.merged()


def metal_regions(layout, top, die, area, blocks, threads):
    """Drawn area and free area of each metal, computed in tiles."""
    dbu = layout.dbu
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(10.0, 10.0)
    processor.frame = die.to_dtype(dbu)
    keep = []

    def add_input(name, spec):
        index = layout.find_layer(*spec)
        if index is None:
            keep.append(db.Region())
            processor.input(name, keep[-1])
        else:
            keep.append(db.RecursiveShapeIterator(layout, top, index))
            processor.input(name, keep[-1])

    add_input("trans", TRANS)
    add_input("nometal", NO_METAL_FILL)
    drawn = {}
    free = {}
    for name, (keepout, _, _, _) in METAL_FILL.items():
        number = METALS[name]
        add_input(f"{name}_drawing", (number, DRAWING))
        add_input(f"{name}_pin", (number, PIN))
        add_input(f"{name}_nofill", (number, NOFILL))
        drawn[name] = AreaSum()
        free[name] = db.Region()
        keep.append(area - blocks[name])
        processor.var(f"{name}_area", keep[-1])
        processor.output(f"{name}_drawn", drawn[name])
        processor.output(f"{name}_free", free[name])
        metal = f"({name}_drawing + {name}_pin)"
        processor.queue(f"_output({name}_drawn, {metal}.area(_tile.bbox))")
        processor.queue(
            f"_output({name}_free, (_tile & {name}_area) - {metal}.sized({round(keepout / dbu)})"
            f" - {name}_nofill - trans.sized({round(1.0 / dbu)}) - nometal)"
        )
    processor.execute("Metal fill areas")
    return {name: drawn[name].total * dbu * dbu for name in drawn}, free


def place(layout, work, region, footprint, pitch, name):
    """Fill the region with an empty unit cell and return the cell and the unit count."""
    dbu = layout.dbu
    cell = layout.create_cell(name)
    region.fill(
        work,
        cell.cell_index(),
        um_box(layout, footprint),
        db.DVector(pitch, 0).to_itype(dbu),
        db.DVector(0, pitch).to_itype(dbu),
        db.Point(0, 0),
    )
    units = sum(instance.size() for instance in work.each_inst() if instance.cell_index == cell.cell_index())
    return cell, units


def sparse_tiles(layout, top, work, number, die, threads):
    """Tiles where the drawn metal and the coarse squares cover less than FINE_BELOW."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(FINE_TILE, FINE_TILE)
    processor.tile_origin(0.0, 0.0)
    processor.frame = die.to_dtype(layout.dbu)
    keep = []
    for name, (cell, spec) in {"drawing": (top, (number, DRAWING)), "pin": (top, (number, PIN)),
                               "squares": (work, (number, FILLER))}.items():
        index = layout.find_layer(*spec)
        keep.append(db.RecursiveShapeIterator(layout, cell, index) if index is not None else db.Region())
        processor.input(name, keep[-1])
    areas = TileAreas()
    processor.output("areas", areas)
    processor.queue("_output(areas, (drawing + pin + squares).area(_tile.bbox))")
    processor.execute("Tile densities")
    sparse = db.Region()
    for tile, area in areas.tiles.values():
        box = tile.to_itype(layout.dbu) if isinstance(tile, db.DBox) else tile
        if area < FINE_BELOW * box.area():
            sparse.insert(box)
    return sparse.merged()


def fine_pieces(layout, free, squares, die):
    """Free area left by the squares, cut into pieces and opened to the minimum width."""
    dbu = layout.dbu
    half_width = round(FINE_WIDTH / 2 / dbu)
    space = round(FINE_GAP / dbu)
    room = (free - squares.sized(space)).merged()
    gaps = db.Region()
    step = FINE_PIECE + FINE_GAP
    x = die.left * dbu
    while x < die.right * dbu:
        gaps.insert(um_box(layout, (x + FINE_PIECE, die.bottom * dbu, x + step, die.top * dbu)))
        x += step
    y = die.bottom * dbu
    while y < die.top * dbu:
        gaps.insert(um_box(layout, (die.left * dbu, y + FINE_PIECE, die.right * dbu, y + step)))
        y += step
    pieces = ((room - gaps).sized(-half_width).sized(half_width) & room).merged()

    # Slanted pieces near the die's corners, and pieces that still break the filler width
    # or spacing after the opening, are dropped whole.
    pieces = pieces.not_interacting(pieces.non_rectilinear())
    faults = pieces.width_check(round(FINE_WIDTH / dbu)).polygons()
    faults += pieces.space_check(round(FINE_SPACE / dbu)).polygons()
    return pieces.not_interacting(faults)


def fill(layout, top, die, threads=4, block_cells=("RM_IHPSG13_*",)):
    dbu = layout.dbu
    die_area = die.area() * dbu * dbu
    area = fill_area(layout, top, die)
    report = []

    # KEEP-OUTS
    pads = db.Region()
    for spec in (PASSIV, DFPAD):
        index = layout.find_layer(*spec)
        if index is not None:
            pads += db.Region(top.begin_shapes_rec(index))
    area -= pads.merged().sized(round(PAD_KEEPOUT / dbu))
    cells = instance_boxes(layout, top, DEVICE_LAYERS).sized(round(FEOL_KEEPOUT / dbu))
    blocks = {}
    for name, number in METALS.items():
        blocks[name] = instance_boxes(layout, top, [(number, DRAWING)], block_cells)

    work = layout.create_cell("fill_work")

    # ACTIV AND GATPOLY
    unit, units = place(layout, work, area - cells, FEOL_FOOTPRINT, FEOL_PITCH, "fill_feol")
    for spec, box in FEOL_SHAPES:
        unit.shapes(layer_index(layout, spec)).insert(um_box(layout, box))
    report.append(f"Activ and GatPoly: {units} units of {FEOL_PITCH} um")

    # METALS
    drawn, free = metal_regions(layout, top, die, area, blocks, threads)
    for name, (_, pitch, sizes, target) in METAL_FILL.items():
        unit, units = place(layout, work, free[name], (0.0, 0.0, pitch, pitch), pitch, f"fill_{name}")
        density = {size: (drawn[name] + units * size * size) / die_area for size in sizes}
        size = min(sizes, key=lambda size: abs(density[size] - target))
        offset = (pitch - size) / 2
        filler = layer_index(layout, (METALS[name], FILLER))
        unit.shapes(filler).insert(um_box(layout, (offset, offset, offset + size, offset + size)))
        report.append(
            f"{name}: drawn {100 * drawn[name] / die_area:.1f}%, {units} squares of {size} um,"
            f" expected {100 * density[size]:.1f}%"
        )
        if name in FINE_LAYERS:
            sparse = sparse_tiles(layout, top, work, METALS[name], die, threads)
            pieces = fine_pieces(layout, free[name] & sparse, db.Region(work.begin_shapes_rec(filler)), die)
            work.shapes(filler).insert(pieces)
            report.append(
                f"{name}: {pieces.count()} pieces between the squares, adding"
                f" {100 * pieces.area() * layout.dbu * layout.dbu / die_area:.1f}%"
            )

    # FLATTEN INTO THE TOP CELL
    for index in layout.layer_indexes():
        shapes = db.Region(work.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(index).insert(shapes)
    work.prune_cell()
    return report
