# Global routing estimate of congestion after placement

source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_place.odb
read_timing_views
set_wire_estimates

# Reserve part of each layer as the detailed router will need it
# Metal2 and Metal3 carry the cells' pin access, so less of them is left to global routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and keep the overflow
global_route -allow_congestion -verbose
gui::dump_heatmap Routing $build/reports/3_congestion.csv
puts "congestion: wrote $build/reports/3_congestion.csv"
exit
