# ==========================================================================
# scan_swap.tcl  Top flip-flops swapped for their scan twins
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# DFFHQNx<n> and SDFHx<n> share D, CLK and QN, so every flop keeps its
# name and polarity. SDFH has only QN, which makes the chains invert.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# --------------------------------------------------------------------------
# Test enable of the inserted clock gates
# --------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it inserts low. In shift
# mode scan_en must open every gate, as it opens the root gates.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "$opened inserted clock gates opened by scan_en"

# --------------------------------------------------------------------------
# Registers left off the chains
# --------------------------------------------------------------------------

# The reset synchronizers assert asynchronously, and ASAP7 has no scan flop
# with an asynchronous reset. They stay plain, and in shift mode the reset
# bypass takes their place. Any other register left would break a chain.
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set cell [$master getName]
    if {[string match SDFH* $cell] || [string match ICG* $cell]} continue
    if {[string match DFFASRHQN* $cell] && [string match *reset_sync* [$inst getName]]} {
        incr unscanned
        continue
    }
    error "register [$inst getName] ($cell) has no scan twin"
}
puts "swapped $swapped flip-flops, $unscanned reset synchronizer flops left plain"

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/scan_swap.odb
write_def $::env(RESULTS)/scan_swap.def
