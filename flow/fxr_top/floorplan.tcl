# ----------------------------------------------------------------------
# floorplan.tcl    Top outline, partitions, SRAMs, pins and taps
# ----------------------------------------------------------------------

source flow/fxr_top/setup.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Partitions stack on the west, 16 um from the die edge for the input
# buffers and the clock trunk, with 10.8 um channels between them and
# below the lowest. East of them an 18 um channel faces the partitions'
# outputs to the SRAM pins, then each deskew slice's back-to-back SRAM
# pair, then 16 um of read logic and output registers. Heights are whole
# steps of 2.16 um (eight rows, 45 M4 tracks), and the partitions' west
# edge is a whole step of 0.432 um (sites, M3 and M5 tracks), so that
# their pins stay on the top's tracks.
set margin      2.16
set step        2.16
set west        [expr {ceil(16.0 / 0.432) * 0.432}]
set channel     [snap 10.0 $step]
set pin_channel 18.0
set east        16.0

set partitions [instances_of fxr_recon]
set srams      [instances_of fakeregfile_128x64]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    error "expected four partitions and eight SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set sram_master      [[lindex $srams 0] getMaster]
set sram_width       [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height      [ord::dbu_to_microns [$sram_master getHeight]]

# A partition whose height is not a whole step (the deep buffer's) sits
# on the whole step nearest to a 10.8 um channel above the one below, so
# that each partition's origin stays on the tracks and each channel
# between partitions stays within 9 to 12 um (design plan, section 7.2).
# The core ends at the top of the last partition, whose north edge then
# abuts the core's; the die is a whole number of rows, but no whole step
# where the partition is not.
set pitch      [expr {round(($partition_height + $channel) / $step) * $step}]
set between    [expr {$pitch - $partition_height}]
if {$between < 9.0 - 1e-6 || $between > 12.0 + 1e-6} {
    error "channel of [format %.3f $between] um between partitions, outside 9 to 12 um"
}
set die_width  [expr {ceil(($west + $partition_width + $pin_channel + 2 * $sram_width + $east + $margin) / $step) * $step}]
set die_height [expr {$margin + $channel + 3 * $pitch + $partition_height + $margin}]
puts "die $die_width x $die_height um"

# The core starts at the die's west edge, so that the whole west margin
# holds tapped rows.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Partitions and deskew SRAMs
# ----------------------------------------------------------------------

# Partition i is u_recon_i, and the SRAMs of its deskew slice lie under
# u_deskew_i. Each pair is centred on its partition, the west SRAM (R0)
# with pins facing the partition, the east one (MY) with pins facing the
# output registers. The pairs stand clear of the M3 tracks.
set sram_x [clear_of_tracks [expr {$west + $partition_width + $pin_channel}]]
for {set index 0} {$index < 4} {incr index} {
    set partition [[ord::get_db_block] findInst u_recon_$index]
    if {$partition eq "NULL"} {
        error "no partition u_recon_$index"
    }
    set y [expr {$margin + $channel + $index * $pitch}]
    place_macro -macro_name u_recon_$index -exact -location [list $west $y] -orientation R0
    $partition setPlacementStatus FIRM

    set pair [lmap sram $srams {
        expr {[string match u_deskew_$index* [$sram getName]] ? $sram : [continue]}
    }]
    if {[llength $pair] != 2} {
        error "expected two SRAMs under u_deskew_$index, found [llength $pair]"
    }
    set sram_y [snap_down [expr {$y + ($partition_height - $sram_height) / 2}] 0.048]
    foreach sram $pair offset [list 0 $sram_width] orientation {R0 MY} {
        place_macro -macro_name [$sram getName] -exact \
            -location [list [expr {$sram_x + $offset}] $sram_y] -orientation $orientation
        $sram setPlacementStatus FIRM
    }
}

keep_vias_off_sram_pins

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

set keep_out 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set bottom_layer M2
set top_layer    M7
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Every pin stands where release 1.1 placed it, so that chip integration
# keeps the same pin positions and order. The partitions' views change
# the top's netlist a little from release to release, and the pin
# placer's choice changed with it. On a die of another size, such as the
# deep buffer's, each pin keeps its order and its share of its edge,
# moved to the nearest track of its layer.
set pin_sizes  {M4 {0.084 0.024} M5 {0.024 0.084}}
set pin_track  {M4 {0.012 0.048} M5 {0.012 0.048}}
set placed 0
set pins [open constraints/fxr_top.pins.txt]
while {[gets $pins line] >= 0} {
    if {[regexp {, ([0-9.]+) x ([0-9.]+) um,} $line -> file_width file_height]} {
        set scale_x [expr {$die_width / $file_width}]
        set scale_y [expr {$die_height / $file_height}]
        set rescale [expr {abs($scale_x - 1.0) > 1e-9 || abs($scale_y - 1.0) > 1e-9}]
        continue
    }
    if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge order layer x y direction name
    if {$edge eq "grid"} {
        continue
    }
    if {![dict exists $pin_sizes $layer] || [[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: unknown layer or port in '$line'"
    }
    if {![info exists rescale]} {
        error "pins: no die size in the pin file's header"
    }
    if {$rescale} {
        lassign [dict get $pin_track $layer] offset pitch
        if {$edge in {west east}} {
            set y [format %.3f [expr {$offset + round(($y * $scale_y - $offset) / $pitch) * $pitch}]]
        } else {
            set x [format %.3f [expr {$offset + round(($x * $scale_x - $offset) / $pitch) * $pitch}]]
        }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] \
        -force_to_die_boundary
    incr placed
}
close $pins
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: $placed pins placed from the pin file, for $ports signal ports"
}

record_settings [list \
    level        $::env(LEVEL) \
    keep_out     $keep_out \
    bottom_layer $bottom_layer \
    top_layer    $top_layer \
    supply_layer M9 \
    scan_chains  4]

# ----------------------------------------------------------------------
# Scan flops and grid
# ----------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/fxr_top/pdn.tcl

record_figures floorplan 0
write_db  $results/floorplan.odb
write_def $results/floorplan.def
