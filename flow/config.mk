export DESIGN_NAME = cxb
export DESIGN_NICKNAME = cxb
export PLATFORM = asap7

flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(patsubst %/,%,$(dir $(flow_dir)))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(CXB_NETLIST)
export SDC_FILE = $(project_dir)/constraints/cxb_func.sdc
export CXB_SDC_FUNC = $(project_dir)/constraints/cxb_func.sdc
export CXB_SDC_SHIFT = $(project_dir)/constraints/cxb_shift.sdc
export CXB_SDC_CAPTURE = $(project_dir)/constraints/cxb_capture.sdc

# libraries: all three thresholds, slow corner first
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
macro_names = fakeram_256x128 fakeram_256x64 fakeram7_64x256
macro_libs = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(macro_libs)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_libs)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_libs)

# floorplan
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export CXB_UTILIZATION = 54
export CXB_ASPECT = 1.5
# the outline frozen at RTL freeze (layouts L9 and L10), which a later RTL change keeps
export CXB_CORE_SIZE = 167.346 251.100
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export CXB_PINS_WEST = $(flow_dir)/pins_west.txt
export CXB_PINS_EAST = $(flow_dir)/pins_east.txt
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl

# macros
# Rows reach the pin edges of the macros, which face east or west, and stop one keep-out short of
# their north and south edges. macros.tcl adds the keep-out on the side without pins and cuts the
# rows there. Two macros face each channel, so it carries both their pin rows and their hold
# buffers: at 6 um the read-line channel needed 150% of its tracks in global routing.
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 2
export CXB_CHANNEL = 12.0
export CXB_KEEPOUT = 2.0

# power grid
export PDN_TCL = $(flow_dir)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export CXB_SCAN_CHAINS = 16
# height in um of the windows in which a chain takes one clock source after the other
export CXB_SCAN_WINDOW = 10
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/place_check.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# run time
export NUM_CORES = 8
export CXB_REPORTS = $(dir $(WORK_HOME))reports
export SKIP_REPORT_METRICS = 1

# cells kept out
# The platform's list is extended here with override, because the platform sets it after this
# file. Flops stay RVT and keep a scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* \
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# later stages, one file each, so that a change reruns the flow from that stage
include $(flow_dir)/clock_tree.mk
include $(flow_dir)/routing.mk
include $(flow_dir)/finishing.mk
