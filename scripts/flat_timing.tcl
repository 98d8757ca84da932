# ----------------------------------------------------------------------
# flat_timing.tcl    Both levels timed flat, one mode and corner
# ----------------------------------------------------------------------

source scripts/check_views.tcl

set mode     $::env(MODE)
set corner   $::env(CORNER)
set report   [open $::env(REPORT) w]

proc record {key args} {
    puts $::report [join [concat [list $key] $args] " "]
}

proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

record session mode $mode corner $corner stage $::env(STAGE)

# ----------------------------------------------------------------------
# Views, netlists and partitions
# ----------------------------------------------------------------------

read_views $corner
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fxr_top
record source top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST)

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match fxr_recon* [get_property $cell ref_name]]} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort $partitions]
if {$partitions ne {u_recon_0 u_recon_1 u_recon_2 u_recon_3}} {
    error "expected the partitions u_recon_0 to u_recon_3, found '$partitions'"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The SDC comes first, because a load that it sets after the parasitics
# would be timed wrongly until they were read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fxr_top.$mode.sdc

if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
    record source top_spef $::env(TOP_SPEF) partition_spef $::env(PARTITION_SPEF)
} else {
    record source top_spef none partition_spef none
}
set_propagated_clock [all_clocks]

# Drivers without parasitics count only where their net has a load. A
# net's pins leave out the partitions' pins, so nets at a partition
# boundary are collected first.
set loaded   0
set dangling 0
set partial  0
if {$::env(TOP_SPEF) ne ""} {
    set boundary [dict create]
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set boundary [get_full_name $net] 1
            }
            foreach net [get_nets -quiet $partition/[get_property $pin name]] {
                dict set boundary [get_full_name $net] 1
            }
        }
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation "\n"] {
        if {[regexp {(\d+) partially} $line -> count]} {
            set partial $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
            if {$net eq ""} {
                incr dangling
            } elseif {[dict exists $boundary [get_full_name $net]] ||
                      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            } else {
                incr dangling
            }
        }
    }
}
record annotation unannotated_loaded $loaded unannotated_dangling $dangling partial $partial

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

record slack \
    setup_wns_ps [picoseconds [sta::worst_slack_cmd max]] \
    setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]] \
    hold_wns_ps  [picoseconds [sta::worst_slack_cmd min]] \
    hold_tns_ps  [picoseconds [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(PATHS).setup
report_checks -path_delay min -group_path_count 10 > $::env(PATHS).hold

# ----------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------

# Register and macro clock pins of each clock. Clock gates are tree
# cells, not sinks, although the timer lists them with the registers.
set macro_cells [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set sink_kind [dict create]
set clk_macro_pins 0

foreach clock [all_clocks] {
    set name  [get_name $clock]
    set sinks [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] register
        }
    }
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
                dict set sinks [get_full_name $pin] macro
            }
        }
    }
    set sink_kind [dict merge $sink_kind $sinks]
    if {$name eq "clk"} {
        set clk_macro_pins [llength [lsearch -all -exact [dict values $sinks] macro]]
    }

    set unclocked 0
    set late_max  -1e30
    set late_min  1e30
    set early_min 1e30
    set latest    ""
    set earliest  ""
    set inside    [dict create]
    dict for {pin_name kind} $sinks {
        set pin   [get_pins $pin_name]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            incr unclocked
            continue
        }
        if {$late > $late_max} {
            set late_max $late
            set latest   $pin_name
        }
        if {$late < $late_min} {
            set late_min $late
            set earliest $pin_name
        }
        set early_min [expr {min($early_min, $early)}]
        set owner [lindex [split $pin_name /] 0]
        if {$owner in $partitions} {
            dict lappend inside $owner $late
        }
    }
    if {$latest eq ""} {
        record clock $name sinks [dict size $sinks] unclocked $unclocked
        continue
    }
    record clock $name sinks [dict size $sinks] unclocked $unclocked \
        latency_max_ps [format %.2f $late_max] latency_min_ps [format %.2f $late_min] \
        early_min_ps [format %.2f $early_min] skew_ps [format %.2f [expr {$late_max - $late_min}]] \
        latest $latest earliest $earliest

    # Top port to each partition's clock pin, then the pin to its sinks
    foreach partition $partitions {
        if {![dict exists $inside $partition]} {
            continue
        }
        set arrivals [dict get $inside $partition]
        set pin_arrival [get_property [get_pins $partition/clk] arrival_max_rise]
        if {![string is double -strict $pin_arrival]} {
            error "no clock arrival at $partition/clk"
        }
        record partition $name $partition sinks [llength $arrivals] \
            pin_ps [format %.2f $pin_arrival] \
            inside_max_ps [format %.2f [expr {[tcl::mathfunc::max {*}$arrivals] - $pin_arrival}]] \
            inside_min_ps [format %.2f [expr {[tcl::mathfunc::min {*}$arrivals] - $pin_arrival}]]
    }
}

record macros cells [llength $macro_cells] clk_pins $clk_macro_pins

# ----------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------

# The tree is traced back from every sink to the clock ports, through
# buffers and gates. A net inside a partition that is driven from the
# top continues on the top's net at the partition's pin.
set tree    $sink_kind
set visited [dict create]
set stack   [lmap pin_name [dict keys $sink_kind] {get_nets -quiet -of_objects [get_pins $pin_name]}]
while {[llength $stack]} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    if {[llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set boundary [get_pins -quiet [get_full_name $net]]
        if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
            lappend stack [get_nets -quiet -of_objects $boundary]
        }
        continue
    }
    set cell [get_property $driver instance]
    set kind [expr {[string match ICG* [get_property $cell ref_name]] ? "gate" : "buffer"}]
    dict set tree [get_full_name $driver] $kind
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
            dict set tree [get_full_name $input] $kind
            lappend stack [get_nets -quiet -of_objects $input]
        }
    }
}

set table [open $::env(SLEW_TABLE) w]
puts $table "pin\tkind\tclocks\tslew_ps"
set slew_max 0.0
set slew_pin ""
dict for {pin_name kind} $tree {
    set pin    [get_pins $pin_name]
    set slew   [get_property $pin slew_max]
    set clocks [join [lsort -unique [lmap item [get_property $pin clocks] {get_name $item}]] ,]
    if {![string is double -strict $slew]} {
        error "no slew at $pin_name"
    }
    puts $table [format "%s\t%s\t%s\t%.2f" $pin_name $kind [expr {$clocks eq "" ? "-" : $clocks}] $slew]
    if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin $pin_name
    }
}
close $table
record slew pins [dict size $tree] max_ps [format %.2f $slew_max] worst $slew_pin

record end
close $report
