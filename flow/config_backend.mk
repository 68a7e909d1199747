# Clock tree, routing and finishing of sccc_decoder

# Clock tree
# Liberty's fanout limit of 8 binds the clock pins too, so a leaf drives at most eight sinks.
# Buffers every 250 um and leaf clusters of at most 80 um gave the shortest and best balanced
# tree over this core with the flow's placement estimates. The settings are repeated as flags,
# since CTS_ARGS replaces them.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE = 250
export CTS_BUF_LIST = sg13g2_buf_16 sg13g2_buf_8
# No non-default rules on the tree: they can stop the later timing repair (ODB-0445)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Clock wires are estimated on Metal4 and Metal5, where they are routed
export PRE_CTS_TCL = $(FLOW_DIR)/cts_wire_rc.tcl

# SRAM clock pins are moved to an earlier tree level after the tree is built, so that each
# A_CLK leads the mean register arrival by this much. The lead adds to the clock skew, which the
# kit update's wire capacitance raises by about 5%, so it is kept to 0.2 ns (0.3 left 21 ps of
# the skew limit in run r06).
export SRAM_CLOCK_ADVANCE_NS = 0.2

# Timing repair after the tree, in the hook, once the port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The global-route repair reads setup about 0.6 ns pessimistic and keeps the small margin. The
# repairs after the tree and after routing keep 0.3 ns, which the kit update's wire capacitance
# costs on the inner SISO's metric paths (forecast on run r06: +0.051 to -0.348 ns).
export SETUP_SLACK_MARGIN = 0.05
export SCCC_SETUP_MARGIN = 0.3
# The metal fill after the route repair adds wire capacitance that the repair's extraction does not
# see: in run r08 an SRAM data output met its 64 fF limit there and read 64.86 fF at sign-off, with
# fill. The repair's electrical check therefore reads the slow corner's wire capacitance 5% high.
export SCCC_FILL_CAP_MARGIN = 1.05
# A hold margin of 0.03 ns left misses of up to 0.16 ns at the SRAM pins after routing (r03)
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# Clock nets go on Metal4 and Metal5, which have a quarter of the resistance of Metal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
# Plain fill only: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
