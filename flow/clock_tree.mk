# clock tree
# The tree hooks place the test clock mux at the south entry and the root buffer with both divider
# gates at the centre, so the root, half and quarter trees all start there. Timing is repaired in
# the post-tree hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock buffers are LVT: an RVT tree reached 378 to 400 ps at the slow corner, over the
# 350 ps insertion limit of clk_root, and LVT brought it to 307 to 323 ps.
export CXB_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) $(LAYOUT_TREE_ARGS)

# repair margins, in ps, at both corners
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
