# ----------------------------------------------------------------------
# eco.tcl    Functional ECO on the routed partition
# ----------------------------------------------------------------------

set base     $::env(BASE)
set start_db $base/final.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_recon/setup.tcl

set_wire_rc -clock -layer M5
source $results/cones.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Nets whose pins change, rerouted at the end
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# The net on an output pin, made if the pin is open
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net  [odb::dbNet_create $::block eco_[$inst getId]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

# Of the nets that carry a port's value through its buffer tree, the one
# whose driver is nearest to the place given. The tree is walked through
# buffers and inverters alike, and only nets of the port's own polarity
# count. Nets driven by hold buffers are passed over, because the port
# buffer is one and a load on it slowed every path from the port.
proc port_copy {port place} {
    set net  [[$::block findBTerm $port] getNet]
    set best $net
    set best_distance ""
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current parity]
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set copy [[$inst findITerm Y] getNet]
            if {$copy eq "NULL"} {
                continue
            }
            set copy_parity [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            lappend queue $copy $copy_parity
            if {$copy_parity || [string match HB* $master]} {
                continue
            }
            set gap [distance [centre $inst] $place]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $copy
                set best_distance $gap
            }
        }
    }
    return $best
}

# A net of the cone file: a register's output, a port or a new net
proc cone_net {token} {
    if {[regexp {^register:(.*)$} $token -> name]} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "no register $name in the layout"
        }
        return [output_net [$inst findITerm QN]]
    }
    if {[regexp {^port:(.*)$} $token -> name]} {
        return [port_copy $name $::anchor_place]
    }
    set net [$::block findNet $token]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $token]
    }
    return $net
}

# Removes the gates behind a net that has lost its last load, and so on
# back to registers and ports.
proc sweep {net} {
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
    set inputs {}
    foreach inst $drivers {
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            return
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm isInputSignal] || ![$iterm isOutputSignal]} {
                continue
            }
            if {$other ne $net && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
                return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        touch $input
        sweep $input
    }
}

# ----------------------------------------------------------------------
# Fill out, routes open for edits
# ----------------------------------------------------------------------

# The fillers go, and come back after placement wherever no new cell
# stands, under their own names.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The changed registers that the base already has keep their cells and
# take new D inputs. The others are made as scan flops, as the base's
# scan swap makes them, at the first one's place for now.
set added   {}
set removed {}
set old_inputs {}
set anchor ""
foreach entry $eco_registers {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL" && $anchor eq ""} {
        set anchor $inst
    }
}
if {$anchor eq ""} {
    error "none of the changed registers is in the base layout"
}
set anchor_place [centre $anchor]

foreach entry $eco_registers {
    lassign $entry name master input
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "no scan flop for $master ($name)"
        }
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        $inst setLocation {*}[$anchor getLocation]
        $inst setPlacementStatus PLACED
        lappend added $inst
    } else {
        set pin [$inst findITerm D]
        lappend old_inputs [$pin getNet]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot make $name ($master)"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin token} $pins {
        set net [cone_net $token]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

foreach entry $eco_registers {
    lassign $entry name master input
    set net [cone_net $input]
    [[$block findInst $name] findITerm D] connect $net
    touch $net
}

foreach net $old_inputs {
    touch $net
    sweep $net
}
global_connect

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean place of what it connects to, nets of
# over 16 pins aside. Every other cell is locked while the new ones are
# legalized, so that none of them moves.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [centre [$other getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            set master [$inst getMaster]
            $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                [expr {$sum_y / $count - [$master getHeight] / 2}]
        }
    }
}

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

# ----------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------

# A new flop takes the clock leaf, scan enable and chain place of the
# nearest scan flop of the base, and enters the chain just ahead of it.
set chain_clock   [dict create]
set chain_members [dict create]
set chain_of      [dict create]
set report [open $base/scan_chains.txt]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length \d+$} $line -> bit clock]} {
        dict set chain_clock $bit $clock
        dict set chain_members $bit {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chain_members $bit [string trim $line]
        dict set chain_of [string trim $line] $bit
    }
}
close $report

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0
        && [dict exists $chain_of [$inst getName]]} {
        lappend scan_flops $inst
    }
}

