import sys
import time

import pya

# Run by KLayout with -rd input_file, output_file and top.
# Metal1 to Metal5 are filled here alone, since the kit's fill script keeps only the rule's
# 0.42 um from wires. Fill is not extracted for sign-off, so each piece keeps 1.0 um from every
# drawn shape of its layer: that leaves the first routing track beside a wire empty on every
# layer (pitches 0.42 and 0.48 um), and a floating piece at that distance couples to the wire at
# well under half of what a neighbouring route at minimum space does. Only a tile that would
# stay under TILE_FLOOR takes 0.7 um, and then the rule's 0.42 um, as timing-aware fill does
# where the density rule leaves no choice; the log counts such tiles. Each 400 um tile of the
# MFil.h windows' grid that is under TARGET is filled in the free space, cut into pieces of at
# most 5 um. Where that would give the tile far more than GOAL, only every n-th diagonal of the
# cut grid is kept, to hold down the global densities (Mn.k) and the added coupling.

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)
EDGE_SEAL = (39, 0)

WINDOW_STEP = 400.0     # um, half the MFil.h window, from the die's origin
TARGET = 0.40           # tile density under which the tile is filled
GOAL = 0.45             # tile density that the thinned fill aims for
WIRE_SPACES = (1.0, 0.7, 0.42)  # um, from drawn metal of the same layer, in the order tried
TILE_FLOOR = 0.26       # tile density below which the next keep-out is tried, over MFil.h
SPACE = 0.42            # um, between pieces, MFil.c
WIDTH = 1.0             # um, MFil.a1
LENGTH = 5.0            # um, MFil.a2
TRANS_SPACE = 1.0       # um, MFil.d
GRID = 0.005            # um, drawing grid

layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"metal_fill: no cell {top}")
    sys.exit(1)
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def shapes_in(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top_cell.begin_shapes_rec_overlapping(index, box))
    return region & pya.Region(box)


# SEAL RING
seal = shapes_in(*EDGE_SEAL, top_cell.bbox())
inside = seal.merged().holes()
if inside.is_empty():
    print("metal_fill: the seal ring encloses nothing")
    sys.exit(1)

# CUT GRID
# Lines of one space width at a pitch of 5.42 um split the fill into pieces of at most 5 um,
# and the grid is fixed to the die so that pieces in neighbouring tiles line up.
space = to_dbu(SPACE)
width = to_dbu(WIDTH)
grid = to_dbu(GRID)
cut_pitch = to_dbu(LENGTH + SPACE)
step = to_dbu(WINDOW_STEP)
die = top_cell.bbox()


def cut_lines(box):
    lines = pya.Region()
    first_x = (box.left // cut_pitch) * cut_pitch
    for x in range(first_x, box.right + cut_pitch, cut_pitch):
        lines.insert(pya.Box(x - space, box.bottom, x, box.top))
    first_y = (box.bottom // cut_pitch) * cut_pitch
    for y in range(first_y, box.top + cut_pitch, cut_pitch):
        lines.insert(pya.Box(box.left, y - space, box.right, y))
    return lines


# TILES
filled = {}
errors = 0
for name, layer in METALS.items():
    start = time.time()
    fill = pya.Region()
    tiles = 0
    narrow = 0
    faults = 0
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            box = pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            metal = shapes_in(layer, 0, box) + shapes_in(layer, FILLER, box)
            density = metal.merged().area() / box.area()
            if density >= TARGET:
                continue
            tiles += 1

            # Free space for the fill's body, with the tile's edge pulled in by half a space.
            # A tile that stays under TILE_FLOOR with the full keep-out is filled again with
            # the next smaller one, so that every MFil.h window holds its density.
            margin = box.enlarged(to_dbu(2.0), to_dbu(2.0))
            drawn = shapes_in(layer, 0, margin) + shapes_in(layer, PIN, margin)
            others = shapes_in(layer, FILLER, margin).sized(space)
            others += shapes_in(layer, NOFILL, margin) + shapes_in(layer, SLIT, margin)
            others += shapes_in(*NO_METAL_FILLER, margin)
            others += shapes_in(*TRANS, margin).sized(to_dbu(TRANS_SPACE))
            for keep_out in WIRE_SPACES:
                # One grid step more, since a 45-degree edge moved out by the full distance
                # rounds inwards.
                blocked = drawn.merged().sized(to_dbu(keep_out) + grid) + others
                free = (pya.Region(box.enlarged(-space // 2, -space // 2)) & inside) - blocked - cut_lines(box)

                # Keep only what a 1 um square can reach, so that every piece meets MFil.a1.
                pieces = free.sized(-width // 2).sized(width // 2) & free
                available = pieces.area() / box.area()
                thinning = max(1, int(available / (GOAL - density)))
                if thinning > 1:
                    kept = pya.Region()
                    for piece in pieces.each():
                        center = piece.bbox().center()
                        if (center.x // cut_pitch + center.y // cut_pitch) % thinning == 0:
                            kept.insert(piece)
                    pieces = kept
                if density + pieces.area() / box.area() >= TILE_FLOOR:
                    break
            if keep_out < WIRE_SPACES[0]:
                narrow += 1
            faults += drawn.separation_check(pieces, to_dbu(keep_out)).count()
            fill += pieces
            print(f"metal_fill: {name} tile ({x * dbu:.0f}, {y * dbu:.0f}) at {density * 100:.1f}%, "
                  f"{pieces.area() / box.area() * 100:.1f}% added at {keep_out:.2f} um from wires, "
                  f"one cell in {thinning}")

    # Beside a 45-degree wire a piece gets slanted edges off the drawing grid, and where two
    # opened squares meet at a corner it can break the width or the space rule. Such pieces
    # are dropped, so the fill never relies on the deck to catch them.
    dropped = fill.non_rectilinear().count()
    fill = fill.rectilinear()
    for _ in range(3):
        markers = fill.width_check(width).polygons() + fill.space_check(space).polygons()
        if markers.is_empty():
            break
        bad = fill.interacting(markers)
        dropped += bad.count()
        fill -= bad

    # CHECKS
    faults += fill.width_check(width).count() + fill.space_check(space).count()
    faults += fill.with_bbox_max(to_dbu(LENGTH) + 1, None).count()
    faults += fill.grid_check(grid, grid).count()
    if faults:
        print(f"metal_fill: {name} fill breaks {faults} rules")
        errors += 1
    print(f"metal_fill: {name} {tiles} tiles, {narrow} of them under the full keep-out, "
          f"{fill.count()} pieces ({dropped} dropped), "
          f"{fill.area() * dbu * dbu:.0f} um2 in {time.time() - start:.0f} s")
    filled[name] = fill

if errors:
    sys.exit(1)
for name, fill in filled.items():
    top_cell.shapes(layout.layer(METALS[name], FILLER)).insert(fill)
layout.write(output_file)
