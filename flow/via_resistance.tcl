# CUT-LAYER RESISTANCE
# The platform's extraction rules have no via resistance, so each cut layer gets the kit's per-cut figure before a
# routed database is extracted, as sign-off's extraction has. About a third of the clock's insertion delay is in vias.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
