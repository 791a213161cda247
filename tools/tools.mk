# ==========================================================================
# tools.mk  Tool commands and options for the Makefile
# ==========================================================================

# --------------------------------------------------------------------------
# Synthesis: gatesyn
# --------------------------------------------------------------------------

# The script reads its settings from SYNTH_* in the environment.
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS        := gatesyn $(SYNTHESIS_SCRIPT)

# Cells that synthesis must not pick. DFFHQx4 has no scan twin, the xp and
# x1p sizes crowd the pins, and scan flops and clock gates are put in by
# the flow or stand in the RTL. Only the top keeps the asynchronous clear
# of its reset synchronizers.
SYNTHESIS_DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*
SYNTHESIS_DONT_USE_SLICE  := $(SYNTHESIS_DONT_USE_COMMON) DFFASR*
SYNTHESIS_DONT_USE_TOP    := $(filter-out ICG*,$(SYNTHESIS_DONT_USE_COMMON)) ICGx[2-8]*

# The top's register enables become clock gates, so that its registers stand
# still when idle. A gate drives its registers without a tree of its own.
SYNTHESIS_CLOCK_GATE_TOP := ICGx1_ASAP7_75t_R
SYNTHESIS_GATE_BITS      := 16

# --------------------------------------------------------------------------
# Layout: laypnr
# --------------------------------------------------------------------------

# One session a stage; a stage script reads and writes build files named
# by FLOW_DIR and RESULTS in the environment.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
