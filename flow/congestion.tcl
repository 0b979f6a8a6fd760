# Trial global route of the placed design

# Routes the placed design once, without saving it, so that the macro
# arrangements can be compared by overflow and wire length before the tree.
read_db $::env(SBVH_RESULTS)/3_place.odb
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(SBVH_REPORTS)/place_congestion.rpt
report_wire_length -summary -global_route
