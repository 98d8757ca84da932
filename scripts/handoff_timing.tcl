# ----------------------------------------------------------------------
# handoff_timing.tcl    Hand-off netlist timed under one SDC and corner
# ----------------------------------------------------------------------

set level  $::env(LEVEL)
set corner $::env(CORNER)
set sdc    $::env(SDC)

proc record {key value} {
    puts "handoff: $key $value"
}

proc picoseconds {seconds} {
    if {abs($seconds) > 1e-3} {
        return INF
    }
    format %.2f [expr {$seconds * 1e12}]
}

# The slack of the worst path of one kind among the given paths.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set slack 1.0
    foreach end $ends {
        set slack [expr {min($slack, [$end slack])}]
    }
    picoseconds $slack
}

record session "$level $corner [file tail $sdc]"

# ----------------------------------------------------------------------
# Views, netlist and parasitics
# ----------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {$level eq "fxr_top"} {
    read_lef $::env(BLOCK_VIEWS)/fxr_recon.lef
}

# The caller lists the corner's Liberty, the partition's view last.
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The project's constraints measure the built tree through the sign-off
# command's budget procedures, which need the flag. A stand-alone file
# must not.
if {$::env(ROLE) eq "reference"} {
    set ::clock_tree_built 1
}
record sdc begin
read_sdc $sdc
record sdc end
if {$::env(ROLE) eq "reference"} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# Loads set by the SDC reach the reduced nets only when the parasitics
# are read again.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

record check_setup begin
check_setup -verbose
record check_setup end

foreach {side name} {max setup min hold} {
    record ${name}_all     [worst $side]
    record ${name}_inputs  [worst $side -from [all_inputs -no_clocks]]
    record ${name}_outputs [worst $side -to [all_outputs]]
}

# Each port bus on its own, so that a budget on a port off the worst
# path shows too.
set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend buses [regsub {\[[0-9]+\]$} [get_full_name $port] ""] $port
}
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    record setup_port_$bus [worst max $side $ports]
    record hold_port_$bus  [worst min $side $ports]
}

# ----------------------------------------------------------------------
# Budget references
# ----------------------------------------------------------------------

# For the project's constraints, the register that the budget procedures
# chose for each clock at this corner, the clock's mean arrival and the
# early and late arrival at every rising-edge register. The stand-alone
# file takes one register for all corners from these.
if {$::env(ROLE) eq "reference"} {
    if {![array exists ::clock_arrival::chosen]} {
        error "the budget procedures recorded no reference register"
    }
    set dump [open $::env(ARRIVALS) w]
    puts $dump "corner $corner"
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        puts $dump "chosen $clock [get_full_name $::clock_arrival::chosen($key)]"
        puts $dump "mean $clock [mean_clock_arrival $clock]"
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            sta::redirect_string_begin
            report_arrival -digits 4 $pin
            set text [sta::redirect_string_end]
            if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                puts $dump "arrival $clock [get_full_name $pin] $early $late"
            }
        }
    }
    close $dump
}

record done 1
