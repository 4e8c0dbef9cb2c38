# Global routing resources

# Metal2 and Metal3 take most of the pin access under the cells, so global
# routing leaves the detailed router 65% of Metal2 and 40% of Metal3. Metal4
# keeps 15% back. Metal5 reaches no pin and is the only layer over the
# SRAMs, where the macro grids' via stacks already take whole columns of it,
# so it keeps only 5% back. The adjustments are set here, after placement,
# so that the placer does not inflate the cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
