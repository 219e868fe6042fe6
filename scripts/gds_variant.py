#!/usr/bin/env python3
# Altered copy of a GDS for the comparison's tests

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds variant: FAIL, no klayout module in {sys.executable}: {error}")
    sys.exit(1)

LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}

# Cells whose move would leave the base layers alone or hide among equal
# neighbours are not taken
SKIPPED = re.compile(r"__(fill|tap|decap|diode)")


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with one shape added or one standard cell moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--add", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="add a box, in um, on a metal layer's drawing datatype or on LAYER/DATATYPE")
    parser.add_argument("--move", nargs=2, type=float, metavar=("DX", "DY"),
                        help="move the first logic cell of the kit's library by this much, in um")
    arguments = parser.parse_args()
    if bool(arguments.add) == bool(arguments.move):
        parser.error("give exactly one of --add and --move")

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()

    # Add a box
    if arguments.add:
        name = arguments.add[0]
        match = re.fullmatch(r"(\d+)/(\d+)", name)
        if name in LAYERS:
            pair = LAYERS[name]
        elif match:
            pair = (int(match.group(1)), int(match.group(2)))
        else:
            parser.error(f"--add takes LAYER/DATATYPE or one of {', '.join(LAYERS)}")
        box = db.DBox(*[float(value) for value in arguments.add[1:]])
        top.shapes(layout.layer(*pair)).insert(box)
        print(f"gds variant: added {box} um on {name}")

    # Move one standard cell
    if arguments.move:
        for instance in top.each_inst():
            cell = instance.cell.name
            if cell.startswith("sky130_fd_sc_hd__") and not SKIPPED.search(cell):
                break
        else:
            print(f"gds variant: FAIL, no logic cell of the kit in {arguments.source}")
            sys.exit(1)
        before = instance.dcplx_trans
        instance.transform(db.DCplxTrans(db.DVector(*arguments.move)))
        print(f"gds variant: moved {cell} from {before.disp} to {instance.dcplx_trans.disp} um")

    layout.write(arguments.target)
    print(f"gds variant: wrote {arguments.target}")


if __name__ == "__main__":
    main()
