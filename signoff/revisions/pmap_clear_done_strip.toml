# ==========================================================================
# pmap_clear_done_strip.toml  Strip revision files of the changed top
# ==========================================================================

design = "build/strip/clear_done/design.json"

[files]
synth = "build/strip/clear_done/pmap/synth.v"
def   = "build/strip/clear_done/pmap/final.def"
gds   = "build/strip/clear_done/pmap/final.gds"

# The unchanged slice of the same revision, with its own sign-off run
[[macro]]
name   = "pmap_slice"
lef    = "build/strip/pmap_slice/views/pmap_slice.lef"
gds    = "build/strip/pmap_slice/final.gds"
lib    = { slow = "build/strip/pmap_slice/views/pmap_slice_SS.lib", typical = "build/strip/pmap_slice/views/pmap_slice_TT.lib", fast = "build/strip/pmap_slice/views/pmap_slice_FF.lib" }
report = "build/signoff/pmap_slice-strip/report.json"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Base layers, pins, outline and the clock trees stay as in the rebuilt
# release 1.1 top; only the listed wiring layers may differ.
[frozen]
start  = "build/strip/pmap/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g*_flop_*"]
reason = "the three spare flops of CLEAR_DONE join the irq register's leaf of the fabric tree"
# --------------------------------------------------------------------------
# Outline of the strip revision
# --------------------------------------------------------------------------

# The block gives up 18.36 um of its height, 487.782 by 286.470 um.
[[goal]]
figure = "die_area_um2"
max    = 139735
