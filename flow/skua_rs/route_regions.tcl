# The crossing of the channels holds the agent's injection points and the
# dispatch under both buses, the agent's flits and the lookup lanes. Global
# routes get only part of its lower layers, so that detailed routing keeps
# room for its cells' pins and the through wires rise to M6 and M7 over the
# partitions' corners (runs/018).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_bank0] getBBox]
set north_east [[$block findInst u_bank3] getBBox]
set crossing [list \
  [expr {[$south_west xMax] / double($dbu) - $crossing_route_reach}] \
  [expr {[$south_west yMax] / double($dbu) - $crossing_route_reach}] \
  [expr {[$north_east xMin] / double($dbu) + $crossing_route_reach}] \
  [expr {[$north_east yMin] / double($dbu) + $crossing_route_reach}]]
dict for {layer share} $crossing_adjustments {
  set_global_routing_region_adjustment $crossing -layer $layer -adjustment $share
}
puts "global_route: crossing [join [lmap value $crossing {format %.1f $value}] { }] held to $crossing_adjustments"
