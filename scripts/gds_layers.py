import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("FAIL  the klayout module cannot be imported by " + sys.executable + ", run this with $PYTHON_EXE")
    sys.exit(2)

DESCRIPTION = """\
Compare two GDS files of one top cell layer by layer, and list each GDS layer and datatype that
differs, with its name from the PDK's KLayout layer properties and its count of changed shapes.

A changed shape is a polygon (a box, path or polygon, as a polygon in the top cell's coordinates)
or a text that is in one file and not in the other, after flattening the whole hierarchy below the
top cell. Shapes are compared as sets of exact geometries, not by XOR area, so a wire that is
split in two in one file counts as three changed shapes even where the mask area is the same.
A moved instance counts its shapes on every layer that it has, at both places.

Cells of the same name whose shapes and instances are identical in both files are not flattened,
so the run time grows with the size of the change rather than the size of the layout.

Exit status 0 (PASS) when only the allowed layers differ, 1 (FAIL) when another layer differs,
and 2 (FAIL) when an input cannot be read, has no such top cell or has no shapes."""

ALLOWED = "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4"
KIT_PROPERTIES = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths

# Above these, a cell's changes on a layer are taken as its whole extent on that layer
BOX_LIMIT = 100000
ARRAY_LIMIT = 1000


def fail(message, status=2):
    print("FAIL  " + message)
    sys.exit(status)


def read_layer_names(path):
    if not os.path.isfile(path):
        fail(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    names = {}
    entries = list(root.iter("properties")) + list(root.iter("group-members"))
    for entry in entries:
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        layer, slash, datatype = source.partition("/")
        if name and slash and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"{path} names no layers")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {str(error).splitlines()[0]}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top_name = tops[0].name
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    cells = [top.cell_index()] + list(top.called_cells())
    has_shapes = any(
        not layout.cell(cell).shapes(index).is_empty()
        and any(True for _ in layout.cell(cell).shapes(index).each(GEOMETRY))
        for cell in cells
        for index in layout.layer_indexes()
    )
    if not has_shapes:
        fail(f"{path} has no shapes below {top_name}")
    return layout, top


def parse_allowed(text, names):
    allowed = set()
    known = {name.split(".")[0] for name in names.values()} | set(names.values())
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        layer, slash, datatype = item.partition("/")
        if slash and layer.isdigit() and datatype.isdigit():
            allowed.add((int(layer), int(datatype)))
        elif item in known:
            allowed.add(item)
        else:
            fail(f"--allowed names {item}, which the layer properties do not have")
    return allowed


def is_allowed(key, names, allowed):
    name = names.get(key, "")
    return key in allowed or name in allowed or name.split(".")[0] in allowed


class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        indexes_before = {(info.layer, info.datatype): index
                          for index, info in zip(before.layer_indexes(), before.layer_infos())}
        indexes_after = {(info.layer, info.datatype): index
                         for index, info in zip(after.layer_indexes(), after.layer_infos())}
        self.layers = [(key, indexes_before.get(key), indexes_after.get(key))
                       for key in sorted(set(indexes_before) | set(indexes_after))]

        # Instances are compared with the cell indexes of the first file
        self.names = {cell.cell_index(): cell.name for cell in before.each_cell()}
        self.to_before = {}
        for cell in after.each_cell():
            match = before.cell(cell.name)
            self.to_before[cell.cell_index()] = (match.cell_index() if match is not None
                                                 else before.cells() + cell.cell_index())
        self.to_after = {index: after_index for after_index, index in self.to_before.items()}
        self.same_indexes = all(index == after_index for after_index, index in self.to_before.items())
        self.changes = {}

    def cell_changes(self, name):
        """Boxes by layer, in the cell's coordinates, outside of which the two cells are equal."""
        if name in self.changes:
            return self.changes[name]
        cell_before = self.before.cell(name)
        cell_after = self.after.cell(name)
        boxes = collections.defaultdict(list)

        # Local shapes
        for key, index_before, index_after in self.layers:
            if is_empty(cell_before, index_before) and is_empty(cell_after, index_after):
                continue
            shapes_before = local_shapes(cell_before, index_before)
            shapes_after = local_shapes(cell_after, index_after)
            for polygon in shapes_before.not_members_of(shapes_after).each():
                boxes[key].append(polygon.bbox())
            for polygon in shapes_after.not_members_of(shapes_before).each():
                boxes[key].append(polygon.bbox())
            texts_before = local_texts(cell_before, index_before)
            texts_after = local_texts(cell_after, index_after)
            for text in set(texts_before) ^ set(texts_after):
                boxes[key].append(texts_before.get(text, texts_after.get(text)))

        # Instances only in one file
        arrays_before = collections.Counter(instance.cell_inst for instance in cell_before.each_inst())
        unmatched = arrays_before.copy()
        for array in self.after_arrays(cell_after):
            if unmatched.get(array, 0) > 0:
                unmatched[array] -= 1
                continue
            array.cell_index = self.to_after[array.cell_index]
            self.add_array(boxes, array, self.after, index_side=2)
        for array, count in unmatched.items():
            if count > 0:
                self.add_array(boxes, array, self.before, index_side=1)

        # Instances in both files of a cell that changed
        children = {array.cell_index for array in arrays_before}
        changed = {index: self.cell_changes(self.names[index])
                   for index in children if self.after.cell(self.names[index]) is not None}
        changed = {index: changes for index, changes in changed.items() if changes}
        for array, count in arrays_before.items():
            if array.cell_index not in changed or unmatched[array] == count:
                continue
            if array.size() > ARRAY_LIMIT:
                counterpart = array.dup()
                counterpart.cell_index = self.to_after[array.cell_index]
                self.add_array(boxes, array, self.before, index_side=1)
                self.add_array(boxes, counterpart, self.after, index_side=2)
                continue
            for trans in array.each_cplx_trans():
                for key, child_boxes in changed[array.cell_index].items():
                    boxes[key].extend(box.transformed(trans) for box in child_boxes)

        # Very many changes on a layer
        for key, index_before, index_after in self.layers:
            if len(boxes.get(key, [])) > BOX_LIMIT:
                extent = db.Box()
                if index_before is not None:
                    extent += cell_before.bbox(index_before)
                if index_after is not None:
                    extent += cell_after.bbox(index_after)
                boxes[key] = [extent]

        self.changes[name] = {key: listed for key, listed in boxes.items() if listed}
        return self.changes[name]

    def after_arrays(self, cell):
        for instance in cell.each_inst():
            array = instance.cell_inst
            if not self.same_indexes:
                array.cell_index = self.to_before[array.cell_index]
            yield array

    def add_array(self, boxes, array, layout, index_side):
        for layer in self.layers:
            key, index = layer[0], layer[index_side]
            if index is None:
                continue
            box = array.bbox_per_layer(layout, index)
            if not box.empty():
                boxes[key].append(box)

    def changed_shapes(self, top_name):
        """Shapes only before and only after, by layer, flattened from the top cell."""
        changes = self.cell_changes(top_name)
        counts = {}
        for key, index_before, index_after in self.layers:
            if key not in changes:
                continue
            area = db.Region()
            for box in changes[key]:
                area.insert(box.enlarged(1, 1))
            area.merge()
            shapes_before, texts_before = flat_shapes(self.before, top_name, index_before, area)
            shapes_after, texts_after = flat_shapes(self.after, top_name, index_after, area)
            only_before = shapes_before.not_members_of(shapes_after).count() + len(texts_before - texts_after)
            only_after = shapes_after.not_members_of(shapes_before).count() + len(texts_after - texts_before)
            if only_before or only_after:
                counts[key] = (only_before, only_after)
        return counts


