# -----------------------------------------------------------------------------
# stream.py : GDS of a DEF and the cells' GDS, in KLayout
# -----------------------------------------------------------------------------
# Run as klayout -zz -r stream.py with tech_file, in_def, design_name,
# in_files, out_file and empty_cells given by -rd.
import sys

import pya

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}

# =============================================================================
# DEF with the LEF views, then the cells' layout
# =============================================================================
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)  # noqa: F821
top_index = layout.cell(design_name).cell_index()  # noqa: F821

# The LEF abstracts give way to the cells' own layout. Vias read from the DEF
# keep theirs.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A cell that comes again, such as a standard cell inside a macro's GDS, is
# replaced whole rather than merged.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in in_files.split():  # noqa: F821
    layout.read(name, gds_options)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design_name)  # noqa: F821
top.copy_tree(layout.cell(design_name))  # noqa: F821

# =============================================================================
# Checks
# =============================================================================
errors = 0
allowed_empty = set(empty_cells.split())  # noqa: F821
for cell in final.each_cell():
    if cell.is_empty() and cell.name in allowed_empty:
        print(f"stream: {cell.name} has an abstract only and stays empty")
    elif cell.is_empty():
        print(f"stream: error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1

# Signal vias on every level show that the LEF was found.
for name, (layer, datatype) in VIA_LAYERS.items():
    index = final.find_layer(layer, datatype)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    print(f"stream: {name} shapes {count}")
    if count == 0:
        print(f"stream: error: no {name} shapes, so the vias were lost")
        errors += 1

final.write(out_file)  # noqa: F821
print(f"stream: {out_file}, {final.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
