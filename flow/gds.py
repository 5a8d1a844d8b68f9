# Stream the routed DEF to GDS with the cells' own layouts.
#
#   klayout -zz -r flow/gds.py -rd design=NAME -rd def=IN.def -rd out=OUT.gds \
#       -rd tech=PLATFORM.lyt -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd empty="fakeram_.*"
#
# Cells are kept as instances. A cell that no GDS holds stops the run, unless its name
# matches the pattern given as empty (the SRAMs, which have an abstract only).
import re
import sys

import klayout.db as db

def option(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds: -rd {name}=... is missing")
    return value


design_name = option("design")
source = option("def")
target = option("out")
technology = db.Technology()
technology.load(option("tech"))
lefs = option("lefs").split()
libraries = option("cells").split()
allowed_empty = re.compile(option("empty"))

# the DEF, its cells as empty placeholders
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 2
config.produce_regions = False
config.produce_placement_blockages = False
layout = db.Layout()
layout.dbu = config.dbu
layout.read(source, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"gds: {source} holds no cell {design_name}")

# cell layouts merged into the placeholders of the same name
for library in libraries:
    layout.read(library)

used = set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used and cell.parent_cells() == 0:
        cell.prune_cell()

missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).is_empty() and not allowed_empty.fullmatch(layout.cell(index).name))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# port pins also drawn
# The reader puts the ports' pin shapes on the pin datatype alone, where the DRC deck sees no
# metal, so the routed wire would seem to stop short of its pin. They are copied to drawing.
pins = 0
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        source_layer = layout.layer(info)
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(source_layer))
        pins += top.shapes(source_layer).size()

# no time stamps in the file, so that the same layout always gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds: {target}, {len(used)} cell types under {design_name}, {pins} port pin shapes also drawn")
