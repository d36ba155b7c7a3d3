import argparse
import os
import re
import sys

import klayout.db as db

# one placement site of the kit's 7.5-track cells
SITE = 0.054


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        return layout, layout.cell(top_name)
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    return layout, max(tops, key=lambda cell: (cell.bbox().area(), cell.name))


# the logic cell placed nearest the middle of the block
def middle_instance(layout, top):
    middle = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell.name
        if "_ASAP7_75t_" not in cell or re.match(r"(TAP|FILL|DECAP)", cell):
            continue
        offset = instance.bbox().center() - middle
        candidates.append((abs(offset.x) + abs(offset.y), cell, instance))
    if not candidates:
        sys.exit("no standard cell instance in the top cell")
    return min(candidates, key=lambda entry: entry[:2])[2]


def main():
    parser = argparse.ArgumentParser(description="altered copies of a stream for gds_layers_diff.py")
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--top")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    # metal-only change: one M3 wire and one V2 cut in the middle of the block
    layout, top = load(args.gds, args.top)
    x, y = top.dbbox().center().x, top.dbbox().center().y
    top.shapes(layout.layer(30, 0)).insert(db.DBox(x, y, x + 0.072, y + 1.0))
    top.shapes(layout.layer(25, 0)).insert(db.DBox(x, y + 0.5, x + 0.072, y + 0.572))
    path = os.path.join(args.folder, "metal_eco.gds")
    layout.write(path)
    print(f"{path}: M3 wire and V2 cut added at ({x:.3f}, {y:.3f}) um")

    # one cell one site east
    layout, top = load(args.gds, args.top)
    instance = middle_instance(layout, top)
    at = instance.dcplx_trans.disp
    instance.transform(db.DTrans(SITE, 0))
    path = os.path.join(args.folder, "cell_moved.gds")
    layout.write(path)
    print(f"{path}: {instance.cell.name} at ({at.x:.3f}, {at.y:.3f}) um moved {SITE} um east")

    # The same cell swapped for its other threshold voltage, or else for another cell of its width.
    layout, top = load(args.gds, args.top)
    instance = middle_instance(layout, top)
    cell = instance.cell.name
    other = re.sub(r"_L$", "_SL", cell) if cell.endswith("_L") else re.sub(r"_SL$", "_L", cell)
    swap = layout.cell(other)
    if swap is None:
        width = instance.cell.bbox().width()
        swap = next((candidate for candidate in layout.each_cell()
                     if "_ASAP7_75t_" in candidate.name and candidate.name != cell
                     and candidate.bbox().width() == width), None)
    if swap is None:
        sys.exit(f"no cell to swap {cell} for")
    instance.cell_index = swap.cell_index()
    path = os.path.join(args.folder, "cell_swapped.gds")
    layout.write(path)
    print(f"{path}: {cell} swapped for {swap.name}")

    # the first half of the stream, which no reader accepts
    path = os.path.join(args.folder, "truncated.gds")
    with open(args.gds, "rb") as source, open(path, "wb") as target:
        target.write(source.read(os.path.getsize(args.gds) // 2))
    print(f"{path}: first half of {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
