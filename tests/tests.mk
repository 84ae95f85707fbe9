# Project tests

# One four-state run: FOURSTATE_LIST names the file list with its plusargs, FOURSTATE_LOG the log
FOURSTATE_TOP ?= rpt_fourstate
FOURSTATE_SEED ?= 1

.PHONY: fourstate fourstate-run
fourstate:
	tests/fourstate/run.sh

fourstate-run:
	$(call simulate,$(FOURSTATE_LIST),$(FOURSTATE_TOP),$(FOURSTATE_SEED),$(FOURSTATE_LOG))

# Unit benches of the lane, its FIFO and its clock gates, and the gate bench's own faults
.PHONY: unit
unit:
	BUILD=$(CURDIR)/$(BUILD)/unit tb/unit/rpt_lane_run.sh
	BUILD=$(CURDIR)/$(BUILD)/unit tb/unit/rpt_lane_fifo_run.sh
	BUILD=$(CURDIR)/$(BUILD)/unit tb/unit/rpt_macro_clock_faults.sh
