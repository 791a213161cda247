# ==========================================================================
# scan_chains.tcl  Scan chains stitched by placement
# ==========================================================================

# Stitches the placed scan flops into as many chains as there are input
# ports, each chain a compact part of the die. Flops are walked in rows of
# band_height um, west to east and back, and the walk is cut into equal
# parts. scan_in[k] feeds chain k and its last flop drives scan_out[k].
proc stitch_scan_chains {flops scan_inputs scan_outputs {band_height 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]

    # Serpentine order
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along [$flop getName] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }]

    set chains [llength $scan_inputs]
    set total [llength $ordered]
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $total / $chains}]
        set last [expr {($k + 1) * $total / $chains - 1}]

        # Chain input
        set input [$block findBTerm [lindex $scan_inputs $k]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$input getName]]
            $input connect $net
        }

        # Each flop's scan input from the one before
        for {set i $first} {$i <= $last} {incr i} {
            set flop [lindex $ordered $i]
            set scan_pin [$flop findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
        }

        # Chain output, taken off its tie cell
        set output [$block findBTerm [lindex $scan_outputs $k]]
        set old_net [$output getNet]
        if {$old_net ne "NULL"} {
            $output disconnect
            set loads [lmap iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else continue
            }]
            if {![llength $loads] && ![llength [$old_net getBTerms]]} {
                foreach iterm [$old_net getITerms] {
                    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
                odb::dbNet_destroy $old_net
            }
        }
        $output connect $net
        puts "scan chain $k: [expr {$last - $first + 1}] flops"
    }
}

# Gates each chain output with scan_mode, so that the port reads 0 in
# functional mode, as the RTL ties it, rather than the unknown value of a
# last flop without reset. The gate stands beside that flop.
proc gate_scan_outputs {scan_outputs} {
    set block [ord::get_db_block]
    set and_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set scan_mode [[$block findBTerm scan_mode] getNet]

    # Behind a port buffer the gates take its output, so that the port
    # keeps a single buffer as its load.
    set loads [lmap iterm [$scan_mode getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    set first_load [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first_load getMaster] getName]]} {
        set scan_mode [[$first_load findITerm Y] getNet]
    }

    foreach port $scan_outputs {
        set output [$block findBTerm $port]
        set chain_net [$output getNet]
        set last_flop [[$chain_net getFirstOutput] getInst]
        set name [string map {[ _ ] {}} $port]

        set gated_net [odb::dbNet_create $block ${name}_gated]
        $output disconnect
        $output connect $gated_net

        set gate [odb::dbInst_create $block $and_gate ${name}_gate]
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $scan_mode
        [$gate findITerm Y] connect $gated_net
        lassign [$last_flop getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts "$port gated by scan_mode after [$last_flop getName]"
    }
    global_connect
}
