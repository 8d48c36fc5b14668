# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. The detailed router's markers sit mostly on M2 and M3, so global route
# holds back 45% of M2's tracks and 35% of M3's, where r09 and r11 held a quarter (M2 32.9% and M3 30.2% used in r11),
# and a quarter of the layers above. Global route, route repair and the ECO's incremental routes all read this file.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
