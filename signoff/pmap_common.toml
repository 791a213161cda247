# ==========================================================================
# pmap_common.toml  Top sign-off settings of every configuration
# ==========================================================================

# Included by the release 1.1 configuration and by the CLEAR_DONE change's
# configuration, which differ only in their files, design and goals.

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice is signed off at its own level first (signoff/revisions).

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
# Structure
# --------------------------------------------------------------------------

# Every plot is one beat, so TLAST is high on every beat.
[[allow]]
what   = "constant_output"
names  = ["plot_tlast"]
reason = "one plot per beat; AXI4-Stream TLAST is 1 on every beat"

# HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave
# answers IDLE and BUSY alike.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave needs only HTRANS[1]; IDLE and BUSY get the same zero-wait OKAY"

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
# synchronizers, and the shift SDC holds both inactive, as the tester does,
# so neither crosses in that mode.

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
