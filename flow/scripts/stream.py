"""GDS stream-out"""

import glob
import os
import sys

import klayout.db as db

SCRIPT = "stream"


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    kit = os.environ.get("KIT_BUILD", "build/kit")
    platform = os.environ["PLATFORM_DIR"]
    def_file = os.path.join(build, "9_final.def")
    gds_file = os.path.join(build, "9_final.gds")
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in [def_file] + lefs + cell_gds:
        if not os.path.isfile(path):
            print("%s: ERROR missing %s" % (SCRIPT, path))
            return 1

    # read the DEF with the reduced stack's layer map, so that only M1 to M7 and V0 to V6 appear
    technology = db.Technology()
    technology.load(os.path.join(kit, "klayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    layout = db.Layout()
    print("%s: reading %s" % (SCRIPT, def_file))
    layout.read(def_file, options)
    top_name = layout.top_cell().name

    # Empty the cell abstracts and read the cells' own layout over them. The fakeram macros
    # have no layout in the kit, so they stay as empty cells.
    top_index = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print("%s: merging %s" % (SCRIPT, os.path.basename(path)))
        layout.read(path)

    # keep the tree under the top cell only
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    errors = 0
    for cell in stream.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram"):
            print("%s: ERROR cell %s has no layout" % (SCRIPT, cell.name))
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print("%s: ERROR orphan cell %s" % (SCRIPT, cell.name))
            errors += 1
    macros = sorted({cell.name for cell in stream.each_cell() if cell.is_empty()})
    print("%s: macros without layout in the kit, left as empty cells: %s" % (SCRIPT, " ".join(macros)))
    stream.write(gds_file)
    print("%s: wrote %s" % (SCRIPT, gds_file))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
