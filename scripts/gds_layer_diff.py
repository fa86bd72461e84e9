#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS files of one block

import sys

import klayout.db as kdb

# Mask layers of the sky130 GDS, by layer and datatype
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (78, 44): "hvtp", (95, 20): "npc",
    (81, 4): "areaid.standardc", (236, 0): "prBoundary",
}
ORDER = ["nwell", "diff", "tap", "poly", "licon1", "li1", "mcon", "met1", "via", "met2", "via2",
         "met3", "via3", "met4", "via4", "met5"]


def say(message):
    print(f"gds_layer_diff: {message}", flush=True)


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"FAILED, {path} has {len(tops)} top cells")
        sys.exit(1)
    return tops[0]


def placements(layout, cell):
    """Every instance of the top cell, as (cell name, transformation)."""
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
    return sorted(found)


def main():
    if len(sys.argv) != 4:
        say("usage: gds_layer_diff.py BEFORE.gds AFTER.gds REPORT")
        return 2
    before_path, after_path, report_path = sys.argv[1:]
    before, after = kdb.Layout(), kdb.Layout()
    before.read(before_path)
    after.read(after_path)
    before_top, after_top = top_cell(before, before_path), top_cell(after, after_path)
    say(f"comparing {before_path} ({before_top.name}) with {after_path} ({after_top.name})")

    lines = []
    failed = False

    # Library cells, standard cells and SRAMs, come from the kit's own GDS
    # and must keep their masters and places. The router's vias are
    # instances too, of via cells that the DEF names, and may change.
    def is_library(name):
        return name.startswith("sky130_")

    def split(layout, cell):
        library, others = [], {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            entry = (str(instance.trans), instance.size())
            if is_library(name):
                library.append((name,) + entry)
            else:
                others.setdefault(name, []).append(entry)
        return sorted(library), {name: sorted(entries) for name, entries in others.items()}

    before_library, before_vias = split(before, before_top)
    after_library, after_vias = split(after, after_top)
    same_places = before_library == after_library
    lines.append(f"library cell instances: {len(after_library)}, "
                 f"{'the same masters and places' if same_places else 'DIFFERENT masters or places'}")
    failed |= not same_places

    # A library cell drawn anew would change the base layers: compare each
    # one's own shapes, layer by layer
    changed_cells = []
    for cell in before.each_cell():
        if not is_library(cell.name):
            continue
        index = after.cell_by_name(cell.name) if after.has_cell(cell.name) else None
        if index is None:
            changed_cells.append(cell.name)
            continue
        other = after.cell(index)
        for layer_index in before.layer_indexes():
            other_layer = after.find_layer(before.get_info(layer_index))
            count = cell.shapes(layer_index).size()
            if count != (other.shapes(other_layer).size() if other_layer is not None else 0):
                changed_cells.append(cell.name)
                break
    lines.append(f"library cells: {len(changed_cells)} with changed shapes" +
                 (f" ({', '.join(changed_cells[:5])})" if changed_cells else ""))
    failed |= bool(changed_cells)

    # Via instances that were added or removed. A via draws its cut and
    # both landing layers, so those layers are compared as drawn, all
    # cells flattened, in a window round each such via: a landing inside a
    # cell's own pin leaves that mask as it was.
    windows = kdb.Region()
    moved_vias = 0
    for name in sorted(set(before_vias) | set(after_vias)):
        mine, theirs = set(before_vias.get(name, [])), set(after_vias.get(name, []))
        for layout, top, entries in ((before, before_top, mine - theirs), (after, after_top, theirs - mine)):
            if not entries or not layout.has_cell(name):
                continue
            box = layout.cell(layout.cell_by_name(name)).bbox()
            for instance in top.each_inst():
                if layout.cell(instance.cell_index).name == name and (str(instance.trans), instance.size()) in entries:
                    windows.insert(instance.bbox().enlarged(1000, 1000))
                    moved_vias += 1
    windows.merge()
    lines.append(f"via instances: {moved_vias} added or removed, compared in {windows.count()} windows")

    def drawn(layout, top, layer_index):
        region = kdb.Region()
        if layer_index is None:
            return region
        for window in windows.each():
            region.insert(kdb.Region(top.begin_shapes_rec_touching(layer_index, window.bbox())) & kdb.Region(window))
        return region.merged()

    # Shapes of the top cell, layer by layer
    layers = {}
    for layout, key in ((before, 0), (after, 1)):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layers.setdefault((info.layer, info.datatype), [None, None])[key] = layer_index
    rows = []
    for (layer, datatype), (mine_index, theirs_index) in sorted(layers.items()):
        mine = kdb.Region(before_top.shapes(mine_index)) if mine_index is not None else kdb.Region()
        theirs = kdb.Region(after_top.shapes(theirs_index)) if theirs_index is not None else kdb.Region()
        texts_changed = False
        if mine_index is not None and theirs_index is not None:
            texts_changed = sorted(str(shape.text) for shape in before_top.shapes(mine_index).each() if shape.is_text()) != \
                            sorted(str(shape.text) for shape in after_top.shapes(theirs_index).each() if shape.is_text())
        difference = mine ^ theirs
        name = LAYER_NAMES.get((layer, datatype), f"{layer}/{datatype}")
        area = difference.area() / 1e6
        landing = drawn(before, before_top, mine_index) ^ drawn(after, after_top, theirs_index)
        changed = not difference.is_empty() or texts_changed or not landing.is_empty()
        area += landing.area() / 1e6
        rows.append((name, layer, datatype, changed, area, difference.count()))

    rows.sort(key=lambda row: (ORDER.index(row[0]) if row[0] in ORDER else len(ORDER), row[1], row[2]))
    lines.append("")
    lines.append(f"{'layer':<18} {'gds':>7}  {'changed':<8} {'wire area um2':>13} {'polygons':>9}")
    mcon_index = ORDER.index("mcon")
    below = []
    for name, layer, datatype, changed, area, count in rows:
        lines.append(f"{name:<18} {layer:>3}/{datatype:<3}  {'yes' if changed else 'no':<8} {area:>13.3f} {count:>9}")
        if changed and name in ORDER and ORDER.index(name) < mcon_index:
            below.append(name)
    masks = [row[0] for row in rows if row[3] and row[0] in ORDER]
    lines.append("")
    lines.append(f"masks changed: {' '.join(masks) if masks else 'none'}")
    lines.append(f"layers below mcon changed: {' '.join(below) if below else 'none'}")
    failed |= bool(below)

    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if failed:
        say("FAILED, a library cell, a placement or a layer below mcon changed")
        return 1
    say("PASSED, metal and via layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
