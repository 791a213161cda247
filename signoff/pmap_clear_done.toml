# ==========================================================================
# pmap_clear_done.toml  Sign-off of the top with CLEAR_DONE (release 1.2)
# ==========================================================================

# The release 1.1 top's settings and limits, with the changed layout, the
# patched design and the frozen comparison against the rebuilt release 1.1
# top of the same revision.
include = ["signoff/pmap.limits.toml", "signoff/pmap_common.toml",
           "signoff/revisions/pmap_clear_done_$revision.toml", "flow/pmap/power_sources_$revision.toml"]
name    = "pmap-clear_done-$revision"

[vars]
revision = "base"

# --------------------------------------------------------------------------
# Goals of a metal-only change
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
