# ==========================================================================
# pmap_slice_base.toml  Base revision files of the slice sign-off
# ==========================================================================

[files]
synth = "build/pmap_slice/synth.v"
def   = "build/pmap_slice/final.def"
gds   = "build/pmap_slice/final.gds"
