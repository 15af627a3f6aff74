# Global routing settings
source flow/ce_solver/setup.tcl

# Clock nets on the layers that the tree's wire estimate assumed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
