import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL  the klayout module cannot be imported by " + sys.executable + ", run this with $PYTHON_EXE")
    sys.exit(2)

DESCRIPTION = """\
Write a copy of a GDS file in which one standard-cell instance of the top cell is moved. The
instance is the lowest, then leftmost, of the top cell's instances of a cell without subcells that
has transistor gates (GatPoly 5/0 over Activ 1/0), or of a given cell. The copy tests that a mask comparison finds a change to the
base layers."""

ACTIVE_LAYER = db.LayerInfo(1, 0)
GATE_LAYER = db.LayerInfo(5, 0)


def fail(message):
    print("FAIL  " + message)
    sys.exit(2)


def has_gates(cell, active_index, gate_index):
    if cell.child_cells() > 0 or cell.bbox(gate_index).empty() or cell.bbox(active_index).empty():
        return False
    gates = db.Region(cell.begin_shapes_rec(gate_index)) & db.Region(cell.begin_shapes_rec(active_index))
    return not gates.is_empty()


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source", help="GDS file to copy")
    parser.add_argument("copy", help="GDS file to write")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--cell", help="move an instance of this cell (default: any cell with gates)")
    parser.add_argument("--dx", type=float, default=3.0, help="move in x, um (default: %(default)s)")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um (default: %(default)s)")
    arguments = parser.parse_args()

    if os.path.abspath(arguments.source) == os.path.abspath(arguments.copy):
        fail("the copy would overwrite its source")
    layout = db.Layout()
    try:
        layout.read(arguments.source)
    except RuntimeError as error:
        fail(f"{arguments.source} cannot be read: {str(error).splitlines()[0]}")
    if arguments.top is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.source} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    else:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.source} has no cell {arguments.top}")

    # Cells that can be moved
    active_index = layout.find_layer(ACTIVE_LAYER)
    gate_index = layout.find_layer(GATE_LAYER)
    if arguments.cell is not None:
        cell = layout.cell(arguments.cell)
        if cell is None:
            fail(f"{arguments.source} has no cell {arguments.cell}")
        candidates = {cell.cell_index()}
    elif active_index is None or gate_index is None:
        fail(f"{arguments.source} has no Activ or no GatPoly layer")
    else:
        candidates = {child for child in top.each_child_cell() if has_gates(layout.cell(child), active_index, gate_index)}

    chosen = None
    for instance in top.each_inst():
        if instance.cell_index not in candidates or instance.is_regular_array():
            continue
        place = instance.trans.disp
        if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        fail(f"the top cell {top.name} has no instance to move")

    old_place = chosen.dcplx_trans.disp
    shift = db.DVector(arguments.dx, arguments.dy)
    chosen.transform(db.DTrans(shift))
    folder = os.path.dirname(os.path.abspath(arguments.copy))
    os.makedirs(folder, exist_ok=True)
    layout.write(arguments.copy)
    print(f"moved an instance of {layout.cell(chosen.cell_index).name} in {top.name} "
          f"from ({old_place.x:.3f}, {old_place.y:.3f}) by ({arguments.dx:.3f}, {arguments.dy:.3f}) um "
          f"into {arguments.copy}")


if __name__ == "__main__":
    main()
