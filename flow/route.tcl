# ============================================================================
# route.tcl : global routing settings
# ============================================================================
# Metal2 and Metal3 carry the cell pins and end at every SRAM edge, so their
# capacity is derated most. Set here, not at the floorplan, so that placement
# does not inflate the cells for them.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
