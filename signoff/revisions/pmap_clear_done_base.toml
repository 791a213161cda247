# ==========================================================================
# pmap_clear_done_base.toml  Base revision files of the changed top
# ==========================================================================

design = "build/clear_done/design.json"

[files]
synth = "build/clear_done/pmap/synth.v"
def   = "build/clear_done/pmap/final.def"
gds   = "build/clear_done/pmap/final.gds"

# The unchanged slice of the same revision, with its own sign-off run
[[macro]]
name   = "pmap_slice"
lef    = "build/pmap_slice/views/pmap_slice.lef"
gds    = "build/pmap_slice/final.gds"
lib    = { slow = "build/pmap_slice/views/pmap_slice_SS.lib", typical = "build/pmap_slice/views/pmap_slice_TT.lib", fast = "build/pmap_slice/views/pmap_slice_FF.lib" }
report = "build/signoff/pmap_slice-base/report.json"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Base layers, pins, outline and the clock trees stay as in the rebuilt
# release 1.1 top; only the listed wiring layers may differ.
[frozen]
start  = "build/pmap/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g*_flop_*"]
reason = "the three spare flops of CLEAR_DONE join the irq register's leaf of the fabric tree"
