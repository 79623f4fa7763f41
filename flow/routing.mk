# global and detailed routing on M2 to M7 (config.mk), with M1 pins reached by vias; the stage's
# timing repair takes the layout tool's hold options (LAYOUT_HOLD_ARGS)
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Spare cell groups go into free rows after the tree, in percent of the cell area at that point,
# and keep this distance in um along a row from every clock cell, on its own row and the rows next
# to it. Built before the tree, they moved the clock gates and leaf buffers of release 1.2.
export CXB_SPARE_SHARE = 1.0
export CXB_SPARE_CLEARANCE = 2.0

# last repairs on the routed database, shift mode first, then the functional and capture modes; a
# mode whose hold slack has fallen under the aim is repaired up to the hold margin again. The
# capture pass comes last because the capture and functional modes share nearly every hold path:
# placed before the functional pass on layout P9 it added 3 buffers that changed that pass's
# repairs and cost 0.7 ps of functional setup, and after it it finds nothing to repair.
export CXB_ECO_TCL = $(flow_dir)/eco.tcl
export CXB_ECO_HOLD_AIM = 21
