# ==========================================================================
# pmap_strip.toml  Strip revision files of the top sign-off
# ==========================================================================

[files]
synth = "build/strip/pmap/synth.v"
def   = "build/strip/pmap/final.def"
gds   = "build/strip/pmap/final.gds"

# The slice of the same revision, with its own sign-off run
[[macro]]
name   = "pmap_slice"
lef    = "build/strip/pmap_slice/views/pmap_slice.lef"
gds    = "build/strip/pmap_slice/final.gds"
lib    = { slow = "build/strip/pmap_slice/views/pmap_slice_SS.lib", typical = "build/strip/pmap_slice/views/pmap_slice_TT.lib", fast = "build/strip/pmap_slice/views/pmap_slice_FF.lib" }
report = "build/signoff/pmap_slice-strip/report.json"

# --------------------------------------------------------------------------
# Outline of the strip revision
# --------------------------------------------------------------------------

# The block gives up 18.36 um of its height, 487.782 by 286.470 um.
[[goal]]
figure = "die_area_um2"
max    = 139735
