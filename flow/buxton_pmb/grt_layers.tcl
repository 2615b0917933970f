# GLOBAL ROUTING CAPACITY
# The platform derates every layer by 25% for detailed routing. Run 013
# ended global routing after 30 extra rounds with 765 overflows on M5 and
# 469 on M7, the vertical layers, at the output unit's block and at the
# hub's north-west corner. M5 and M7 are derated 15% here, the others stay
# at 25%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.15

# CLOCK LAYERS
# The tree stage estimates clock wires on M5 (flow/common/pre_cts.tcl), but
# the router may put a clock net on any layer. On the placement of run 031's
# trial B it put the trunk net from the tile-row channel to
# clkbuf_trunk_west (44.7 fF) on M2 to M4, which added about 165 ps at FF:
# the top's registers came 166 ps later than at the tree stage, against
# 49 ps in run 027, and hold missed by 168 ps before the stage's repair
# and 70.1 ps after it. With clock nets on M5 to M7 the same first route
# had no overflow and the mean register clock arrival was 957.0 ps at SS
# instead of 1,052.1 ps (runs/031_gap_mouth.rst).
set_routing_layers -signal M2-M7 -clock M5-M7
