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
