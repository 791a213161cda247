# ==========================================================================
# pmap_slice.toml  Sign-off configuration of the slice partition
# ==========================================================================

# One configuration serves both revisions: the build files and the strip
# revision's outline goal stand in its part under signoff/revisions.
include = ["signoff/pmap_slice.limits.toml", "signoff/revisions/pmap_slice_$revision.toml"]
name    = "pmap_slice-$revision"
design  = "designs/pmap_slice.json"

[vars]
revision = "base"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pmap_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmap_slice_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Every slice port is registered on both sides of the slice edge. Of the
# 808 ps left after setup uncertainty, 400 ps lie outside the slice for the
# top's register and the wire to the slice edge.
[[timing.port]]
name       = ["link_*", "sweep_*", "credit_*", "cfg_*", "busy", "core_rst_n"]
modes      = ["func"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

# Bits 62:60 of a report are its range group, which the ingress uses to
# pick the slice. The slice reads them only in lane 0, where a marker
# carries the top of its azimuth.
[[allow]]
what   = "unread_input"
names  = ["link_data[124]", "link_data[125]", "link_data[126]",
          "link_data[188]", "link_data[189]", "link_data[190]",
          "link_data[252]", "link_data[253]", "link_data[254]"]
reason = "range group bits of lanes 1 to 3, spent by the ingress on choosing the slice"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Full load of the top's workload, on the copy that the bench names
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
