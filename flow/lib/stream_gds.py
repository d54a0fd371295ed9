# GDS of a routed block from its DEF, with the kit's layouts of the cells and macros
# klayout -zz -r stream_gds.py -rd design=NAME -rd def_file=DEF -rd lefs="LEF ..." -rd gds_files="GDS ..." -rd tech=LYT -rd out=GDS
import os
import sys
import pya

# The technology's layer map, with the LEF files given by full path: the .lyt's own LEF paths
# count from the DEF's folder, and a DEF read without its LEFs loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no mask layer.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell and macro views from the kit's GDS in place of their LEF shapes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without layout: %s" % " ".join(empty))
    print("cells outside the top: %s" % " ".join(orphans))
    sys.exit(1)

# The output name ends in .tmp until the stream is complete, so the format is given.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
streamed.write(out, save_options)
print("wrote %s: %d cells" % (out, streamed.cells()))
