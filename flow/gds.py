import pya

# LAYOUT FROM DEF
# LEF files are named here, because the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF placed takes the drawn layout of the kit in place of its LEF abstract.
replaced = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in replaced and not name.startswith("VIA_"):
        missing.append(name)
if missing:
    raise RuntimeError("no drawn layout for " + ", ".join(sorted(missing)))

layout.write(gds_out)
print("wrote %s with %d drawn cells" % (gds_out, len(replaced)))
