# Implant notches between abutting cells.
#
# Two cells that abut in a row merge their npc (nitride poly cut) shapes. Where one cell's shape reaches
# its edge over a longer span than its neighbour's, the merged shape gets a notch, and a notch narrower
# than the npc spacing rule (0.27 um) breaks it. The o21ai_0 left of an and2_0 gives one 0.16 um wide
# (top-level drc, runs top-route-6 and top-route-7). The placement flow pads the right-hand cell of each
# pair that this script finds, so that the legalizer leaves a site between them.
#
# Input: a placement file with one line per standard cell, "name master x y orient width height" in
# database units, and a first line "dbu N". Output: one line per marker, "left right x y" with x and y
# of the marker's centre in microns, where left and right are the two cells whose shapes form it (the
# same name twice where only one cell is found).
#
# Usage: python3 implant_notches.py PLACEMENT CELL_GDS OUTPUT
import sys

import klayout.db as db

NPC = (95, 20)
SPACING_UM = 0.27


def read_placement(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "dbu":
            raise SystemExit(f"{path}: first line must be 'dbu N'")
        dbu_per_um = int(header[1])
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: expected 7 fields, got {len(fields)}")
            name, master, x, y, orient, width, height = fields
            cells.append((name, master, int(x), int(y), orient, int(width), int(height)))
    return dbu_per_um, cells


# Placement of a cell whose boundary is (0, 0, width, height) so that it covers (x, y, x + width,
# y + height) in the given DEF orientation
def transform(x, y, orient, width, height):
    if orient in ("R0", "N"):
        return db.Trans(db.Trans.R0, x, y)
    if orient in ("MX", "FS"):
        return db.Trans(db.Trans.M0, x, y + height)
    if orient in ("MY", "FN"):
        return db.Trans(db.Trans.M90, x + width, y)
    if orient in ("R180", "S"):
        return db.Trans(db.Trans.R180, x + width, y + height)
    raise SystemExit(f"orientation {orient} is not one of a row's")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: implant_notches.py PLACEMENT CELL_GDS OUTPUT")
    placement, cell_gds, output = sys.argv[1:]
    dbu_per_um, cells = read_placement(placement)

    library = db.Layout()
    library.read(cell_gds)
    npc_layer = library.find_layer(*NPC)
    if npc_layer is None:
        raise SystemExit(f"{cell_gds} has no npc layer {NPC}")
    # The kit's GDS is in nm; the placement may use another unit.
    scale = library.dbu * dbu_per_um
    shapes = {}
    for master in {cell[1] for cell in cells}:
        cell = library.cell(master)
        if cell is None:
            raise SystemExit(f"{master} is not in {cell_gds}")
        shapes[master] = db.Region(cell.begin_shapes_rec(npc_layer)).merged().transformed(db.ICplxTrans(scale))

    region = db.Region()
    rows = {}
    for name, master, x, y, orient, width, height in cells:
        if shapes[master].is_empty():
            continue
        region.insert(shapes[master].transformed(transform(x, y, orient, width, height)))
        rows.setdefault(y, []).append((x, x + width, y + height, name))
    region.merge()

    spacing = round(SPACING_UM * dbu_per_um)
    markers = region.space_check(spacing)
    lines = []
    for pair in markers.each():
        box = pair.bbox().enlarged(1, 1)
        touching = []
        for y, row in rows.items():
            for left, right, top, name in row:
                if left <= box.right and right >= box.left and y <= box.top and top >= box.bottom:
                    touching.append((left, name))
        touching.sort()
        if not touching:
            raise SystemExit(f"marker at {box} lies on no cell")
        centre = box.center()
        lines.append(f"{touching[0][1]} {touching[-1][1]} {centre.x / dbu_per_um:.3f} {centre.y / dbu_per_um:.3f}")
    with open(output, "w") as handle:
        handle.write("".join(line + "\n" for line in sorted(set(lines))))
    print(f"implant notches: {len(set(lines))} markers among {len(cells)} cells")


if __name__ == "__main__":
    main()
