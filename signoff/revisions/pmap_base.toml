# ==========================================================================
# pmap_base.toml  Base revision files of the top sign-off
# ==========================================================================

[files]
synth = "build/pmap/synth.v"
def   = "build/pmap/final.def"
gds   = "build/pmap/final.gds"

# The slice of the same revision, with its own sign-off run
[[macro]]
name   = "pmap_slice"
lef    = "build/pmap_slice/views/pmap_slice.lef"
gds    = "build/pmap_slice/final.gds"
lib    = { slow = "build/pmap_slice/views/pmap_slice_SS.lib", typical = "build/pmap_slice/views/pmap_slice_TT.lib", fast = "build/pmap_slice/views/pmap_slice_FF.lib" }
report = "build/signoff/pmap_slice-base/report.json"
