# clock tree
# The tree hooks place the test clock mux at the south entry and the root buffer with both divider
# gates at the centre, so the root, half and quarter trees all start there. Timing is repaired in
# the post-tree hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock buffers are SLVT. At the slow corner with parasitics an RVT tree reached 378 to 400 ps
# on clk_root, LVT 363 ps, and SLVT 316 ps, against the 350 ps limit; the root buffer is no larger
# than the tree's, since it drives only the top of the tree and the divider gates.
export CXB_CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) $(LAYOUT_TREE_ARGS)

# repair margins, in ps, at both corners
# Setup repair stops once every end meets the setup margin, and paths that start inside it are
# left as they are. At 5 ps the gated layout P9 began the repair at -5 ps and sized up few cells,
# so the packer's candidate paths from the root domain signed off at +36 ps against +71 ps on
# release 1.0.1 (runs/setup_margin.rst). Sign-off reads setup 8 to 15 ps better than the flow's
# routed figure, and the routed figure ends 5 to 20 ps over the margin, so 55 ps aims sign-off at
# the 70 ps of release 1.0.1. At 70 ps the faster cells took about 1,000 more hold buffers.
export SETUP_SLACK_MARGIN = 55
# With 10 ps of hold margin the routed block kept 6.7 ps at the fast corner and 2.8 ps on the
# shift mode's register port, less than a top that times the block flat takes off.
# Hold repair mends only the ends under the margin (LAYOUT_HOLD_ARGS), so they come out at about
# the margin, and sign-off reads some of them worse: with 15 ps, layout P7 ended its functional
# ECO pass at +14.9 ps; with 18 ps, P8 ended at +16.2 ps in the flow, and sign-off read +13.6 ps
# (shift mode, fast corner, on a register port path that the flow put at +17.8 ps) and +13.8 ps
# at an SRAM write-data pin, under the +15 ps that the block keeps. 22 ps covers that gap of up to
# 4.2 ps: P9 signed off at +17.3 ps.
export HOLD_SLACK_MARGIN = 22
