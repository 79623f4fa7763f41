# global and detailed routing on M2 to M7 (config.mk), with M1 pins reached by vias
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# last repairs on the routed database
export CXB_ECO_TCL = $(flow_dir)/eco.tcl
