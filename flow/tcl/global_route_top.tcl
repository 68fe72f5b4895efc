# LAYER ADJUSTMENTS
# The top's logic stands in the centre column, where the detailed router
# spent its passes on shorts and end-of-line spacing on M2 and M3 while the
# layers above were nearly empty. Global routing keeps more of M2 and M3
# free there for pin access and sends the rest up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2
