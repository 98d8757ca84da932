# ----------------------------------------------------------------------
# lib.tcl    Procedures shared by the layout scripts
# ----------------------------------------------------------------------

# The callers set ::platform (the kit's platform folder) and ::results
# (the level's build folder).

# ----------------------------------------------------------------------
# Cells and views
# ----------------------------------------------------------------------

# Technology, cells and SRAM of one corner (SS, TT or FF) or of several,
# each then a timing corner of its own. Block views of a hardened
# partition follow the SRAM, each named with %s in place of the corner.
proc read_cells {corners {block_lefs {}} {block_libs {}}} {
    set lef_dir $::platform/lef
    set lib_dir $::platform/lib/NLDM

    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/fakeregfile_128x64.lef
    foreach lef $block_lefs {
        read_lef $lef
    }

    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach vt {LVT SLVT} {
            lappend files \
                $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        lappend files $lib_dir/fakeregfile_128x64.lib
        foreach template $block_libs {
            lappend files [format $template $corner]
        }
        foreach file $files {
            if {$several} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Cells that repair may not use: flops without a scan twin, latches,
# and the platform's weak sizes.
proc set_flow_dont_use {} {
    set_dont_use {
        DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQNx*_ASAP7_75t_*
        DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*    *x1p*_ASAP7_75t_*
        *xp*_ASAP7_75t_*
    }
}

# The flow times shift and capture together, so that shift paths get
# hold repair, and sign-off holds scan_en per mode. Setup from scan_en is
# left out here because it counts only in shift mode, at 10 ns.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# The least x from the given one at which an R0 SRAM's west pin edge
# (0.024 um wide on M4) lies between two M3 tracks, 10 nm past one. An MY
# SRAM abutting it then has its east pin edge 2 nm past a track. With a
# track inside a pin the router drops a via there whose M4 enclosure
# breaks corner spacing to the SRAM's own M4 rails.
proc clear_of_tracks {x} {
    set pitch 0.036
    set phase [expr {0.009 + 0.010}]
    expr {ceil(($x - $phase) / $pitch - 1e-6) * $pitch + $phase}
}

# An M5 obstruction over the pin edge of each SRAM keeps the router from
# dropping vias onto the pins from above: the enclosure of such a via on
# M4 reaches the SRAM's own M4 rails, 24 nm past the pins.
proc keep_vias_off_sram_pins {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M5]
    set strip [ord::microns_to_dbu 0.1]
    foreach sram [instances_of fakeregfile_128x64] {
        set box [$sram getBBox]
        if {[$sram getOrient] eq "MY"} {
            odb::dbObstruction_create $block $layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
        } else {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
        }
    }
}

# Area of cells and macros in um2, each flop counted as its scan twin.
proc design_area {} {
    set db    [ord::get_db]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin   [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
    }
    return $area
}

# The scan flop that replaces a plain one, or nothing.
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Names of the ports that match any of the glob patterns.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

# The port that a clock pin hangs from, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Placed instances of a master pattern, sorted by name.
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# One line of figures a stage, as name=value words, into figures.txt.
# Slack is left out before placement.
proc record_figures {stage {timed 1}} {
    set block [ord::get_db_block]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set cells 0
    set slvt  0
    set area  0.0
    set fixed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size   [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
        if {[$master isBlock]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]

    set line [list stage=$stage cells=$cells \
        cell_area=[format %.1f $area] \
        utilization=[format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]] \
        slvt_pct=[format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
    if {$timed} {
        lappend line wns=[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
            tns=[format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
            hold_wns=[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    set channel [open $::results/figures.txt a]
    puts $channel [join $line " "]
    close $channel
    puts "figures: [join $line " "]"
}

# The floorplan's own settings, as name value lines, for the floorplan
# check.
proc record_settings {settings} {
    set channel [open $::results/settings.txt w]
    foreach {name value} $settings {
        puts $channel [format "%-18s %s" $name $value]
    }
    close $channel
}
