# ==========================================================================
# slvt_fault.tcl  Database copy with its RVT cells made SLVT
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(SLVT_DB)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
        continue
    }
    # Spare cells are kept from any change.
    if {[$inst isDoNotTouch]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(SLVT_FAULT_DB)
