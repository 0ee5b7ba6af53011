read_db $::env(ODB)

# The global router's view of the placed top, with the flow's layers and adjustment, so that crowding at the
# channel mouths, along the spine and in the north strip shows before the clock tree.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
