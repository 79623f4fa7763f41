# synthesis, layout and equivalence tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = SYNTH_TOP=cxb SYNTH_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(GATESYN) tools/synth.tcl

# layout: the stock flow runs on the layout tool, which also writes each stage's DEF
LAYOUT_EXE = $(LAYPNR)
LAYOUT_SCRIPT = $(LAYPNR) -exit

# equivalence: reference without the scan outputs, then the job
EQCHECK_SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_JOB = python3 tools/eqcheck_job.py --libs "$(EQCHECK_SLOW_LIBS)" --threads $(TOOL_THREADS) \
    --gatesyn $(GATESYN) --wall 480
EQUIV_RUN = $(EQCHECK) --config

# layout tool options beyond OpenROAD's: the tree builder spends skew on timing unless it is bounded
export LAYOUT_TREE_ARGS = -max_skew 40
# Hold repair also pads ends that already meet the hold margin narrowly, up to 0.6% of the cell
# area at each call (RSZ-9495: "endpoints meet hold too narrowly for coupling and variation"); on
# layout P6 that was 380 of the functional ECO pass's hold buffers with every end over the margin,
# and most of the shift pass's 1,703 for 53 ends under it. -hold_missed_only repairs the ends under
# the margin alone, which the flow's margin then covers.
export LAYOUT_HOLD_ARGS = -hold_missed_only
