"""Empty the kit's cells in a copy of a hardened macro's GDS.

The macro's GDS carries its own copies of the standard cells and SRAMs. A merge that reads the
kit's GDS as well would add their shapes twice, so the copy keeps those cells only as names.
The macro's other cells, such as the vias of its own DEF, take the macro's name as a prefix,
because the top's DEF makes vias of the same names and the merge would join the two.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--macro", required=True, help="GDS of the hardened macro")
    parser.add_argument("--kit", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--out", required=True, help="copy to write")
    args = parser.parse_args()

    kit_names = set()
    for path in args.kit:
        layout = db.Layout()
        layout.read(path)
        kit_names.update(cell.name for cell in layout.each_cell())

    macro = db.Layout()
    macro.read(args.macro)
    top = macro.top_cell()
    emptied = 0
    renamed = 0
    for cell in macro.each_cell():
        if cell.name in kit_names:
            cell.clear()
            emptied += 1
        elif cell.cell_index() != top.cell_index():
            cell.name = f"{top.name}_{cell.name}"
            renamed += 1
    macro.write(args.out)
    print(f"{args.out}: of {macro.cells()} cells {emptied} emptied, as the kit defines them, and {renamed} renamed")


if __name__ == "__main__":
    main()
