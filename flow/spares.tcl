# ----------------------------------------------------------------------
# spares.tcl    Spare cell groups for metal-only changes
# ----------------------------------------------------------------------

# The caller sets spare_radius and spare_pin_band in um, spare_clock,
# the port of the functional clock, and spare_other_clocks, ports that
# get one group of their own beside their registers. In a group one
# tie-low cell feeds every gate input and flop D, and outputs are open.
# The flops take their clock port's net, so that the tree takes them as
# sinks, and scan_en, so that the chains take them. Every cell is fixed.
# Gates, ties and tie nets are dont_touch. The flops are not, since the
# tree builder, the chains and hold repair must connect to them.

# One group: the reset and enable logic of two new registers, a few gates
# of function, a hold cell, the two scan flops and a spare tie-high
set spare_mix {
    INVx1_ASAP7_75t_L    4    BUFx2_ASAP7_75t_L   1
    NAND2x1_ASAP7_75t_L  2    NOR2x1_ASAP7_75t_L  2
    AOI21x1_ASAP7_75t_L  1    OAI21x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L   2    XNOR2x1_ASAP7_75t_L 1
    HB1xp67_ASAP7_75t_L  1    SDFHx1_ASAP7_75t_L  2
    TIEHIx1_ASAP7_75t_L  1
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set radius [expr {round($spare_radius * $dbu)}]
set band   [expr {round($spare_pin_band * $dbu)}]

# ----------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------

# Row segments by their y, and the x spans that fixed cells, blockages
# and macro pin bands take on each.
set rows [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]

set taken [dict create]
set first_row [lindex $row_ys 0]
proc take {x_min y_min x_max y_max} {
    set y [expr {$::first_row + (($y_min - $::first_row) / $::row_height) * $::row_height}]
    for {} {$y < $y_max} {incr y $::row_height} {
        if {$y + $::row_height > $y_min && [dict exists $::rows $y]} {
            dict lappend ::taken $y [list $x_min $x_max]
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A macro whose signal pins all lie on one edge keeps a band of rows in
# front of that edge for the hold cells of its inputs. Partitions, with
# pins on several edges, keep none.
set bands {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box   [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set gaps [list \
            west  [expr {[$pin xMin] - [$box xMin]}] \
            east  [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] \
            north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict set edges $nearest 1
    }
    if {[dict size $edges] != 1} {
        if {[string match fakeregfile* [$master getName]]} {
            error "spares: [$inst getName] has pins on [dict size $edges] edges, so no pin band"
        }
        continue
    }
    switch [dict keys $edges] {
        west  {set area [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]}
        east  {set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]}
        south {set area [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]}
        north {set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]}
    }
    lappend bands $area
    take {*}$area
}
puts "spares: [llength $bands] macro pin bands of $spare_pin_band um"

proc in_band {x y} {
    foreach area $::bands {
        lassign $area x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Sample points of the logic rows
# ----------------------------------------------------------------------

# Registers as the first placement left them, bucketed by the radius
set buckets [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend buckets [list [expr {$x / $radius}] [expr {$y / $radius}]] [list $x $y]
    }
}

proc near_register {x y} {
    set column [expr {$x / $::radius}]
    set line   [expr {$y / $::radius}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
            if {![dict exists $::buckets $key]} {
                continue
            }
            foreach point [dict get $::buckets $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::radius} {
                    return 1
                }
            }
        }
    }
    return 0
}

# One point every eight row heights along every eighth row, outside the
# pin bands and within the radius of a register. Rows that hold only
# buffers, such as the top's west margin, get no group.
set step    [expr {8 * $row_height}]
set samples {}
foreach y [lmap y $row_ys {expr {(($y - [lindex $row_ys 0]) / $row_height) % 8 == 4 ? $y : [continue]}}] {
    set centre_y [expr {$y + $row_height / 2}]
    foreach segment [dict get $rows $y] {
        lassign $segment x_min x_max
        for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
            if {![in_band $x $centre_y] && [near_register $x $centre_y]} {
                lappend samples [list $x $centre_y]
            }
        }
    }
}
if {![llength $samples]} {
    error "spares: no logic rows found"
}

proc nearest_sample {x y} {
    set best ""
    set best_distance 0
    foreach sample $::samples {
        lassign $sample sample_x sample_y
        set distance [expr {hypot($sample_x - $x, $sample_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sample
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------

# A square lattice of pitch radius x sqrt(2), stretched to fit the core
# in whole steps, has every point of the core within the radius. Lattice
# points off the rows move to the nearest row point if one lies within
# half a pitch, and are dropped otherwise. Row points then left beyond
# the radius, in narrow channels, get groups of their own.
set core    [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($radius * sqrt(2))))}]
set lines   [expr {int(ceil([$core dy] / ($radius * sqrt(2))))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
set reach   [expr {0.5 * sqrt(2) * $radius}]

set places {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
        lassign [nearest_sample $x $y] sample distance
        if {$distance > $reach} {
            continue
        }
        set crowded 0
        foreach place $places {
            if {hypot([lindex $place 0] - [lindex $sample 0], [lindex $place 1] - [lindex $sample 1]) < $reach} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend places $sample
        }
    }
}
set lattice [llength $places]

foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach place $places {
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $radius} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend places $sample
    }
}
puts "spares: [llength $places] groups, $lattice from a ${columns} x ${lines} lattice, [expr {[llength $places] - $lattice}] added for uncovered rows"

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# The free site run of a width nearest to a point, over the rows within
# eight rows of it.
proc free_site {width x y} {
    set best ""
    set best_cost 0
    foreach row_y $::row_ys {
        if {abs($row_y + $::row_height / 2 - $y) > 8 * $::row_height} {
            continue
        }
        set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
        foreach segment [dict get $::rows $row_y] {
            lassign $segment x_min x_max orient
            set sites [expr {($x_max - $x_min) / $::site_width}]
            set first [expr {round(($x - $width / 2 - $x_min) / double($::site_width))}]
            for {set offset 0} {$offset < $sites} {incr offset} {
                foreach site [list [expr {$first - $offset}] [expr {$first + $offset}]] {
                    set left  [expr {$x_min + $site * $::site_width}]
                    set right [expr {$left + $width}]
                    if {$site < 0 || $right > $x_max} {
                        continue
                    }
                    set clear 1
                    foreach span $spans {
                        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} {
                        continue
                    }
                    set cost [expr {hypot($left + $width / 2 - $x, $row_y + $::row_height / 2 - $y)}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $left $row_y $orient]
                        set best_cost $cost
                    }
                    break
                }
                if {$best ne "" && $offset * $::site_width > $best_cost} {
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site of [expr {$width / double($::dbu)}] um near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
    }
    return $best
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "spares: no net on scan_en"
}
set clocked {}
foreach place $places {
    lappend clocked [list {*}$place $spare_clock]
}

# A group for each other clock, at the row point nearest the mean place
# of its registers
foreach clock $spare_other_clocks {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [clock_port $pin] eq $clock} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "spares: no register on $clock"
    }
    set sample [lindex [nearest_sample [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 0]
    lappend clocked [list {*}$sample $clock]
}

set cells [list [list TIELOx1_ASAP7_75t_L tie_low]]
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master [string tolower [lindex [split $master _] 0]]_$index]
    }
}

set group 0
foreach entry $clocked {
    lassign $entry x y clock
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
        error "spares: no net on $clock"
    }
    set prefix [format spare_%02d $group]
    set tie    [odb::dbNet_create $block ${prefix}_low]

    foreach cell $cells {
        lassign $cell master_name suffix
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        lassign [free_site [$master getWidth] $x $y] left bottom orient
        set spread [expr {hypot($left + [$master getWidth] / 2 - $x, $bottom + $row_height / 2 - $y) / $dbu}]
        if {$spread > 3.0} {
            error "spares: ${prefix}_$suffix lands [format %.1f $spread] um from its group's place"
        }
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}]]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                if {$master_name eq "TIELOx1_ASAP7_75t_L" && [$iterm isOutputSignal]} {
                    $iterm connect $tie
                }
                continue
            }
            switch [$mterm getName] {
                CLK     {$iterm connect $clock_net}
                SE      {$iterm connect $enable}
                SI      {}
                default {$iterm connect $tie}
            }
        }
        if {![string match SDFH* $master_name]} {
            $inst setDoNotTouch 1
        }
    }
    $tie setDoNotTouch 1
    incr group
}
global_connect

set report [open $results/spares.txt w]
puts $report "# group x_um y_um clock cells"
set group 0
foreach entry $clocked {
    lassign $entry x y clock
    puts $report [format "spare_%02d %.2f %.2f %s %d" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $clock [llength $cells]]
    incr group
}
close $report
puts "spares: [llength $clocked] groups of [llength $cells] cells"