def is_empty(cell, index):
    return index is None or cell.shapes(index).is_empty()


def local_shapes(cell, index):
    region = db.Region() if index is None else db.Region(cell.shapes(index))
    region.merged_semantics = False
    return region


def local_texts(cell, index):
    texts = {}
    if index is None:
        return texts
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        texts[(text.string, str(text.trans))] = text.bbox().enlarged(1, 1)
    return texts


def flat_shapes(layout, top_name, index, area):
    if index is None:
        region = db.Region()
        region.merged_semantics = False
        return region, set()
    top = layout.cell(top_name)
    region = db.Region(db.RecursiveShapeIterator(layout, top, index, area, False))
    region.merged_semantics = False
    texts = set()
    iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, str(text.trans)))
        iterator.next()
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="GDS file before the change")
    parser.add_argument("after", help="GDS file after the change")
    parser.add_argument("--top", help="top cell (default: the single top cell of the first file)")
    parser.add_argument("--allowed", default=ALLOWED,
                        help="comma-separated layers that may change, by name for every datatype "
                             "(Metal2), by full name (Metal2.filler) or as layer/datatype (10/22); "
                             "an empty list allows none (default: %(default)s)")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_PROPERTIES),
                        help="KLayout layer properties file with the layer names "
                             "(default: the IHP SG13G2 one under $PDK_ROOT)")
    parser.add_argument("--report", help="also write the table and result to this file")
    arguments = parser.parse_args()

    start = time.time()
    names = read_layer_names(arguments.layer_properties)
    allowed = parse_allowed(arguments.allowed, names)
    before, top = read_layout(arguments.before, arguments.top)
    after, _ = read_layout(arguments.after, top.name)
    if abs(before.dbu - after.dbu) > 1e-9:
        fail(f"the database units differ ({before.dbu} and {after.dbu} um)")
    counts = Comparison(before, after).changed_shapes(top.name)
    seconds = time.time() - start

    lines = [f"GDS layers of {top.name} that differ",
             f"before  {arguments.before}",
             f"after   {arguments.after}",
             ""]
    if counts:
        lines.append(f"{'layer':<8} {'name':<20} {'before only':>12} {'after only':>11} {'changed':>8}  allowed")
        for key, (only_before, only_after) in sorted(counts.items()):
            name = names.get(key, "unknown")
            allowed_text = "yes" if is_allowed(key, names, allowed) else "no"
            layer = f"{key[0]}/{key[1]}"
            lines.append(f"{layer:<8} {name:<20} {only_before:>12} {only_after:>11} "
                         f"{only_before + only_after:>8}  {allowed_text}")
    else:
        lines.append("no layer differs")
    lines.append("")
    refused = [key for key in sorted(counts) if not is_allowed(key, names, allowed)]
    for key in refused:
        only_before, only_after = counts[key]
        lines.append(f"FAIL  layer {key[0]}/{key[1]} {names.get(key, 'unknown')} differs "
                     f"({only_before + only_after} shapes) and may not change")
    total = sum(only_before + only_after for only_before, only_after in counts.values())
    if refused:
        lines.append(f"FAIL  {len(refused)} of {len(counts)} differing layers may not change, "
                     f"{total} changed shapes, {seconds:.1f} s")
    else:
        lines.append(f"PASS  {len(counts)} layers differ, all allowed, {total} changed shapes, {seconds:.1f} s")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
