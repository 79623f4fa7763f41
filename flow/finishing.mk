# filler cells in every row after the last repair
export CXB_FILL_TCL = $(flow_dir)/fill.tcl

# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops without it.
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_pre.tcl
