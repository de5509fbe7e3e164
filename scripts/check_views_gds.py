"""Reads the hand-off GDS back with KLayout: one top cell rdo_estimator, its bounding box the die, eight references
to the SRAM cell, and no empty cell but the SRAM, which stays a black box (views/README.md).

Usage: python3 check_views_gds.py GDS   (a Python with the klayout module, $PYTHON_EXE)
"""
import sys

import klayout.db as kdb

DESIGN = "rdo_estimator"
DIE_UM = (0.0, 0.0, 267.30, 135.00)
ABSTRACT = {"fakeram_256x64": 8}

failures = 0


def verdict(ok, what):
    global failures
    print(("PASS  " if ok else "FAIL  ") + what)
    failures += 0 if ok else 1


def main(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [DESIGN], f"top cells {tops}, expected ['{DESIGN}']")
    top = layout.cell(DESIGN)
    if top is None:
        return
    box = top.dbbox()
    tolerance = layout.dbu
    found = (box.left, box.bottom, box.right, box.top)
    verdict(all(abs(a - b) <= tolerance for a, b in zip(found, DIE_UM)),
            "bounding box ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, die {:.2f} x {:.2f} um".format(
                *found, DIE_UM[2] - DIE_UM[0], DIE_UM[3] - DIE_UM[1]))

    # References from the top cell, and the cells without any shape anywhere below them.
    counts = {}
    for inst in top.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + (inst.size() if inst.is_regular_array() else 1)
    for name, expected in ABSTRACT.items():
        cell = layout.cell(name)
        verdict(counts.get(name, 0) == expected,
                f"SRAM references: {counts.get(name, 0)} instances of {name} in {DESIGN}, expected {expected}")
        verdict(cell is not None and cell.is_empty(),
                f"{name} stays an empty cell (abstract black box)")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in ABSTRACT)
    verdict(not empty, f"{len(empty)} other empty cells {empty[:5]}")
    cells = sum(1 for _ in layout.each_cell())
    print(f"FIGURE gds {path}: top {DESIGN}, {box.width():.2f} x {box.height():.2f} um, {cells} cells, "
          f"{counts.get('fakeram_256x64', 0)} SRAM references, abstract: {', '.join(ABSTRACT)}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        main(sys.argv[1])
    except Exception as error:  # a GDS that can't be read is a failure, never a pass
        print(f"FAIL  reading {sys.argv[1]}: {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)
