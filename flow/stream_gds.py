import os
import re
import subprocess
import sys

import pya

SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "macro_masters", "cell_gds", "stream_tech"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split()
    return values


def stream(def_path, gds_path, top):
    settings = read_settings("flow/settings.tcl")
    technology = pya.Technology()
    technology.load(settings["stream_tech"][0])
    options = technology.load_layout_options

    # The technology names its LEF files relative to the DEF, so they are given here in full,
    # or the vias would be lost with only a warning.
    options.lefdef_config.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_blockages = False

    layout = pya.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top).cell_index()

    # CELL VIEWS
    # The LEF views are emptied and the kit's GDS fills them. The macros have no GDS and stay empty
    # as black boxes, with their pins taken from the LEF at sign-off.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    for path in settings["cell_gds"]:
        layout.read(path)

    final = pya.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    black_boxes = set(settings["macro_masters"])
    empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in black_boxes]
    vias = [cell.name for cell in final.each_cell() if cell.name.startswith("VIA")]
    orphans = [cell.name for cell in final.each_cell() if cell.name != top and cell.parent_cells() == 0]
    print(f"Stream: {final.cells()} cells, {len(vias)} via cells, black boxes {sorted(black_boxes)}")
    failures = []
    if empty:
        failures.append(f"{len(empty)} cells have no layout: {empty[:5]}")
    if not vias:
        failures.append("the layout has no vias, so the LEF files were not found")
    if orphans:
        failures.append(f"orphan cells: {orphans[:5]}")
    for failure in failures:
        print(f"ERROR {failure}")
    if failures:
        return 1
    # Zero time stamps make a rebuild of the same DEF give the same bytes.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    final.write(gds_path, save)
    print(f"Stream: wrote {gds_path}")
    return 0


sys.exit(stream(def_path=globals()["def"], gds_path=globals()["gds"], top=os.environ["TOP"]))
