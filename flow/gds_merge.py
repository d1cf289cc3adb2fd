# GDS merge and check

import argparse
import os
import re
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
CELL_LIB = re.compile(r"asap7sc7p5t_28_(L|R|SL)_1x_220121a$")
VIA_LAYERS = {f"V{n}": (number, 0) for n, number in
              zip(range(1, 8), (21, 25, 35, 45, 55, 65, 75))}

# The platform ships the fakeram macros as abstracts only and lets their cells stay empty
ALLOW_EMPTY = re.compile(r"fakeram.*")


def log(message):
    print(f"gds: {message}", flush=True)


def read_figures(path):
    figures = {"libs": {}, "vias": {}}
    with open(path) as file:
        for line in file:
            key, *values = line.split()
            if key == "design":
                figures["design"] = values[0]
            elif key == "die":
                figures["die"] = [float(value) for value in values]
            elif key == "instances":
                figures["instances"] = int(values[0])
            elif key == "lib":
                figures["libs"][values[0]] = values[1:]
            elif key == "vias":
                figures["vias"][values[0]] = int(values[1])
    return figures


def find_views(figures, block_views, block_gds):
    """Return the LEF files, the cell GDS files and the macro masters of the design."""
    lefs = [TECH_LEF]
    gds_files = []
    blocks = []
    platform_macros = []
    for lib, masters in sorted(figures["libs"].items()):
        match = CELL_LIB.match(lib)
        platform_lef = os.path.join(PLATFORM, "lef", lib + ".lef")
        if match:
            lefs.append(platform_lef)
            gds_files.append(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{match.group(1)}_220121a.gds"))
        elif os.path.exists(platform_lef):
            lefs.append(platform_lef)
            platform_macros += masters
        elif block_views and os.path.exists(os.path.join(block_views, lib + ".lef")):
            lefs.append(os.path.join(block_views, lib + ".lef"))
            blocks += masters
        else:
            raise SystemExit(f"gds: ERROR no LEF for library {lib}")
    if blocks and not block_gds:
        raise SystemExit(f"gds: ERROR no GDS given for blocks {' '.join(blocks)}")
    for path in lefs + gds_files + block_gds:
        if not os.path.exists(path):
            raise SystemExit(f"gds: ERROR missing {path}")
    return lefs, gds_files, blocks, platform_macros


def same_content(cell_a, cell_b):
    layout_a = cell_a.layout()
    layout_b = cell_b.layout()
    layers = set()
    for layout in (layout_a, layout_b):
        layers.update((info.layer, info.datatype) for info in layout.layer_infos())
    for layer in layers:
        index_a = layout_a.find_layer(*layer)
        index_b = layout_b.find_layer(*layer)
        region_a = db.Region() if index_a is None else db.Region(cell_a.begin_shapes_rec(index_a))
        region_b = db.Region() if index_b is None else db.Region(cell_b.begin_shapes_rec(index_b))
        if not (region_a ^ region_b).is_empty():
            return False
    return True


def merge_block(layout, path, blocks, cell_names, work):
    """Read a hardened block's GDS under its empty cell, sharing the library cells."""
    block_layout = db.Layout()
    block_layout.read(path)
    top = block_layout.top_cell()
    if top.name not in blocks:
        raise SystemExit(f"gds: ERROR {path} holds {top.name}, which the design does not place")

    # Rename the block's own cells (vias and the like) where a cell of that name differs
    renamed = 0
    for cell in block_layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in cell_names:
            continue
        existing = layout.cell(cell.name)
        if existing is not None and not same_content(cell, existing):
            cell.name = f"{top.name}_{cell.name}"
            renamed += 1
    merge_path = os.path.join(work, f"{top.name}_merge.gds")
    block_layout.write(merge_path)

    # Keep the library cells that are already read, and fill the block's empty cell
    layout.cell(top.name).ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(merge_path, options)
    log(f"merged {top.name} from {path}, {renamed} cells renamed")


def stream(arguments, figures):
    design = figures["design"]
    lefs, gds_files, blocks, platform_macros = find_views(
        figures, arguments.block_views, arguments.block_gds)

    # Read the DEF with absolute LEF paths
    # The platform's .lyt names its LEF relative to the DEF's folder, and a LEF that is not
    # found only costs a warning and every via, so the list is replaced here.
    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    log(f"read {arguments.def_file} with {len(lefs)} LEF files")

    # Empty every cell but the top and the vias, to be filled from the layouts
    top_index = layout.cell(design).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the library cells
    for path in gds_files:
        layout.read(path)
        log(f"read {path}")
    cell_names = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        cell_names.update(cell.name for cell in library.each_cell())

    # Read the hardened blocks
    for path in arguments.block_gds:
        merge_block(layout, path, blocks, cell_names, arguments.work)

    # Place each hardened block with its lower-left corner at its DEF location
    # The DEF reader mirrors a block placed FS about its origin without moving it back
    # into its box, so the south row landed one tile height below the die.
    for instance in layout.cell(design).each_inst():
        if instance.cell.name in blocks:
            box = instance.dbbox()
            corner = instance.dcplx_trans.disp
            shift = db.DVector(corner.x - box.left, corner.y - box.bottom)
            if shift.length() > 0:
                instance.transform(db.DCplxTrans(shift))
                log(f"moved {instance.cell.name} at {corner} by {shift}")

    # Copy the design's own tree to a new layout
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(design)
    top.copy_tree(layout.cell(design))

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and cell.cell_index() != top.cell_index():
            if ALLOW_EMPTY.match(cell.name):
                log(f"{cell.name} stays empty (abstract only)")
            else:
                log(f"ERROR {cell.name} has no layout")
                errors += 1
    output.write(arguments.out)
    log(f"wrote {arguments.out}")
    return errors, platform_macros + blocks


def check(arguments, figures, macros):
    """Read the stream back and hold it to the database's figures."""
    design = figures["design"]
    layout = db.Layout()
    layout.read(arguments.out)
    errors = []

    # Check the top cell and its extent
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [design]:
        errors.append(f"top cells {top_cells}, expected [{design}]")
    top = layout.cell(design)
    if top is None:
        return [f"no cell {design}"]
    box = top.dbbox()
    log(f"top cell {design}, bbox ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    die = db.DBox(*figures["die"])
    if box != die:
        errors.append(f"bbox {box} is not the die {die}")

    # Count the placements of cells, macros and vias in the top cell
    # The DEF reader names a via's cell after the via with the prefix VIA_.
    cut_of_cell = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cut_of_cell[cell.cell_index()] = [
                name for name, (number, datatype) in VIA_LAYERS.items()
                if (index := layout.find_layer(number, datatype)) is not None
                and not cell.shapes(index).is_empty()]
    instances = 0
    via_counts = {}
    for instance in top.each_inst():
        count = instance.size()
        if instance.cell_index in cut_of_cell:
            for cut in cut_of_cell[instance.cell_index]:
                via_counts[cut] = via_counts.get(cut, 0) + count
        else:
            instances += count
    log(f"{instances} instances, database {figures['instances']}")
    if instances != figures["instances"]:
        errors.append(f"{instances} instances, database has {figures['instances']}")
    for name in macros:
        cell = layout.cell(name)
        state = "missing" if cell is None else ("empty" if cell.is_empty() else "drawn")
        log(f"macro {name}: {state}")
        if state != "drawn" and not ALLOW_EMPTY.match(name):
            errors.append(f"macro {name} is {state}")

    # Count the cut shapes of the design's own wiring, outside cells and macros
    iterator_cells = [index for index in range(layout.cells())
                      if index != top.cell_index() and index not in cut_of_cell]
    for name, (number, datatype) in VIA_LAYERS.items():
        placements = via_counts.get(name, 0)
        expected = figures["vias"].get(name, 0)
        index = layout.find_layer(number, datatype)
        shapes = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(iterator_cells)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        log(f"{name}: {placements} vias ({shapes} cut shapes), database {expected}")
        if placements != expected:
            errors.append(f"{name} has {placements} vias, database has {expected}")
        if expected and not shapes:
            errors.append(f"{name} has no cut shapes")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default=".")
    parser.add_argument("--block-views", default="")
    parser.add_argument("--block-gds", nargs="*", default=[])
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()
    figures = read_figures(arguments.figures)

    errors = 0
    macros = []
    if not arguments.check_only:
        start = time.time()
        errors, macros = stream(arguments, figures)
        log(f"stream took {time.time() - start:.1f} s")
    else:
        macros = [master for lib, masters in figures["libs"].items()
                  if not CELL_LIB.match(lib) for master in masters]

    start = time.time()
    faults = check(arguments, figures, macros)
    log(f"check took {time.time() - start:.1f} s")
    for fault in faults:
        log(f"FAIL {fault}")
    if errors or faults:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
