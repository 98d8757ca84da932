# ----------------------------------------------------------------------
# handoff_sdc.tcl    Stand-alone constraints of one level and mode
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set level    $::env(LEVEL)
set mode     $::env(MODE)
set layout   $::env(LAYOUT)
set output   $::env(OUTPUT)

# ----------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------

# Every constraint command and object query that a file under
# constraints/ makes is recorded with its file, line and evaluated
# arguments. The commands still run, so the session holds the project's
# constraints as sign-off reads them, port budgets included.
namespace eval ::handoff {
    variable folder     [file normalize constraints]
    variable records    {}
    variable selections {}
    variable sources    {}

    variable commands {
        set_units create_clock create_generated_clock set_propagated_clock
        set_clock_uncertainty set_clock_latency set_clock_transition
        set_clock_groups set_timing_derate set_case_analysis unset_case_analysis
        set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing
        set_driving_cell set_input_transition set_load set_max_transition
        set_max_capacitance set_max_fanout
    }
    variable queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells
        all_inputs all_outputs all_clocks
    }
    variable plain {set lappend for foreach if incr}
}

# The constraints file and line of the calling frame, or nothing.
proc ::handoff::caller {frame} {
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        return {}
    }
    set file [file normalize [dict get $frame file]]
    if {[string first $::handoff::folder/ $file] != 0} {
        return {}
    }
    list $file [dict get $frame line]
}

proc ::handoff::wrap_command {name} {
    rename ::$name ::handoff::run_$name
    proc ::$name {args} [string map [list NAME $name] {
        set site [::handoff::caller [info frame -1]]
        set result [uplevel 1 [list ::handoff::run_NAME {*}$args]]
        if {[llength $site]} {
            lappend ::handoff::records [list {*}$site NAME $args]
        }
        return $result
    }]
}

proc ::handoff::wrap_query {name} {
    rename ::$name ::handoff::run_$name
    proc ::$name {args} [string map [list NAME $name] {
        set site [::handoff::caller [info frame -1]]
        set result [uplevel 1 [list ::handoff::run_NAME {*}$args]]
        if {[llength $site] && [llength $result]} {
            dict set ::handoff::selections $result "\[[list NAME {*}$args]\]"
        }
        return $result
    }]
}

rename ::source ::handoff::run_source
proc ::source {args} {
    set site [::handoff::caller [info frame -1]]
    if {[llength $site]} {
        dict set ::handoff::sources $site [file normalize [lindex $args end]]
    }
    uplevel 1 [list ::handoff::run_source {*}$args]
}

foreach name $::handoff::commands {
    ::handoff::wrap_command $name
}
foreach name $::handoff::queries {
    ::handoff::wrap_query $name
}

# ----------------------------------------------------------------------
# Design on its built tree
# ----------------------------------------------------------------------

if {$level eq "fxr_top"} {
    set views $::env(BLOCK_VIEWS)
    read_cells SS [list $views/fxr_recon.lef] [list $views/fxr_recon.%s.lib]
} else {
    read_cells SS
}
read_db $layout/final.odb
read_spef $layout/final.spef

set ::clock_tree_built 1
source constraints/$level.$mode.sdc

# ----------------------------------------------------------------------
# Budget references
# ----------------------------------------------------------------------

# The project's constraints take, at each corner, the register nearest
# the clock's mean arrival, so the register changes from corner to
# corner. The stand-alone file names one register a clock: the one whose
# early and late arrivals lie nearest those of each corner's choice, as
# the timing sessions of the project's constraints measured them.
namespace eval ::handoff {
    variable chosen    {}
    variable means     {}
    variable arrivals  {}
    variable corners   {}
    variable reference {}
    variable deviation {}
}

foreach file $::env(ARRIVALS) {
    set input [open $file]
    set corner ""
    while {[gets $input line] >= 0} {
        switch [lindex $line 0] {
            corner  { set corner [lindex $line 1]; lappend ::handoff::corners $corner }
            chosen  { dict set ::handoff::chosen [lindex $line 1] $corner [lindex $line 2] }
            mean    { dict set ::handoff::means [lindex $line 1] $corner [lindex $line 2] }
            arrival { dict set ::handoff::arrivals [lindex $line 1] [lindex $line 2] $corner [lrange $line 3 4] }
            default { error "$file: unreadable line: $line" }
        }
    }
    close $input
}

# A file for one corner (CORNER) takes that corner's choice alone.
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    if {$::env(CORNER) ni $::handoff::corners} {
        error "no arrivals of corner $::env(CORNER)"
    }
    set ::handoff::corners [list $::env(CORNER)]
}

