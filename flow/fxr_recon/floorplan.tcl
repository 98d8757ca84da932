# ----------------------------------------------------------------------
# floorplan.tcl    Partition outline, macros, pins and taps
# ----------------------------------------------------------------------

source flow/fxr_recon/setup.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core is 2.5 times as wide as tall at 54% utilization, scan flops
# counted. Its north edge lies a whole number of 2.16 um steps (eight
# rows and 45 M4 tracks) above the die's origin, so that the SRAMs flush
# with it keep their pins on track. The die adds 2.16 um on each side.
# The deep buffer's die-area goal leaves no room for that margin on the
# north and south edges (design plan, section 13.6), so
# PARTITION_MARGIN_Y may narrow it to a whole number of 0.54 um (two
# rows, 15 M2 tracks); the core's height is then a whole number of rows
# but no whole step. The cells' rails and implants need some margin,
# since the block's shapes must stay inside its outline.
set utilization 0.54
set aspect      2.5
set step        2.16
set margin_x    2.16
set margin_y    [expr {[info exists ::env(PARTITION_MARGIN_Y)] ? $::env(PARTITION_MARGIN_Y) : 2.16}]
set site_width  0.054
if {$margin_y <= 0 || abs($margin_y / 0.54 - round($margin_y / 0.54)) > 1e-6} {
    error "PARTITION_MARGIN_Y of $margin_y um is not a positive whole number of 0.54 um"
}

set core_area   [expr {[design_area] / $utilization}]
set core_top    [snap [expr {$margin_y + sqrt($core_area / $aspect)}] $step]
set core_height [expr {$core_top - $margin_y}]
set core_width  [snap [expr {$core_area / $core_height}] $site_width]

# A released outline (PARTITION_CORE, width and height in um) is kept
# through later netlist changes, so that the top, its pins and the
# SRAMs' places on the tracks stay as released. A change that takes
# the utilization a point away from the target needs a new outline.
if {[info exists ::env(PARTITION_CORE)]} {
    lassign $::env(PARTITION_CORE) core_width core_height
    set core_top [expr {$margin_y + $core_height}]
    set filled   [expr {[design_area] / ($core_width * $core_height)}]
    if {abs($filled - $utilization) > 0.01} {
        error "released core $core_width x $core_height um is [format %.1f [expr {100 * $filled}]]% full, against [expr {100 * $utilization}]%"
    }
}
puts "core $core_width x $core_height um for [format %.0f [design_area]] um2"

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin_x

# ----------------------------------------------------------------------
# Elastic buffer macros
# ----------------------------------------------------------------------

# Back-to-back pairs against the north edge, mid-width, with an 18 um
# channel between facing pin edges: two pairs in the base, four in the
# deep buffer. Pins sit on the west edge in R0, so the outer pin edges
# face the input logic on the west and the read logic on the east. The
# channel is 18.02 um, so that every pair stands on the M3 tracks as
# the first does.
set channel 18.02
set macros  [instances_of fakeregfile_128x64]
if {[llength $macros] ni {4 8}} {
    error "expected four or eight elastic buffer macros, found [llength $macros]"
}
set macro_count  [llength $macros]
set macro_width  [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set row_width    [expr {$macro_count * $macro_width + ($macro_count / 2 - 1) * $channel}]
# Flush with the core's north edge. The macro's height is a whole number
# of M4 tracks, so its origin stays on them.
set macro_y      [expr {$core_top - $macro_height}]
if {abs($macro_y / 0.048 - round($macro_y / 0.048)) > 1e-6} {
    error "elastic buffer macros at y $macro_y um are off the M4 tracks"
}
set macro_x      [clear_of_tracks [expr {$core_left + ($core_width - $row_width) / 2}]]

for {set index 0} {$index < $macro_count} {incr index} {
    set macro  [lindex $macros $index]
    set offset [expr {$index * $macro_width + ($index / 2) * $channel}]
    place_macro -macro_name [$macro getName] -exact \
        -location [list [expr {$macro_x + $offset}] $macro_y] -orientation [lindex {R0 MY} [expr {$index % 2}]]
    $macro setPlacementStatus FIRM
}

# With four pairs, every phase of the M5 tracks meets some pin edge, and
# the router dropped vias onto the pins of two pairs, whose M4 enclosure
# reaches the macro's own supply rails. The base's two pairs routed clean
# without the keep-out and stay as released.
if {$macro_count > 4} {
    keep_vias_off_sram_pins
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# A row keep-out of 1.08 um round each macro still leaves tapped rows in
# the 18 um channel and below the macros.
set keep_out 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set bottom_layer M2
set top_layer    M6
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set clock_x    [snap [expr {$die_width / 2}] 0.048]

# Register bus at the east end of the south edge, reset and scan west
# of the clock.
set reg_start [format %.2f [expr {$die_width * 0.70}]]
set_io_pin_constraint -region left:*   -pin_names [port_names {dmp_*}]
set_io_pin_constraint -region right:*  -pin_names [port_names {out_*}]
set_io_pin_constraint -region bottom:$reg_start-[format %.2f [expr {$die_width - 2}]] \
    -pin_names [port_names {reg_*}]
set_io_pin_constraint -region bottom:[format %.2f [expr {$die_width * 0.25}]]-[format %.2f [expr {$clock_x - 2}]] \
    -pin_names [port_names {rst_n scan_*}]

# With a narrow south margin the core's M5 straps (pdn.tcl: a pair
# 0.312 um wide every 1.35 um from 0.3 um past the core's west edge) and
# their via stacks come close to the south edge, so the pins there stand
# between them.
set keep_off_straps {}
if {$margin_y < $step} {
    for {set x [expr {$core_left + 0.3}]} {$x < $die_width} {set x [expr {$x + 1.35}]} {
        lappend keep_off_straps -exclude \
            bottom:[format %.3f [expr {$x - 0.1}]]-[format %.3f [expr {$x + 0.312 + 0.1}]]
    }
}

place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$keep_off_straps

# ----------------------------------------------------------------------
# Scan flops and grid
# ----------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/fxr_recon/pdn.tcl

record_settings [list \
    level        $::env(LEVEL) \
    utilization  $utilization \
    aspect       $aspect \
    keep_out     $keep_out \
    bottom_layer $bottom_layer \
    top_layer    $top_layer \
    supply_layer M6 \
    scan_chains  4]
record_figures floorplan 0
write_db  $results/floorplan.odb
write_def $results/floorplan.def
