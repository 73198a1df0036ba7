# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the kit's cells
# ============================================================================

import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")

# Layer map from the kit's technology file, LEF views by absolute path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
    + [os.path.abspath(name) for name in globals().get("block_lefs", "").split()]
)

# Cells are left as placeholders, to be filled from the kit's GDS.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Hardened blocks fill their placeholders from their own GDS. The kit cells
# inside them are read already, and a second copy would double their shapes.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for block_gds in globals().get("block_gds", "").split():
    layout.read(block_gds, block_options)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.name != level:
        layout.delete_cell_rec(cell.cell_index())

# The SRAM models have no drawn view in the kit, so only they may stay
# empty. Errors are raised, because the viewer exits 0 on sys.exit.
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError(f"merge_gds: no GDS for {len(empty)} cells, first {empty[0]}")

top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"merge_gds: {len(top)} top cells, expected {level} alone")

layout.write(out)
print(f"merge_gds: wrote {out}, top {level}, {layout.cells()} cells")
