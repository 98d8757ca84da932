# ----------------------------------------------------------------------
# eco.tcl    Metal-only ECO: spare binding on the routed partition
# ----------------------------------------------------------------------

set base     $::env(BASE)
set start_db $base/final.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_recon/setup.tcl
source $results/cones.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Nets whose pins change, rerouted by the route stage
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc square {inst place} {
    lassign [centre $inst] x y
    lassign $place px py
    expr {double($x - $px) * ($x - $px) + double($y - $py) * ($y - $py)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A tie net is driven by a tie cell.
proc is_tie {net} {
    set driver [driver_of $net]
    expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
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
# count. Nets driven by hold buffers are passed over, because a load on
# the port buffer slowed every path from the port.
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

# ----------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------

# A spare is free while its output is open (a flop: while its D is
# tied). Spare flops are already clock sinks and chain links.
set free [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        lappend tie_cells $inst
        continue
    }
    if {[string match TIE* $master]} {
        continue
    }
    if {[string match SDFH* $master]} {
        set usable [is_tie [[$inst findITerm D] getNet]]
    } else {
        set output [$inst findITerm Y]
        set usable [expr {[$output getNet] eq "NULL" || [loads_of [$output getNet]] == 0}]
    }
    if {$usable} {
        dict lappend free $master $inst
    }
}
puts "eco: [llength [concat {*}[dict values $free]]] free spares in [llength $tie_cells] groups"

# The free spare of a master nearest to a place, taken out of the
# inventory given.
proc nearest_spare {inventory_name master place} {
    upvar $inventory_name inventory
    if {![dict exists $inventory $master] || ![llength [dict get $inventory $master]]} {
        error "no free spare $master is left"
    }
    set best ""
    foreach inst [dict get $inventory $master] {
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    set left [lsearch -all -inline -not -exact [dict get $inventory $master] $best]
    dict set inventory $master $left
    return $best
}

proc nearest_tie {place} {
    set best ""
    foreach inst $::tie_cells {
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    [$best findITerm L] getNet
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The changed registers that the base has keep their cells and take new
# D inputs. Each new one is bound to the free spare flop nearest to the
# registers that the cones read.
set old_inputs {}
set bound [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach entry $eco_registers {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
        dict set bound [lindex $entry 0] $inst
    }
}
foreach token [lsort -unique [regexp -all -inline {register:[^\s\}]+} [concat $eco_registers $eco_cells]]] {
    set name [string range $token 9 end]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count} {
    error "none of the registers that the cones read is in the base layout"
}
set anchor_place [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

foreach entry $eco_registers {
    lassign $entry name master input
    if {![dict exists $bound $name]} {
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "no scan flop for $master ($name)"
        }
        set twin [regsub {_(L|SL)$} $twin _L]
        dict set bound $name [nearest_spare free $twin $anchor_place]
    }
}

# A net of the cone file: a register's output, a port or a new net
proc cone_net {token place} {
    if {[regexp {^register:(.*)$} $token -> name]} {
        if {![dict exists $::bound $name]} {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "no register $name in the layout"
            }
            dict set ::bound $name $inst
        }
        return [output_net [[dict get $::bound $name] findITerm QN]]
    }
    if {[regexp {^port:(.*)$} $token -> name]} {
        return [port_copy $name $place]
    }
    set net [$::block findNet $token]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $token]
    }
    return $net
}

# ----------------------------------------------------------------------
# Gate binding
# ----------------------------------------------------------------------

# Each gate goes to the free spare of its master nearest to the mean
# place of what it connects to. Places of gates still to be bound are
# those of the last round, so the binding settles over a few rounds.
set place_of  [dict create]
set target_of [dict create]
foreach entry $eco_cells {
    dict set place_of [lindex $entry 0] $anchor_place
}
foreach entry $eco_registers {
    dict set place_of [lindex $entry 2] [centre [dict get $bound [lindex $entry 0]]]
}

proc token_place {token place} {
    if {[regexp {^register:(.*)$} $token -> name]} {
        set inst [expr {[dict exists $::bound $name] ? [dict get $::bound $name] : [$::block findInst $name]}]
        return [centre $inst]
    }
    if {[regexp {^port:(.*)$} $token -> name]} {
        set driver [driver_of [port_copy $name $place]]
        return [expr {$driver eq "" ? $place : [centre [$driver getInst]]}]
    }
    return ""
}

for {set round 0} {$round < 6} {incr round} {
    set inventory $free
    set binding [dict create]
    foreach entry $eco_cells {
        lassign $entry name master pins
        set here [dict get $place_of $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach {pin token} $pins {
            set where [token_place $token $here]
            if {$where eq ""} {
                foreach other $eco_cells {
                    if {[lindex $other 0] ne $name && [lsearch -exact [lindex $other 2] $token] >= 0} {
                        set where [dict get $place_of [lindex $other 0]]
                        lassign $where x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
                foreach register $eco_registers {
                    if {[lindex $register 2] eq $token} {
                        lassign [centre [dict get $bound [lindex $register 0]]] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
                continue
            }
            lassign $where x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set spare [nearest_spare inventory $master $target]
        dict set binding $name $spare
        dict set target_of $name $target
        dict set place_of $name [centre $spare]
    }

    # Two gates of one master swap their spares, or a gate takes a nearer
    # free one, while that lowers the sum of squared distances. Squares
    # keep one gate from being left far out.
    set improved 1
    while {$improved} {
        set improved 0
        foreach first $eco_cells {
            lassign $first a master
            set target_a [dict get $target_of $a]
            foreach candidate [dict get $inventory $master] {
                set spare_a [dict get $binding $a]
                if {[square $candidate $target_a] < [square $spare_a $target_a]} {
                    set others [lsearch -all -inline -not -exact [dict get $inventory $master] $candidate]
                    dict set inventory $master [linsert $others end $spare_a]
                    dict set binding $a $candidate
                    set improved 1
                }
            }
            foreach second $eco_cells {
                lassign $second b other_master
                if {$b eq $a || $other_master ne $master} {
                    continue
                }
                set spare_a  [dict get $binding $a]
                set spare_b  [dict get $binding $b]
                set target_b [dict get $target_of $b]
                set before [expr {[square $spare_a $target_a] + [square $spare_b $target_b]}]
                set after  [expr {[square $spare_b $target_a] + [square $spare_a $target_b]}]
                if {$after < $before} {
                    dict set binding $a $spare_b
                    dict set binding $b $spare_a
                    set improved 1
                }
            }
        }
    }
    foreach entry $eco_cells {
        dict set place_of [lindex $entry 0] [centre [dict get $binding [lindex $entry 0]]]
    }
}
set free $inventory

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Each bound pin leaves its tie net for the cone's net. The spare and
# its tie net lose their dont_touch, which would refuse the change.
proc rewire {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

foreach entry $eco_cells {
    lassign $entry name master pins
    set spare [dict get $binding $name]
    $spare setDoNotTouch 0
    foreach {pin token} $pins {
        rewire [$spare findITerm $pin] [cone_net $token [centre $spare]]
    }
    set gap [expr {[distance [centre $spare] [dict get $target_of $name]] / double($dbu)}]
    puts "eco: $name $master on [$spare getName], [format %.1f $gap] um from its connections' mean"
}

foreach entry $eco_registers {
    lassign $entry name master input
    set inst [dict get $bound $name]
    set pin  [$inst findITerm D]
    if {![string match spare_* [$inst getName]]} {
        lappend old_inputs [$pin getNet]
    }
    rewire $pin [cone_net $input [centre $inst]]
    puts "eco: $name on [$inst getName]"
}

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# A gate left without loads stays in its place. Its output is left open
# and its inputs go to the nearest tie net, so that none floats. Its
# input nets are followed back in the same way.
set retired {}
proc retire {net} {
    if {[loads_of $net] || [$net isSpecial]} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [is_tie $net]} {
        return
    }
    touch $net
    $driver disconnect
    set tie [nearest_tie [centre $inst]]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            rewire $iterm $tie
        }
    }
    lappend ::retired "[$inst getName] [[$inst getMaster] getName]"
    puts "eco: [$inst getName] retired, inputs on [$tie getName]"
    foreach input [lsort -unique $inputs] {
        retire $input
    }
}
foreach net $old_inputs {
    retire $net
}

# Nets left with no pins are removed, and touched nets keep no wires.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    } else {
        $net setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------
# Record and edited design
# ----------------------------------------------------------------------

set record [open $results/eco.rpt w]
puts $record "bound [expr {[dict size $binding] + [llength $eco_registers]}]"
foreach entry $eco_registers {
    set inst [dict get $bound [lindex $entry 0]]
    puts $record "  [lindex $entry 0] [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $eco_cells {
    set inst [dict get $binding [lindex $entry 0]]
    puts $record "  [lindex $entry 0] [$inst getName] [[$inst getMaster] getName]"
}
puts $record "retired [llength $retired]"
foreach line $retired {
    puts $record "  $line"
}
puts $record "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $record "  $name"
}
close $record

set channel [open $results/eco.nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

puts "eco: [dict size $binding] gates and [llength $eco_registers] registers bound,\
    [llength $retired] gates retired, [dict size $touched] nets to route"

write_db  $results/edit.odb
write_def $results/edit.def
