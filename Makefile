NUM_CHANNELS ?= 16
BUILD ?= build

.PHONY: all lint sim model synth place flow signoff ci clean

all: sim

include mk/*.mk

clean:
	rm -rf $(BUILD)/*
