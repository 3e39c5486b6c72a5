import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_names = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
# the layout views that the database was made with
options.lefdef_config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"),
                                   os.path.join(platform, "sg13g2_stdcell.lef")] + \
    [os.path.join(platform, name + ".lef") for name in sram_names]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# the abstracts give way to the kit's layouts; vias of the design stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(srams, "gds", name + ".gds") for name in sram_names]:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)

# the SRAMs hold empty placeholder cells of their bit-cell kit
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))
stream.write(out_gds)
print("wrote", out_gds)
