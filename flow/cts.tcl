# CLOCK TREE (stub)
# The stage will read 3_place, take the memories' clock pins off the tree builder's macro tree and hang them
# on the register tree, estimate clock wires on M5 (set_wire_rc -clock -layer M5), build BUFx12 trees for
# clk and cfg_clk with a bound on skew, then set clock_tree_built 1, read the SDC again so that the port
# budgets count from the mean clock arrival, repair setup and hold at the slow and fast corners, and
# legalize, writing 4_cts.
error "flow/cts.tcl: the clock tree stage is not written yet"