dict for {clock by_corner} $::handoff::chosen {
    set pins [dict get $::handoff::arrivals $clock]
    set best {}
    dict for {pin times} $pins {
        set missing 0
        foreach corner $::handoff::corners {
            if {![dict exists $times $corner]} {
                set missing 1
            }
        }
        if {$missing} {
            continue
        }
        set worst 0.0
        foreach corner $::handoff::corners {
            set choice [dict get $by_corner $corner]
            if {![dict exists $pins $choice $corner]} {
                error "$clock: no arrival of $choice at $corner"
            }
            lassign [dict get $pins $choice $corner] early late
            lassign [dict get $times $corner] pin_early pin_late
            set worst [expr {max($worst, abs($pin_early - $early), abs($pin_late - $late))}]
        }
        lappend best [list $worst $pin]
    }
    if {![llength $best]} {
        error "$clock: no register has an arrival at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] worst pin
    dict set ::handoff::reference $clock $pin
    dict set ::handoff::deviation $clock $worst
    puts "handoff_sdc: $clock budgets from $pin, within [format %.2f $worst] ps of each corner's choice"
}

# ----------------------------------------------------------------------
# Words of the stand-alone file
# ----------------------------------------------------------------------

# An argument as SDC text: a recorded query as written, objects by name,
# anything else quoted as a Tcl word.
proc ::handoff::word {value} {
    if {[dict exists $::handoff::selections $value]} {
        return [dict get $::handoff::selections $value]
    }
    set names {}
    set kind ""
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            return [list $value]
        }
        if {$kind ne "" && $type ne $kind} {
            error "mixed objects in one argument: $kind and $type"
        }
        set kind $type
        switch $type {
            Pin         { lappend names [get_full_name $item] }
            Port        { lappend names [get_full_name $item] }
            Instance    { lappend names [get_full_name $item] }
            Net         { lappend names [get_full_name $item] }
            Clock       { lappend names [get_name $item] }
            LibertyCell { lappend names */[get_name $item] }
            default     { error "no SDC form for an object of type $type" }
        }
    }
    if {$kind eq ""} {
        return [list $value]
    }
    set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets
                         Clock get_clocks LibertyCell get_lib_cells} $kind]
    set names [lsort -unique $names]
    if {[llength $names] == 1} {
        set names [lindex $names 0]
    }
    return "\[[list $query $names]\]"
}

proc ::handoff::line {record} {
    lassign $record file number name arguments
    set words [list $name]
    set previous ""
    foreach argument $arguments {
        if {$previous eq "-reference_pin"} {
            set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
            if {![dict exists $::handoff::reference $clock]} {
                error "$file:$number: no reference register chosen for $clock"
            }
            lappend words "\[[list get_pins [dict get $::handoff::reference $clock]]\]"
        } else {
            lappend words [::handoff::word $argument]
        }
        set previous $argument
    }
    join $words " "
}

# The budgets' reference registers of a file's records, stated where
# the file sourced the budget procedures that chose them.
proc ::handoff::reference_notes {file} {
    set notes {}
    set stated {}
    foreach record $::handoff::records {
        lassign $record at number name arguments
        if {$at ne $file || "-reference_pin" ni $arguments} {
            continue
        }
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        if {$clock in $stated} {
            continue
        }
        lappend stated $clock
        set means {}
        foreach corner $::handoff::corners {
            lappend means "$corner [format %.1f [dict get $::handoff::means $clock $corner]]"
        }
        lappend notes \
            "# Budgets on $clock count from its arrival at the register below. At" \
            "# [join $::handoff::corners {, }] it arrives within [format %.2f [dict get $::handoff::deviation $clock]] ps of the register nearest the" \
            "# mean arrival of the built tree ([join $means {, }] ps)." \
            "#   [dict get $::handoff::reference $clock]" \
            ""
    }
    return $notes
}

# ----------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------

# The constraints files are walked line by line. Comments are kept in
# place, each recorded command is written with its arguments resolved,
# a sourced constraints file is taken in where it is sourced, and the
# Tcl that only computed arguments is left out. A command with no
# stand-alone form stops the script.
proc ::handoff::emit {file channel} {
    set lines [split [string trimright [read [set input [open $file]]]] "\n"]
    close $input

    set count [llength $lines]
    set index 0
    if {[string match "# ---*" [lindex $lines 0]]} {
        while {$index < $count && [string match "#*" [lindex $lines $index]]} {
            incr index
        }
    }

    while {$index < $count} {
        set first [expr {$index + 1}]
        set text [lindex $lines $index]
        incr index
        set trimmed [string trim $text]
        if {$trimmed eq "" || [string match "#*" $trimmed]} {
            puts $channel $text
            continue
        }
        while {![info complete $text] && $index < $count} {
            append text "\n" [lindex $lines $index]
            incr index
        }
        set last $index
        set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]

        set found {}
        foreach record $::handoff::records {
            lassign $record at number
            if {$at eq $file && $number >= $first && $number <= $last} {
                lappend found $record
            }
        }
        if {$command eq "source"} {
            set site [list $file $first]
            if {[dict exists $::handoff::sources $site]} {
                set target [dict get $::handoff::sources $site]
                if {[string first $::handoff::folder/ $target] == 0} {
                    ::handoff::emit $target $channel
                } else {
                    foreach note [::handoff::reference_notes $file] {
                        puts $channel $note
                    }
                }
            }
            continue
        }
        if {[llength $found]} {
            foreach record $found {
                puts $channel [::handoff::line $record]
                if {[lindex $record 2] eq "create_clock"} {
                    set name [lindex [lindex $record 3] [lsearch -exact [lindex $record 3] -name]+1]
                    puts $channel "set_propagated_clock \[get_clocks [list $name]\]"
                }
            }
            continue
        }
        if {$command in $::handoff::commands} {
            error "$file:$first: $command made no call"
        }
        if {$command ni $::handoff::plain} {
            error "$file:$first: no stand-alone form for $command"
        }
    }
}

set source_file [file normalize constraints/$level.$mode.sdc]
set banner [lindex [split [read [set input [open $source_file]]] "\n"] 1]
close $input
regexp {^#\s+\S+\s+(.*)$} $banner -> description

set body [open $output.body w]
::handoff::emit $source_file $body
close $body

set body [open $output.body]
set text [regsub -all {\n{3,}} [read $body] "\n\n"]
close $body
file delete $output.body

set channel [open $output w]
puts $channel "# [string repeat - 70]"
puts $channel "# [file tail $output]    $description, stand-alone"
puts $channel "# [string repeat - 70]"
puts $channel ""
puts $channel "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $source_file]"
puts $channel "# on the final layout, with every port budget resolved. Do not edit."
puts $channel ""
puts -nonewline $channel [string trimleft $text "\n"]
close $channel

puts "handoff_sdc: wrote $output from [llength $::handoff::records] commands"
