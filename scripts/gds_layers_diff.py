import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

# metals and vias that a metal-only change may touch
ROUTING = re.compile(r"(M[1-9]|V[1-9])")


def layer_names(folder):
    names = {}

    # LEF/DEF map of the technology file, then the display names, which are more complete
    technology = tree.parse(os.path.join(folder, "asap7.lyt"))
    for block in technology.getroot().iter("lefdef"):
        for entry in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.findtext("layer-map", "")):
            names[(int(entry[1]), int(entry[2]))] = entry[0]

    properties = tree.parse(os.path.join(folder, "asap7.lyp"))
    for node in properties.getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source", ""))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name", "")).strip()
        label = re.sub(r"\s+drawing$", "", label, flags=re.I)
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.split())
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name}")
        return layout, top

    # largest of several top cells
    tops = list(layout.each_top_cell())
    if not tops:
        raise RuntimeError("no top cell")
    index = max(tops, key=lambda cell: (layout.cell(cell).bbox().area(), layout.cell(cell).name))
    return layout, layout.cell(index)


def text_set(top, index):
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser(description="layer by layer XOR of two streams of one design")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell, by default the largest top cell of each file")
    parser.add_argument("--allow", metavar="LAYERS",
                        help="comma-separated layers that may change, by name (M3, M3 pin) or number "
                             "(30/0), instead of every metal and via from M1 up")
    parser.add_argument("--klayout", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms", "asap7", "KLayout"),
                        help="folder of the kit's asap7.lyt and asap7.lyp")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(args.klayout)
    except (OSError, tree.ParseError) as error:
        print(f"FAIL gds layers: no layer map in {args.klayout}: {error}")
        return 1

    layouts = []
    for path in (args.before, args.after):
        try:
            layouts.append(read_layout(path, args.top))
        except (RuntimeError, OSError) as error:
            print(f"FAIL gds layers: cannot read {path}: {error}")
            return 1
    (before, before_top), (after, after_top) = layouts
    print(f"before: {args.before}, top cell {before_top.name}")
    print(f"after:  {args.after}, top cell {after_top.name}")

    failures = []
    if before_top.name != after_top.name:
        failures.append(f"top cells differ: {before_top.name} and {after_top.name}")

    # both inputs on one grid
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"FAIL gds layers: database units differ: {before.dbu} and {after.dbu} um")
        return 1

    # layers with shapes below each top cell
    def present(layout, top):
        layers = {}
        for index in layout.layer_indexes():
            if not top.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                layers[(info.layer, info.datatype)] = index
        return layers

    before_layers = present(before, before_top)
    after_layers = present(after, after_top)
    numbers = sorted(set(before_layers) | set(after_layers))

    def name(number):
        return names.get(number, f"{number[0]}/{number[1]}")

    allow_list = {entry.strip() for entry in (args.allow or "").split(",")}

    def allowed(number):
        label = name(number)
        base = re.split(r"[ .]", label)[0]
        if args.allow:
            return bool({label, base, f"{number[0]}/{number[1]}"} & allow_list)
        return bool(ROUTING.fullmatch(base))

    # Hierarchical XOR, which still compares the flattened geometry: a cell that moved or was
    # swapped differs in the top cell even where both cells are alike.
    store = db.DeepShapeStore()
    store.threads = args.threads

    print(f"{'layer':18} {'gds':>7} {'shapes':>8} {'area um2':>12} {'texts':>6}  result")
    changed = []
    held = []
    one_file = []
    for number in numbers:
        label = name(number)
        if number not in before_layers or number not in after_layers:
            side = "before" if number in before_layers else "after"
            one_file.append(f"{label} ({side})")
            print(f"{label:18} {number[0]:>3}/{number[1]:<3} {'':8} {'':12} {'':6}  {side} only")
            continue

        region = (db.Region(before_top.begin_shapes_rec(before_layers[number]), store)
                  ^ db.Region(after_top.begin_shapes_rec(after_layers[number]), store)).merged()
        shapes = region.count()
        area = region.area() * before.dbu ** 2
        texts_before = text_set(before_top, before_layers[number])
        texts_after = text_set(after_top, after_layers[number])
        texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())

        if shapes == 0 and texts == 0:
            result = "unchanged"
        elif allowed(number):
            result = "changed"
            changed.append(label)
        else:
            result = "changed, not allowed"
            held.append(label)
        print(f"{label:18} {number[0]:>3}/{number[1]:<3} {shapes:8d} {area:12.4f} {texts:6d}  {result}")

    seconds = round(time.time() - start)
    if one_file:
        failures.append(f"in one file only: {', '.join(one_file)}")
    if held:
        scope = "outside the allowed layers" if args.allow else "below M1"
        failures.append(f"changed {scope}: {', '.join(held)}")
    for failure in failures:
        print(f"FAIL gds layers: {failure}, {seconds} s")
    if failures:
        return 1
    print(f"PASS gds layers: {', '.join(changed) if changed else 'no layer'} changed, {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
