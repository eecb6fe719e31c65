# LAYOUT
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]

set in [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $in]] \n]
close $in

# HOLD EVERY OTHER NET
# The router moves neighbouring wires and clock trunks of a routed database whatever their status.
# Every net that the change leaves alone therefore becomes special here, with its wires and vias
# as special shapes, which the router treats as fixed obstructions.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO: $held nets held, [llength $touched] to route"

# ROUTE TOUCHED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -guide_file $::env(ECO_OUT)/route.guide
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

write_def $::env(ECO_ROUTED_DEF)
