# ==========================================================================
# pdn.tcl  Slice power grid, M1 to M6, pins on M6
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/scan_swap.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps every 5.4 um and horizontal M6
# straps every 5.4 um. The M6 straps are the slice's supply pins, where the
# top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Bank grid
# --------------------------------------------------------------------------

# Each bank takes 1.2 mW through its horizontal M4 supply pins. Denser M5
# straps over the bank catch every pin pair and carry the current to M6.
set bank_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_cells \
    -halo {1.08 0 1.08 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Checks and save
# --------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
