# ============================================================================
# stream_gds.py : final DEF to GDS with cell layouts and bond pads
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# ---------------------------------------------------------------- views
# The same LEF views as the layout, and the GDS of each library beside them.
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]
gds_files = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{platform}/gds/sg13g2_io.gds",
    f"{platform}/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds",
]
bondpad_gds = f"{platform}/gds/bondpad_70x70.gds"
for path in lef_files + gds_files + [bondpad_gds, args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"FAIL stream: missing {path}")

# ---------------------------------------------------------------- read DEF
# Cell outlines stay out, because the map puts them on prBoundary, which
# the density deck would take for the chip area.
config = db.LEFDEFReaderConfiguration()
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = {instance.cell_index for instance in top.each_inst()}
missing = [layout.cell(index).name for index in masters
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if missing:
    sys.exit(f"FAIL stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# ---------------------------------------------------------------- pin datatypes
# The kit's pin purpose is datatype 2, which the map already writes.
# Shapes on datatype 16 would come from a map of another kit.
strays = [layout.get_info(index).to_s() for index in layout.layer_indexes()
          if layout.get_info(index).datatype == 16 and not top.begin_shapes_rec(index).at_end()]
if strays:
    sys.exit(f"FAIL stream: pin shapes on datatype 16: {' '.join(strays)}")

# ---------------------------------------------------------------- bond pads
# The I/O cells carry no pad opening. Each gets the platform's 70 um bond
# pad, 7 um outside the 3 um pad pin on the cell's outer edge, joined to it
# by exit metal on every layer of the bond pad. Abutted, the pad breaks the
# kit's exit length rule Pad.fR on the I/O cell's short pin strip.
bondpad_layout = db.Layout()
bondpad_layout.read(bondpad_gds)
bondpad = layout.create_cell("bondpad_70x70")
bondpad.copy_tree(bondpad_layout.cell("bondpad_70x70"))

# The platform's pad has TopVia2 cuts under its opening, which the kit's
# rule Pad.kR refuses (9,792 markers). They are left out: the exit metal
# joins the pad to the I/O cell on every metal layer, TopMetal2 included.
for index in layout.layer_indexes():
    if (layout.get_info(index).layer, layout.get_info(index).datatype) == (133, 0):
        for cell_index in [bondpad.cell_index(), *bondpad.called_cells()]:
            layout.cell(cell_index).shapes(index).clear()
exit_layers = [layout.layer(number, 0) for number in (10, 30, 50, 67, 126, 134)]

scale = round(1.0 / layout.dbu)
bondpad_offset = db.Trans(db.Vector(5 * scale, -77 * scale))
exit_metal = db.Box(5 * scale, -7 * scale, 75 * scale, 0)
pads = [instance.trans for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
for trans in pads:
    top.insert(db.CellInstArray(bondpad.cell_index(), trans * bondpad_offset))
    for layer in exit_layers:
        top.shapes(layer).insert(exit_metal.transformed(trans))
print(f"bond pads: {len(pads)}")

layout.write(args.out)
box = top.dbbox()
print(f"top {top.name}: {box.width():.2f} x {box.height():.2f} um, written to {args.out}")
