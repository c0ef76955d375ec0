# GDS from the routed DEF
import os
import sys

import klayout.db as db

flow_dir = "build/flow"
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]
top = "gourami_dpd"
in_def = sys.argv[1] if len(sys.argv) > 1 else flow_dir + "/9_route.def"
out_gds = sys.argv[2] if len(sys.argv) > 2 else flow_dir + "/final.gds"

# Read the DEF with the kit's LEF views, given by absolute paths so that vias are kept
technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    pdk + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    pdk + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + [pdk + "/sg13g2_sram/lef/" + name + ".lef" for name in macros]
layout = db.Layout()
print("gds: reading " + in_def)
layout.read(in_def, options)

# Empty the abstracts, keeping the vias, and read the cells' own layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [pdk + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
    pdk + "/sg13g2_sram/gds/" + name + ".gds" for name in macros
]:
    print("gds: merging " + path)
    layout.read(path)

# Keep only the top's tree
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Stop on a placed master left without a layout; the kit's SRAM layouts hold some empty
# cells of their own
top_cell = merged.cell(top)
masters = {merged.cell(index).name for index in top_cell.each_child_cell()}
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in masters]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: the layout has no via cells, so the LEF views were not read")
    sys.exit(1)

merged.write(out_gds)
print("gds: wrote %s with %d cells, %d of them vias" % (out_gds, merged.cells(), vias))