foreach inst $added {
    if {![is_register $inst]} {
        continue
    }
    set place [centre $inst]
    set nearest ""
    foreach flop $scan_flops {
        set gap [distance [centre $flop] $place]
        if {$nearest eq "" || $gap < $nearest_distance} {
            set nearest $flop
            set nearest_distance $gap
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }

    set scan_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    set output [output_net [$inst findITerm QN]]
    [$nearest findITerm SI] connect $output
    touch $scan_in
    touch $output

    set bit     [dict get $chain_of [$nearest getName]]
    set members [dict get $chain_members $bit]
    set index   [lsearch -exact $members [$nearest getName]]
    dict set chain_members $bit [linsert $members $index [$inst getName]]
    dict set chain_of [$inst getName] $bit
    lappend scan_flops $inst
    puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName] ahead of [$nearest getName] in chain $bit"
}

set report [open $results/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $chain_members]] {
    set members [dict get $chain_members $bit]
    puts $report "chain $bit clock [dict get $chain_clock $bit] length [llength $members]"
    foreach name $members {
        puts $report "  $name"
    }
}
close $report

# ----------------------------------------------------------------------
# Timing of the new logic on placed wires
# ----------------------------------------------------------------------

estimate_parasitics -placement
set new_registers [lmap entry $eco_registers {get_pins [lindex $entry 0]/D}]
report_checks -path_delay max -to $new_registers -group_path_count 4 > $results/eco.place.setup.rpt
report_checks -path_delay min -to $new_registers -group_path_count 4 > $results/eco.place.hold.rpt
report_checks -path_delay max -from [lmap entry $eco_registers {get_cells [lindex $entry 0]}] \
    -group_path_count 4 >> $results/eco.place.setup.rpt

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $results/eco.congestion.rpt

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $results/eco.drc.rpt -verbose 1

# The kit's LEF has neither antenna rules nor a diode cell, so nothing is
# repaired here. A violation, under another kit's rules, stops the stage.
set violations [check_antennas -report_file $results/eco.antenna.rpt]
puts "eco: $violations antenna violations"
if {$violations != 0} {
    error "$violations antenna violations after the route, see eco.antenna.rpt"
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

set new_boxes [lmap inst $added {$inst getBBox}]
set refilled 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set y_max [expr {$y + [$cell getHeight]}]
    set clear 1
    foreach box $new_boxes {
        if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr refilled
    }
}
puts "eco: [expr {[llength $fillers] - $refilled}] of [llength $fillers] fillers gave way"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------
# Record of the edit
# ----------------------------------------------------------------------

set record [open $results/eco.rpt w]
puts $record "added [llength $added]"
foreach inst $added {
    puts $record "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $record "removed [llength $removed]"
foreach line $removed {
    puts $record "  $line"
}
puts $record "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $record "  $name"
}
close $record
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets rerouted"

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef  $results/final.spef
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
        > $results/final.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $results/final.hold.$corner.rpt
    report_checks -corner $corner -path_delay max -to $new_registers -group_path_count 4 > $results/eco.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -to $new_registers -group_path_count 4 > $results/eco.hold.$corner.rpt
}
report_tns
report_wns
record_figures eco

# The changed logic needed no repair at this patch. A later patch that
# misses on it stops here rather than at sign-off.
foreach corner $corners {
    foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths -to $new_registers -path_delay $delay -corner $corner \
                -group_path_count 20 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts "eco: $corner $delay slack into the changed registers [format %.1f $worst] ps"
        if {$worst < 0} {
            error "the changed registers miss $delay timing at $corner by [format %.1f [expr {-$worst}]] ps"
        }
    }
}

# The copy for the equivalence check has no scan outputs, as at the base.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/final.eq.v
