# Global-route capacity
# Set here and not at the floorplan, because the placer reads the same
# adjustments and would inflate the cells.
source [file join [file dirname [info script]] padding.tcl]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
