FORMAL_DIR = $(BUILD)/formal
M102_ARGS ?=

.PHONY: formal-m102

# mutant 102 of the write combiner against the unchanged design, outside CI
formal-m102:
	python3 formal/wcomb_m102/prove.py --work $(FORMAL_DIR)/wcomb_m102 --channels $(NUM_CHANNELS) $(M102_ARGS)

# mutant 103 of the write combiner, with the write address relation relaxed after its own fills
M103_CHANGE = --old "wr_fill_cmd[c] = alloc_hit[c] & ~alloc_read &" --new "wr_fill_cmd[c] = alloc_hit[c] & 1'b1 &"
M103_ARGS ?=

.PHONY: formal-m103

formal-m103:
	python3 formal/wcomb_m102/prove.py --work $(FORMAL_DIR)/wcomb_m103 --channels $(NUM_CHANNELS) --relaxed $(M103_CHANGE) $(M103_ARGS)

# mutant 106 of the packer, from the bound on its line queue, outside CI
M106_ARGS ?=

.PHONY: formal-m106

formal-m106:
	python3 formal/packer_m106/prove.py --work $(FORMAL_DIR)/packer_m106 --channels $(NUM_CHANNELS) $(M106_ARGS)

# mutant 28 of the packer: a first slot held in store entry 0 never reaches a flit
M28_ARGS ?=

.PHONY: formal-m28

formal-m28:
	python3 formal/packer_m28/prove.py --work $(FORMAL_DIR)/packer_m28 --channels $(NUM_CHANNELS) $(M28_ARGS)

# mutant 14 of the reorder tracker: a beat-0 slot read once is rewritten before it is sent
# again. The induction is not yet complete, so the target fails.
M14_CHANNELS ?= 4
M14_ARGS ?=

.PHONY: formal-m14

formal-m14:
	python3 formal/rob_m14/prove.py --work $(FORMAL_DIR)/rob_m14 --channels $(M14_CHANNELS) $(M14_ARGS)
