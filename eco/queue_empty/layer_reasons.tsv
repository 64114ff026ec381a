layer	reason
V1	vias from M2 onto the M1 pins of the reconnected spares and of the flops whose QN nets gain a load
M2	pin access and short local runs of the 44 touched nets
V2	vias of the touched nets between M2 and M3
M3	vertical runs of the touched nets
V3	vias of the touched nets between M3 and M4
M4	horizontal runs of the touched nets
V4	vias of the touched nets between M4 and M5, and those of the two routed-again nets that had M5 wire in 1.1
M5	the vertical run down the centre channel, and the M5 wire of the buffered queue_empty QN and the store port register QN, which are routed again
V5	vias between M5 and M6 of the touched nets and of the buffered queue_empty QN, routed again
M6	horizontal runs of the touched nets, and the M6 wire of the buffered queue_empty QN, routed again
