# ----------------------------------------------------------------------
# ci_checks.tcl    Constraint, endpoint and supply checks on a layout
# ----------------------------------------------------------------------

# A query that matches nothing stops the run, so that no constraint is
# dropped unseen.

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

set level $::env(LEVEL)
read_cells SS [glob -nocomplain $results/../fxr_recon/abstract/*.lef] \
    [expr {$level eq "fxr_top" ? [glob $results/../fxr_recon/abstract/fxr_recon.SS.lib] : ""}]
read_db $results/place.odb

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_as_given
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_given {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY [lindex $args end] matches nothing"
        }
        return $found
    }]
}

set failures 0

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# A case of the checks' own tests names its constraints in SDC.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$::env(MODE).sdc"}]
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
    puts "check_setup on $sdc:\n$findings"
    incr failures
} else {
    puts "check_setup on $sdc: clean"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "open supply pins: $open_supplies"
if {$open_supplies} {
    incr failures
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        puts "power grid $supply: $message"
        incr failures
    }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
    incr failures
}

if {$failures} {
    error "$level: $failures checks failed"
}
puts "$level: all checks passed"
