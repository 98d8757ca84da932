# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, one clock each
# ----------------------------------------------------------------------

# The caller sets scan_chains: one {clock_port chain_bit} pair a chain.
# The flops of each clock are cut into vertical strips, one a chain, and
# each strip is walked from the south edge up in 5.4 um bands, turning at
# each band. Chains invert, since the scan flop has only QN.

set block [ord::get_db_block]
set band  [ord::microns_to_dbu 5.4]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# The net on an output pin, made if the pin is open.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net  [odb::dbNet_create [ord::get_db_block] scan_[$inst getId]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which now has no load.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend flops_by_clock [clock_port [$inst findITerm CLK]] $inst
}
dict for {clock flops} $flops_by_clock {
    puts "scan flops on '$clock': [llength $flops]"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set report [open $results/scan_chains.txt w]
dict for {clock flops} $flops_by_clock {
    set bits {}
    foreach chain $scan_chains {
        if {[lindex $chain 0] eq $clock} {
            lappend bits [lindex $chain 1]
        }
    }
    if {![llength $bits]} {
        error "no scan chain is planned for the [llength $flops] flops on clock '$clock'"
    }

    set by_x  [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set count [llength $by_x]
    set strips [llength $bits]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set keyed {}
        foreach flop [lrange $by_x $first $last] {
            lassign [$flop getLocation] x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        set bit      [lindex $bits $strip]
        set scan_in  [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in_$bit]
            $scan_in connect $previous
        }
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [output_net [$flop findITerm QN]]
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$old ne "NULL"} {
            remove_dead_drivers $old
        }

        puts $report "chain $bit clock $clock length [llength $order]"
        foreach flop $order {
            puts $report "  [$flop getName]"
        }
    }
}
close $report
