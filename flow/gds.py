# GDS of the final database: the DEF streamed with the kit's cell and SRAM layouts
# Errors are raised, because klayout ends with status 0 after sys.exit.
import os
import re
import pya

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
top_name = os.environ.get("DESIGN_TOP", "kdet")
stage = os.environ["GDS_STAGE"]
def_file = os.path.join(build, stage + ".def")
out_file = os.path.join(build, stage + ".gds")

# Macros named in the DEF
with open(def_file) as handle:
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", handle.read())))

# Reader setup
# LEF paths are given in full: relative ones would be taken from the DEF's
# folder, and a missing LEF only costs a warning and the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_dir, "lef", name + ".lef") for name in macros]
config.lef_files = lefs
for path in lefs:
    if not os.path.exists(path):
        raise RuntimeError("missing LEF: " + path)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError("no top cell " + top_name + " in " + def_file)

# Cell views from LEF are cleared and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", name + ".gds") for name in macros]
for path in gds_files:
    if not os.path.exists(path):
        raise RuntimeError("missing GDS: " + path)
    layout.read(path)

# Top cell alone, with every cell filled
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# The SRAM layouts hold bit-cell helper cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("empty cell: " + cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("orphan cell: " + cell.name)
        errors += 1
if errors:
    raise RuntimeError("GDS not written: %d errors" % errors)

final.write(out_file)
print("wrote %s with %d cells" % (out_file, final.cells()))
