# Flow settings with signals routed on M8, which carries power only; the
# floorplan check must refuse them.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export MIN_CLK_ROUTING_LAYER = M4
