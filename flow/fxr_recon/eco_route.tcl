# ----------------------------------------------------------------------
# eco_route.tcl    Metal-only ECO: route the changed nets alone
# ----------------------------------------------------------------------

# The router also moves wires of nets that it was not asked to route, so
# this scratch session holds every other net as special wiring, which it
# may not touch. Only the changed nets' wires are taken from it.

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

read_cells SS
read_def $results/edit.def

set block [ord::get_db_block]

set changed [dict create]
set channel [open $results/eco.nets]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Each shape of a held net's wire becomes a special box: a via as the
# same via at its origin, any other shape as its rectangle.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [dict size $changed] nets to route"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The base's layers and adjustments
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
global_route -congestion_report_file $results/eco.congestion.rpt

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $results/eco.drc.rpt -verbose 1

write_def $results/routed.def
