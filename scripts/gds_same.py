"""Compare two GDS files cell by cell, ignoring order, headers and repeats.

Run with KLayout's Python module:

    python3 scripts/gds_same.py A.gds B.gds

Two files are the same layout when they hold cells of the same names, and
each cell holds the same set of shapes on each layer and datatype and the
same instances. A shape held twice in one cell counts once, so a file that
repeats a cell's shapes compares equal to one that doesn't; the repeats are
counted and printed. Exit 0 for the same layout, 1 for a difference, 2 when
a file can't be read.
"""
import sys

try:
    import klayout.db as db
except ImportError:
    print("ERROR: the klayout Python module is missing")
    sys.exit(2)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"ERROR: {path}: {error}")
        sys.exit(2)
    if layout.cells() == 0:
        print(f"ERROR: {path} holds no cell")
        sys.exit(2)
    return layout


def cell_content(layout, cell):
    shapes = set()
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
            count += 1
    instances = sorted((layout.cell(inst.cell_index).name, str(inst.trans),
                        str(inst.cplx_trans), inst.size())
                       for inst in cell.each_inst())
    return shapes, count - len(shapes), instances


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds")
        return 2
    first, second = (read(path) for path in sys.argv[1:])
    cells = [{cell.name: cell for cell in layout.each_cell()} for layout in (first, second)]
    only = sorted(set(cells[0]) ^ set(cells[1]))
    differing = []
    repeats = [0, 0]
    shape_total = 0
    for name in sorted(set(cells[0]) & set(cells[1])):
        shapes_a, repeats_a, instances_a = cell_content(first, cells[0][name])
        shapes_b, repeats_b, instances_b = cell_content(second, cells[1][name])
        repeats[0] += repeats_a
        repeats[1] += repeats_b
        shape_total += len(shapes_a)
        if shapes_a != shapes_b or instances_a != instances_b:
            differing.append(f"{name} ({len(shapes_a)} and {len(shapes_b)} shapes, "
                             f"{len(instances_a)} and {len(instances_b)} instances)")
    top = [[cell.name for cell in layout.top_cells()] for layout in (first, second)]
    print(f"cells {len(cells[0])} and {len(cells[1])}, top {top[0]} and {top[1]}, "
          f"{shape_total} distinct shapes, repeated shapes {repeats[0]} and {repeats[1]}")
    if only:
        print(f"FAIL: cells in one file only: {', '.join(only[:10])}")
    for line in differing[:10]:
        print(f"FAIL: cell {line} differs")
    if top[0] != top[1]:
        print("FAIL: top cells differ")
    if only or differing or top[0] != top[1]:
        return 1
    print("PASS: the same layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
