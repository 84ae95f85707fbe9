# Cameron-RPT implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
-include signoff/signoff.mk

BUILD := build
PARTITIONS := rpt_lane rpt_scatter
LEVELS := $(PARTITIONS) rpt
FLOW_FILES := $(wildcard flow/lib/*.tcl)

# RTL files in the order of the design file, package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null \
  || echo rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv,$(sort $(wildcard rtl/*.sv))))

sdc_func = constraints/$(if $(filter rpt,$(1)),rpt,$(1))_func.sdc
SDC_rpt_lane ?= $(call sdc_func,rpt_lane)
SDC_rpt_scatter ?= $(call sdc_func,rpt_scatter)
SDC_rpt ?= $(call sdc_func,rpt)

# Write a hash of the inputs' content, and touch the file only when it changes,
# so that a stage is redone for new content and not for new dates
define hash_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed inputs: $(1)"; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL   (LEVEL: $(LEVELS))"
	@echo "make ci-flow     the lane through global placement, its checks and its proof"

# Stages of one level
define level_rules
$(1)_SYNTH := $(BUILD)/$(1)/synth
$(1)_FLOORPLAN := $(BUILD)/$(1)/floorplan
$(1)_PLACE := $(BUILD)/$(1)/place
$(1)_BOXES := $(if $(filter rpt,$(1)),$(PARTITIONS))
$(1)_ABSTRACT_LIBS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lib))
$(1)_ABSTRACT_LEFS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef))
$(1)_VARIABLES = LEVEL=$(1) LEVEL_SDC=$$(SDC_$(1)) LEVEL_LIBS="$$($(1)_ABSTRACT_LIBS)" LEVEL_LEFS="$$($(1)_ABSTRACT_LEFS)"

$$($(1)_SYNTH)/inputs.sha256: FORCE
	$$(call hash_inputs,$$@,$$(RTL_FILES) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk $$($(1)_ABSTRACT_LIBS),$$(VTS) $$(DONT_USE))

$$($(1)_SYNTH)/netlist.v: $$($(1)_SYNTH)/inputs.sha256
	@echo "synthesis of $(1)"
	$$(call synthesize,$(1),$$($(1)_SYNTH),$$(RTL_FILES),$$(SDC_$(1)),$$($(1)_BOXES),$$($(1)_ABSTRACT_LIBS),$$($(1)_ABSTRACT_LEFS))
	@grep -h "FLOW-040" $$($(1)_SYNTH)/synth.log || true

$$($(1)_FLOORPLAN)/inputs.sha256: $$($(1)_SYNTH)/netlist.v FORCE
	$$(call hash_inputs,$$@,$$< $$(SDC_$(1)) flow/floorplan.tcl $$(FLOW_FILES) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$($(1)_ABSTRACT_LEFS),$$(VTS))

$$($(1)_FLOORPLAN)/floorplan.odb: $$($(1)_FLOORPLAN)/inputs.sha256
	@echo "floorplan of $(1)"
	$$(call layout,flow/floorplan.tcl,$$($(1)_FLOORPLAN)/floorplan.log,$$($(1)_VARIABLES) \
	  STAGE_IN=$$($(1)_SYNTH)/netlist.v STAGE_OUT=$$($(1)_FLOORPLAN))

$$($(1)_PLACE)/inputs.sha256: $$($(1)_FLOORPLAN)/floorplan.odb FORCE
	$$(call hash_inputs,$$@,$$< $$(SDC_$(1)) flow/place.tcl $$(FLOW_FILES) flow/$(1)/setup.tcl,$$(VTS) $$(PLACE_STOP))

$$($(1)_PLACE)/place.odb: $$($(1)_PLACE)/inputs.sha256
	@echo "placement of $(1)"
	$$(call layout,flow/place.tcl,$$($(1)_PLACE)/place.log,$$($(1)_VARIABLES) \
	  STAGE_IN=$$($(1)_FLOORPLAN)/floorplan.odb STAGE_OUT=$$($(1)_PLACE) PLACE_STOP=$$(PLACE_STOP))

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $$($(1)_SYNTH)/netlist.v
floorplan-$(1): $$($(1)_FLOORPLAN)/floorplan.odb
place-$(1): $$($(1)_PLACE)/place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
