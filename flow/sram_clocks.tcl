# ----------------------------------------------------------------------
# sram_clocks.tcl    SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# The caller took the pins off before the tree and lists them in
# sram_clocks as {iterm net} pairs. Each SRAM gets a buffer of its own
# beside its clock pins, fed from the tree above the nearest leaf
# buffer, so that it is clocked with the registers. The two
# pins load it with 50 fF, so it is the strongest clock buffer. Only
# buffers are followed from the pins' own clock net, so that no clock
# gate comes between.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Leaf buffers of the tree below a net: buffers that drive registers.
proc leaf_buffers {root} {
    set leaves  {}
    set pending [list $root]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                set drives_register 1
            } elseif {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set driver [net_driver $net]
        if {$drives_register && $driver ne ""} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

set pins_by_sram [dict create]
set feeds        [dict create]
set buffers      [dict create]
foreach {iterm root} $sram_clocks {
    dict lappend pins_by_sram [[$iterm getInst] getName] $iterm $root
}

dict for {name pins} $pins_by_sram {
    lassign $pins first root
    lassign [$first getAvgXY] found x y

    set best     ""
    set distance 0
    foreach leaf [leaf_buffers $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $span < $distance} {
            set best     $leaf
            set distance $span
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of the tree for $name"
    }
    # Feed two levels above the leaf where the tree has them. The long feed
    # wire and the 50 fF of the pins cost about a level's delay, so the
    # SRAM is clocked about one level ahead of its registers. That buys the
    # hold that its inputs need (50 ps) out of write-path setup, which has
    # over 600 ps in hand. The nets from the leaf's input up are kept, so
    # that the feed can move down again below.
    set feed  [[$best findITerm A] getNet]
    set chain [list $feed]
    foreach step {1 2} {
        set driver [net_driver $feed]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        lappend chain $feed
    }
    dict set feeds $name $chain

    set loads {}
    foreach {iterm net} $pins {
        $iterm connect $feed
        lappend loads "$name/[[$iterm getMTerm] getName]"
    }
    # The buffer stands 1.5 um out from the pin edge, past the row keep-out.
    set box  [[$first getInst] getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1.5 : 1.5}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock -net_name sram_clock
    dict set buffers $name [[net_driver [$first getNet]] getInst]
    puts "sram clock: $name from [$feed getName], beside leaf [$best getName]\
        [format %.1f [ord::dbu_to_microns $distance]] um away"
}

# ----------------------------------------------------------------------
# Lead
# ----------------------------------------------------------------------

# Where the tree is shallow near an SRAM, two levels up lie near the root,
# and the SRAM came 100 ps ahead of the latest register, the whole skew
# limit. While an SRAM's clock pin is more than 75 ps ahead of the latest
# register at SS, its buffer takes the next net down, but never the
# leaf's own output. The other 25 ps are for the top's registers and for
# the routed tree, which came out within 20 ps of this estimate.
set skew_share 75.0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    set moved 0
    dict for {name buffer} $buffers {
        set chain [dict get $feeds $name]
        set ahead [expr {$latest - [get_property [get_pins $name/rclk] arrival_max_rise]}]
        set input [$buffer findITerm A]
        set index [lsearch -exact $chain [$input getNet]]
        puts [format "sram clock: %s %.1f ps ahead of the latest register from %s" $name $ahead [[$input getNet] getName]]
        if {$ahead > $skew_share && $index > 0} {
            $input disconnect
            $input connect [lindex $chain [expr {$index - 1}]]
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
