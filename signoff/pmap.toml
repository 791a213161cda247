# ==========================================================================
# pmap.toml  Sign-off configuration of the top level
# ==========================================================================

include = "signoff/pmap.limits.toml"
design = "design.json"

[files]
synth = "build/pmap/synth.v"
def   = "build/pmap/final.def"
gds   = "build/pmap/final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice is signed off at its own level first.
[[macro]]
name = "pmap_slice"
lef  = "build/pmap_slice/views/pmap_slice.lef"
gds  = "build/pmap_slice/final.gds"
lib  = { slow = "build/pmap_slice/views/pmap_slice_SS.lib", typical = "build/pmap_slice/views/pmap_slice_TT.lib", fast = "build/pmap_slice/views/pmap_slice_FF.lib" }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pmap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmap_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the top's chains stitched after the floorplan"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# fabric_rst_n is the bus's HRESETn, released on a fabric clock edge, and is
# timed as a fabric input, so only the core reset is asynchronous.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer"

# In shift mode scan_mode selects the reset ports in place of the
# synchronizers, and the tester holds them.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "the reset port bypasses the synchronizer in test mode and is static while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_held", "u_cdc.status_held"]
reason = "held data, loaded only when the synchronized request arrives"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Full load of the workload run, between the bench's window markers
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# Power sources are not set yet. They are every crossing of the top's M7
# straps with an assumed chip M8 grid at a 25 um pitch, and are filled in
# from the flow's strap positions once the top's grid exists, as
#   sources.VDD = [["M7", X, Y], ...] and sources.VSS = [["M7", X, Y], ...]
# Until then the drop is computed with the block pins as feeds.
