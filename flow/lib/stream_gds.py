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


def shape_key(shape):
    return shape.text if shape.is_text() else shape.polygon


def cell_content(cell):
    layout = cell.layout()
    content = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        content.update((info.layer, info.datatype, shape_key(shape)) for shape in cell.shapes(index).each())
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = 0
        content.add((instance.cell.name, array))
    return content


# Cell and macro views from the GDS files in place of their LEF shapes
# A cell that several files hold is taken from the first and must be the same in the others. Read with
# the default conflict mode, which adds a cell's shapes to those of the cell of the same name, the top's
# GDS got every kit cell and shared via twice, once from the kit or its DEF and once from the lane's GDS.
# A via of the lane that differs from the top's of the same name is renamed, so that each keeps its own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    kept = []
    renamed = []
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell():
            continue
        if cell_content(existing) == cell_content(cell):
            kept.append(cell.name)
            continue
        if not cell.name.startswith("VIA_"):
            print("cell %s of %s differs from the one read before" % (cell.name, path))
            sys.exit(1)
        name = cell.name
        suffix = 1
        while layout.has_cell("%s_%d" % (name, suffix)) or source.has_cell("%s_%d" % (name, suffix)):
            suffix += 1
        cell.name = "%s_%d" % (name, suffix)
        renamed.append("%s as %s" % (name, cell.name))
    if renamed:
        print("renamed in %s: %s" % (path, ", ".join(renamed)))
        source.write(out + ".source.gds")
        layout.read(out + ".source.gds", read_options)
        os.remove(out + ".source.gds")
    else:
        layout.read(path, read_options)
    print("read %s: %d cells already read and the same" % (path, len(kept)))

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without layout: %s" % " ".join(empty))
    print("cells outside the top: %s" % " ".join(orphans))
    sys.exit(1)

# Duplicate shapes and instances
# The kit's layouts hold some of their own: the SRAM macro draws metal shapes twice and places some of its
# cells twice over, and a few standard cells repeat a label or pin shape. They add nothing to the mask, so
# only the first is written.
if not streamed.is_editable():
    print("the layout is not editable, so duplicates cannot be removed")
    sys.exit(1)
removed = {}
for cell in streamed.each_cell():
    shapes = 0
    for index in streamed.layer_indexes():
        seen = set()
        doubled = []
        for shape in cell.shapes(index).each():
            key = shape_key(shape)
            if key in seen:
                doubled.append(shape)
            elif key is not None:
                seen.add(key)
        for shape in doubled:
            cell.shapes(index).erase(shape)
        shapes += len(doubled)
    seen = set()
    doubled = []
    for instance in cell.each_inst():
        if instance.cell_inst in seen:
            doubled.append(instance)
        else:
            seen.add(instance.cell_inst)
    for instance in doubled:
        cell.erase(instance)
    if shapes or doubled:
        removed[cell.name] = (shapes, len(doubled))
for name, (shapes, instances) in sorted(removed.items()):
    print("removed from %s: %d duplicate shapes, %d duplicate instances" % (name, shapes, instances))
print("removed %d duplicate shapes and %d duplicate instances from %d cells" % (
    sum(shapes for shapes, instances in removed.values()), sum(instances for shapes, instances in removed.values()), len(removed)))

# The output name ends in .tmp until the stream is complete, so the format is given.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
streamed.write(out, save_options)
print("wrote %s: %d cells" % (out, streamed.cells()))
