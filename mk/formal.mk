FORMAL_DIR = $(BUILD)/formal
M102_ARGS ?=

.PHONY: formal-m102

# mutant 102 of the write combiner against the unchanged design, outside CI
formal-m102:
	python3 formal/wcomb_m102/prove.py --work $(FORMAL_DIR)/wcomb_m102 --channels $(NUM_CHANNELS) $(M102_ARGS)
