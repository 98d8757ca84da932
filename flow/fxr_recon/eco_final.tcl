# ----------------------------------------------------------------------
# eco_final.tcl    Metal-only ECO: final database and timing
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set base     $::env(BASE)
set corners  {SS FF}
set ::clock_tree_built 1

read_cells $corners
read_def $results/final.def

read_sdc constraints/fxr_recon.func.sdc
free_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $results/cones.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------

check_placement

# The kit's LEF has neither antenna rules nor a diode cell, so nothing is
# repaired here. A violation, under another kit's rules, stops the stage.
set violations [check_antennas -report_file $results/eco.antenna.rpt]
puts "eco: $violations antenna violations"
if {$violations != 0} {
    error "$violations antenna violations after the route, see eco.antenna.rpt"
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

write_db      $results/final.odb
write_verilog $results/final.v

# The spare flops in use were chain links already, so the chains are
# the base's.
file copy -force $base/scan_chains.txt $results/scan_chains.txt

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef  $results/final.spef

# The changed registers, by their bound cells
set changed_pins {}
set bound [dict create]
set channel [open $results/eco.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^  (\S+) (\S+) (\S+)$} $line -> name cell master] && [string match *SDF* $master$name]} {
        dict set bound $name $cell
    }
}
close $channel
set changed_cells {}
foreach entry $eco_registers {
    set name [lindex $entry 0]
    set cell [expr {[dict exists $bound $name] ? [dict get $bound $name] : $name}]
    lappend changed_pins [get_pins $cell/D]
    lappend changed_cells [get_cells $cell]
}

# Routed length of each changed net
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $results/eco.nets]
set lengths [open $results/eco.lengths.rpt w]
puts $lengths "# net length_um"
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "changed net $name has no wire in the final layout"
    }
    puts $lengths [format "%-28s %7.1f" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
}
close $lengths
close $channel

foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
        > $results/final.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $results/final.hold.$corner.rpt
    report_checks -corner $corner -path_delay max -to $changed_pins -group_path_count 6 \
        -fields {cap slew} > $results/eco.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -to $changed_pins -group_path_count 6 \
        > $results/eco.hold.$corner.rpt
    report_checks -corner $corner -path_delay max -from $changed_cells -group_path_count 6 \
        > $results/eco.from.$corner.rpt
}
report_tns
report_wns
record_figures eco

# A changed register that misses stops the stage here rather than at
# sign-off.
foreach corner $corners {
    foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths -to $changed_pins -path_delay $delay -corner $corner \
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

# ----------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------

# As at the base, the copy for the equivalence check has no scan outputs.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/final.eq.v
