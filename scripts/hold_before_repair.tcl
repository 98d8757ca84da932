# ----------------------------------------------------------------------
# hold_before_repair.tcl    Hold ends of a layout without its hold cells
# ----------------------------------------------------------------------

# The caller sets LEVEL, RESULTS (the level's build folder) and OUT. The
# hold cells are taken out of the global-route database and every end
# within 20 ps of failing is listed at both corners.
set level    $::env(LEVEL)
set corners  {SS FF}
set start_db $::env(RESULTS)/global.odb
set ::clock_tree_built 1
source flow/$level/setup.tcl
set_wire_rc -clock -layer M5

set holds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend holds [$inst getName]
    }
}
if {![llength $holds]} {
    error "no hold cells in $start_db"
}
remove_buffers [get_cells $holds]
estimate_parasitics -placement

set table [open $::env(OUT) w]
foreach corner {FF SS} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max 20.0]
    foreach path_end $ends {
        puts $table [join [list $corner \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] \
            [format %.2f [get_property $path_end slack]]] "\t"]
    }
}
close $table
puts "hold before repair: [llength $holds] hold cells taken out"
