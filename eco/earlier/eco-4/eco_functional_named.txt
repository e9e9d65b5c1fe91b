# Held nets and new cells that the detailed router named in the violations of earlier scratch
# routes of this stage (run eco-4, routes 1 and 2): the nets are routed again with the patch's
# nets, and each new cell is mirrored about its vertical axis, since a clock net keeps its
# wires. eco-functional-route adds what its own routes name to a copy of this list and reports
# the difference; the nets_rerouted goal of signoff/tpa_top_eco.toml counts these nets on top
# of the patch's. The order is the order in which the routes named them.
net net5470
net u_encapsulator.out_data\[68\]
net net5019
net _32469_
net _31914_
net _31855_
net _22327_
net _06624_
net _32581_
net net6409
mirror eco_72098
net _33181_
