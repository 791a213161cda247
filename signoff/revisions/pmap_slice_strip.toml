# ==========================================================================
# pmap_slice_strip.toml  Strip revision files of the slice sign-off
# ==========================================================================

[files]
synth = "build/strip/pmap_slice/synth.v"
def   = "build/strip/pmap_slice/final.def"
gds   = "build/strip/pmap_slice/final.gds"

# --------------------------------------------------------------------------
# Outline of the strip revision
# --------------------------------------------------------------------------

# The slice gives up 32 rows of 0.27 um, 113.238 by 116.640 um.
[[goal]]
figure = "die_area_um2"
max    = 13209
