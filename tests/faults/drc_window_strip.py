"""Copy a sign-off draw folder's report and its first DRC window with every via taken out.

The tally of DRC windows (flow/scripts/drc_windows.py) must then fail: a window with no via cannot be
placed on the die's grid.

    $PYTHON_EXE tests/faults/drc_window_strip.py DRAW_FOLDER FAULT_FOLDER
"""

import pathlib
import shutil
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)


def main(source, fault):
    source, fault = pathlib.Path(source), pathlib.Path(fault)
    shutil.rmtree(fault, ignore_errors=True)
    (fault / "drc").mkdir(parents=True)
    shutil.copy(source / "report.json", fault / "report.json")
    layout = db.Layout()
    layout.read(str(source / "drc" / "window0.gds"))
    removed = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            for cell in layout.each_cell():
                removed += cell.shapes(index).size()
                cell.shapes(index).clear()
    if removed == 0:
        sys.exit(f"{source}/drc/window0.gds holds no via to take out")
    layout.write(str(fault / "drc" / "window0.gds"))
    print(f"took {removed} vias out of window0.gds into {fault}")


if __name__ == "__main__":
    main(*sys.argv[1:])
