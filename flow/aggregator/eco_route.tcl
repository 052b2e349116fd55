# Aggregator top, ECO revision: route the changed nets

source flow/aggregator/load.tcl
source flow/aggregator/backend.tcl
source flow/aggregator/route_changed.tcl
read_db $build/eco_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The base's route closed the gaps beside the normalizers with obstructions, which the database keeps
set obstructions [llength [$block getObstructions]]
if {$obstructions == 0} {
    error "the base database has lost the obstructions in the gaps beside the normalizers"
}
puts "eco: $obstructions routing obstructions from the base"

# Note the guides of the nets that the change left alone, which still have their wires
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set kept [$net getName] [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}
puts "eco: [dict size $kept] nets keep the base's guides"

# Route every net globally with the base's reserves and layers, then give the kept nets the base's guides
# back. The changed nets' guides come from this route.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set_global_routing_layer_adjustment M1 1.0
set_routing_layers -signal M1-[lindex [split $signal_layers -] 1] -clock $clock_layers
global_route -use_cugr -allow_congestion -verbose
foreach {name guides} $kept {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::Rect x $x0 $y0 $x1 $y1] 0
    }
}

# Route every net again in detail from its guides. Routed among the kept wires, the change went from
# 24,112 violations to 7,425 in two rounds, and the third stopped on a pin of a net that the change had
# not touched (DRT-1231, no access point at u_snapshot_copy's scan enable). FastRoute, incremental on the
# kept routes, was still in its maze rounds on the change after 15 minutes, since the base's routes
# already overflow its grid.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detail_route_open_nets $build/reports/route_drc.rpt

# Fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/5_3_fill.odb
puts "eco: wrote $build/5_3_fill.odb"
