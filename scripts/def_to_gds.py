# klayout -zz -rd def_path=DEF -rd out=GDS -rd lyt=LYT -rd lefs="LEF..." -rd gds="GDS..." -r def_to_gds.py
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts replace the LEF views, and the cells stay instances
library = pya.Layout()
for path in gds.split():
    library.read(path)
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# macros without a drawn view (the fakerams) keep their LEF outline and pins
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and library.cell(cell.name) is None
           and not cell.name.startswith("VIA")]
print("def_to_gds: %d cells from GDS, without a layout: %s" % (replaced, " ".join(sorted(missing)[:20])))

layout.write(out)
