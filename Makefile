# Cameron-RPT implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
-include signoff/signoff.mk
-include tests/tests.mk
-include tests/scan.mk
-include tests/cases.mk

BUILD := build
PARTITIONS := rpt_lane rpt_scatter
LEVELS := $(PARTITIONS) rpt
FLOW_FILES := $(wildcard flow/lib/*.tcl) $(wildcard tools/hooks/*.tcl)

# RTL files in the order of the design file, package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null \
  || echo rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# The partitions' views that the top reads: views_place from their placed
# databases, or views, the hand-off views of their routed databases. The
# top's placement reads views_place in either case, so that routing a
# partition again, as for its spare stubs, does not move the top's cells.
# The routed views come in at the clock tree.
PARTITION_VIEWS ?= views_place

# Top units that keep their names through synthesis, for placement regions
KEPT_UNITS_rpt := rpt_command rpt_hold rpt_prefix rpt_response

# Keep each write port's grant test as a net of its own with one driver, where
# revision B cuts in (Design review, review of the closure and revision B
# work). Flat, synthesis copies the test into the arbiter, and repair in layout
# rebuilds it, so the write port stays a unit and the layout holds the nets.
KEPT_UNITS_rpt_scatter := rpt_write_port
KEPT_NETS_rpt_scatter := grant_open*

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
	@echo "make check-LEVEL | picture-LEVEL | prove-LEVEL   floorplan and scan checks, picture, equivalence"
	@echo "make check-routed-LEVEL | picture-routed-LEVEL   checks with the routing layers, picture, of the finished layout"
	@echo "make picture-grid-rpt                              the top's supply straps of M6 to M9 over the partitions"

# Stages of one level
define level_rules
$(1)_SYNTH := $(BUILD)/$(1)/synth
$(1)_FLOORPLAN := $(BUILD)/$(1)/floorplan
$(1)_PLACE := $(BUILD)/$(1)/place
$(1)_BOXES := $(if $(filter rpt,$(1)),$(PARTITIONS))
$(1)_VIEWS := $(BUILD)/$(1)/views_place
$(1)_ABSTRACT_LIBS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(PARTITION_VIEWS)/$(p)_SS.lib))
$(1)_ABSTRACT_LEFS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(PARTITION_VIEWS)/$(p).lef))
$(1)_VIEWS_VARIABLES = LEVEL=$(1) STAGE_IN=$$($(1)_PLACE)/place.odb STAGE_OUT=$$($(1)_VIEWS) VIEW_SDC=constraints/$(1)_views.sdc
$(1)_VARIABLES = LEVEL=$(1) KEPT_NETS="$$(KEPT_NETS_$(1))" LEVEL_SDC=$$(SDC_$(1)) LEVEL_LIBS="$$($(1)_ABSTRACT_LIBS)" LEVEL_LEFS="$$($(1)_ABSTRACT_LEFS)"
$(1)_PLACE_LIBS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views_place/$(p)_SS.lib))
$(1)_PLACE_LEFS := $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views_place/$(p).lef))
$(1)_PLACE_VARIABLES = LEVEL=$(1) KEPT_NETS="$$(KEPT_NETS_$(1))" LEVEL_SDC=$$(SDC_$(1)) LEVEL_LIBS="$$($(1)_PLACE_LIBS)" LEVEL_LEFS="$$($(1)_PLACE_LEFS)"

$$($(1)_SYNTH)/inputs.sha256: FORCE
	$$(call hash_inputs,$$@,$$(RTL_FILES) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk,$$(VTS) $$(DONT_USE) $$(KEPT_UNITS_$(1)) $$(KEPT_NETS_$(1)))

$$($(1)_SYNTH)/netlist.v: $$($(1)_SYNTH)/inputs.sha256
	@echo "synthesis of $(1)"
	$$(call synthesize,$(1),$$($(1)_SYNTH),$$(RTL_FILES),$$(SDC_$(1)),$$($(1)_BOXES),,,$$(KEPT_UNITS_$(1)),$$(KEPT_NETS_$(1)))
	@grep -h "FLOW-040" $$($(1)_SYNTH)/synth.log || true

$$($(1)_FLOORPLAN)/inputs.sha256: $$($(1)_SYNTH)/netlist.v $$($(1)_ABSTRACT_LEFS) $$($(1)_ABSTRACT_LIBS) FORCE
	$$(call hash_inputs,$$@,$$< $$(SDC_$(1)) flow/floorplan.tcl $$(FLOW_FILES) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$($(1)_ABSTRACT_LEFS) $$($(1)_ABSTRACT_LIBS),$$(VTS))

$$($(1)_FLOORPLAN)/floorplan.odb: $$($(1)_FLOORPLAN)/inputs.sha256
	@echo "floorplan of $(1)"
	$$(call layout,flow/floorplan.tcl,$$($(1)_FLOORPLAN)/floorplan.log,$$($(1)_VARIABLES) \
	  STAGE_IN=$$($(1)_SYNTH)/netlist.v STAGE_OUT=$$($(1)_FLOORPLAN))

$$($(1)_PLACE)/inputs.sha256: $$($(1)_FLOORPLAN)/floorplan.odb $$($(1)_PLACE_LEFS) $$($(1)_PLACE_LIBS) FORCE
	$$(call hash_inputs,$$@,$$< $$(SDC_$(1)) flow/place.tcl $$(FLOW_FILES) flow/$(1)/setup.tcl $$($(1)_PLACE_LEFS) $$($(1)_PLACE_LIBS),$$(VTS))

$$($(1)_PLACE)/place.odb: $$($(1)_PLACE)/inputs.sha256
	@echo "placement of $(1)"
	$$(call layout,flow/place.tcl,$$($(1)_PLACE)/place.log,$$($(1)_PLACE_VARIABLES) \
	  STAGE_IN=$$($(1)_FLOORPLAN)/floorplan.odb STAGE_OUT=$$($(1)_PLACE))

# Views of a placed partition, a session per corner, which let the top be
# laid out before the partitions are routed
$$($(1)_VIEWS)/inputs.sha256: $$($(1)_PLACE)/place.odb FORCE
	$$(call hash_inputs,$$@,$$< constraints/$(1)_views.sdc flow/views.tcl $$(FLOW_FILES),$$(VTS))

$$($(1)_VIEWS)/$(1).lef: $$($(1)_VIEWS)/inputs.sha256
	@echo "views of $(1)"
	$$(call layout,flow/views.tcl,$$($(1)_VIEWS)/views_SS.log,$$($(1)_VIEWS_VARIABLES) VIEW_CORNER=SS,SS)
	$$(call layout,flow/views.tcl,$$($(1)_VIEWS)/views_TT.log,$$($(1)_VIEWS_VARIABLES) VIEW_CORNER=TT,TT)
	$$(call layout,flow/views.tcl,$$($(1)_VIEWS)/views_FF.log,$$($(1)_VIEWS_VARIABLES) VIEW_CORNER=FF,FF)

$$($(1)_VIEWS)/$(1)_SS.lib: $$($(1)_VIEWS)/$(1).lef

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1) check-routed-$(1) picture-$(1) picture-routed-$(1) views-place-$(1) prove-$(1)
views-place-$(1): $$($(1)_VIEWS)/$(1).lef
synth-$(1): $$($(1)_SYNTH)/netlist.v
floorplan-$(1): $$($(1)_FLOORPLAN)/floorplan.odb
place-$(1): $$($(1)_PLACE)/place.odb

check-$(1): $$($(1)_PLACE)/place.odb
	$$(call check_layout,$(1),$$($(1)_PLACE)/place.def,$$($(1)_ABSTRACT_LEFS),$$($(1)_PLACE)/check.log)

picture-$(1): $$($(1)_PLACE)/place.odb
	$$(call picture,$$($(1)_PLACE)/place.def,$$($(1)_ABSTRACT_LEFS),doc/layout/$(1)_place.png)

# Checks and picture of the finished layout, which read its DEF as it
# stands and never start the routing stages
check-routed-$(1): $$(BUILD)/$(1)/final/final.def
	$$(call check_layout,$(1),$$<,$$($(1)_ABSTRACT_LEFS),$$(BUILD)/$(1)/final/check.log,CHECK_ROUTED=1)

picture-routed-$(1): $$(BUILD)/$(1)/final/final.def
	$$(call picture,$$<,$$($(1)_ABSTRACT_LEFS),doc/layout/$(1)_route.png)

prove-$(1): $$($(1)_PLACE)/place.odb
	$$(call prove,$(1),$$($(1)_PLACE)/place.v,$$($(1)_SYNTH)/stages,$$($(1)_PLACE)/equivalence,$$(RTL_FILES),$$($(1)_BOXES),$$(filter rpt,$(1)))
endef

# The spare pins item of the layout checks seen to fail on a copy of the
# finished lane with the via taken off one spare output pin, and to pass on
# the lane itself
SPARE_PINS_SELFTEST = $(BUILD)/checks/spare_pins_selftest
.PHONY: spare-pins-selftest
spare-pins-selftest: $(BUILD)/rpt_lane/final/final.def
	@mkdir -p $(SPARE_PINS_SELFTEST)
	@python3 scripts/spare_pins_bad_copy.py --source $< --out $(SPARE_PINS_SELFTEST)/no_via.def
	@CHECK_ROUTED=1 CHECK_LEVEL=rpt_lane CHECK_DEF=$(SPARE_PINS_SELFTEST)/no_via.def CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(rpt_lane_ABSTRACT_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_layout.tcl 2>&1 | grep "^check_layout" > $(SPARE_PINS_SELFTEST)/no_via.log || true
	@grep "spare" $(SPARE_PINS_SELFTEST)/no_via.log
	$(call check_layout,rpt_lane,$<,$(rpt_lane_ABSTRACT_LEFS),$(SPARE_PINS_SELFTEST)/same.log,CHECK_ROUTED=1)
	@grep -q "^check_layout: FAIL spare-pins: 1 of " $(SPARE_PINS_SELFTEST)/no_via.log \
	  || { echo "spare-pins-selftest: FAIL, the copy without a via did not fail the spare pins item"; exit 1; }
	@grep -q "^check_layout: PASS spare-pins: 0 of " $(SPARE_PINS_SELFTEST)/same.log \
	  || { echo "spare-pins-selftest: FAIL, the finished lane did not pass the spare pins item"; exit 1; }
	@echo "spare-pins-selftest: PASS, the item failed on the copy without a via and passed on the finished lane"

# check_layout LEVEL DEF EXTRA_LEFS LOG VARIABLES
define check_layout
	@$(5) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_layout.tcl 2>&1 | grep "^check_layout" | tee $(4)
	@grep -q "^check_layout: all checks passed" $(4)
endef

# picture DEF EXTRA_LEFS PNG [VARIABLES]: drawn in the build folder, then
# reduced to a 64-colour palette for the repository
define picture
	@mkdir -p $(dir $(3)) $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen $(4) PICTURE_DEF=$(1) PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(2)" \
	  PICTURE_PNG=$(BUILD)/pictures/$(notdir $(3)) PICTURE_RESOLUTION=0.2 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/layout_picture.tcl 2>&1 | grep "^picture"
	@python3 scripts/shrink_png.py $(BUILD)/pictures/$(notdir $(3)) $(3)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Hold buffers of the lane at the clock tree and after routing, and those
# ahead of the SRAM inputs
.PHONY: sram-hold-buffers
sram-hold-buffers: $(BUILD)/rpt_lane/final/final.odb
	$(call layout,scripts/sram_hold_buffers.tcl,$(BUILD)/rpt_lane/cts/sram_hold.log,HOLD_DB=$(BUILD)/rpt_lane/cts/cts.odb)
	@grep -h "^sram_hold_buffers" $(BUILD)/rpt_lane/cts/sram_hold.log
	$(call layout,scripts/sram_hold_buffers.tcl,$(BUILD)/rpt_lane/final/sram_hold.log,HOLD_DB=$(BUILD)/rpt_lane/final/final.odb)
	@grep -h "^sram_hold_buffers" $(BUILD)/rpt_lane/final/sram_hold.log

# The top's supply straps of M6 to M9 over the partitions
.PHONY: picture-grid-rpt
picture-grid-rpt: $(BUILD)/rpt/final/final.def
	$(call picture,$<,$(rpt_ABSTRACT_LEFS),doc/layout/rpt_grid.png,PICTURE_GRID=1)

# Clock tree, routing, finishing and hand-off views
-include flow/route.mk

# Revision B's sources and benches, its metal-only changes, and the hand-off
# views of both revisions
-include eco/revb.mk
-include flow/revb.mk
-include flow/handoff.mk

# CI: the lane through global placement and scan stitch, held to its
# constraints, floorplan and scan targets, then proved equal to the RTL
CI_OUT := $(BUILD)/rpt_lane/ci

.PHONY: ci ci-flow
ci: ci-parts

ci-flow: $(rpt_lane_FLOORPLAN)/floorplan.odb
	@echo "ci-flow: global placement of rpt_lane"
	$(call layout,flow/place.tcl,$(CI_OUT)/place.log,$(rpt_lane_VARIABLES) \
	  STAGE_IN=$(rpt_lane_FLOORPLAN)/floorplan.odb STAGE_OUT=$(CI_OUT) PLACE_STOP=global)
	@echo "ci-flow: constraints and setup check"
	@tools/check_log.sh $(rpt_lane_FLOORPLAN)/floorplan.log $(CI_OUT)/global.check_setup.rpt
	@tools/check_log.sh $(CI_OUT)/place.log $(CI_OUT)/global.check_setup.rpt
	@echo "ci-flow: floorplan and scan checks"
	$(call check_layout,rpt_lane,$(CI_OUT)/global.def,,$(CI_OUT)/check.log,CHECK_GLOBAL=1)
	@echo "ci-flow: equivalence of the placed netlist with the RTL"
	$(call prove,rpt_lane,$(CI_OUT)/global.v,$(rpt_lane_SYNTH)/stages,$(CI_OUT)/equivalence,$(RTL_FILES),)
	@echo "ci-flow: passed"

# The utilization item of the layout check at global placement seen to fail
# on a lane that a copy of the flow sizes for 45% instead of the plan's 54%,
# and to pass on the lane that ci-flow placed
UTILIZATION_SELFTEST = $(BUILD)/checks/utilization_selftest

.PHONY: utilization-selftest
utilization-selftest: $(rpt_lane_SYNTH)/netlist.v
	@rm -rf $(UTILIZATION_SELFTEST)
	@mkdir -p $(UTILIZATION_SELFTEST)
	@cp -r flow $(UTILIZATION_SELFTEST)/flow
	@sed -i 's/^set target_utilization 0\.54$$/set target_utilization 0.45/' $(UTILIZATION_SELFTEST)/flow/rpt_lane/setup.tcl
	@grep -q "^set target_utilization 0.45$$" $(UTILIZATION_SELFTEST)/flow/rpt_lane/setup.tcl \
	  || { echo "utilization-selftest: FAIL, the copy of the flow could not be set to 45%"; exit 1; }
	@echo "utilization-selftest: floorplan and global placement of rpt_lane sized for 45%"
	$(call layout,$(UTILIZATION_SELFTEST)/flow/floorplan.tcl,$(UTILIZATION_SELFTEST)/floorplan.log,$(rpt_lane_VARIABLES) \
	  STAGE_IN=$(rpt_lane_SYNTH)/netlist.v STAGE_OUT=$(UTILIZATION_SELFTEST))
	$(call layout,$(UTILIZATION_SELFTEST)/flow/place.tcl,$(UTILIZATION_SELFTEST)/place.log,$(rpt_lane_VARIABLES) \
	  STAGE_IN=$(UTILIZATION_SELFTEST)/floorplan.odb STAGE_OUT=$(UTILIZATION_SELFTEST) PLACE_STOP=global)
	@CHECK_GLOBAL=1 CHECK_LEVEL=rpt_lane CHECK_DEF=$(UTILIZATION_SELFTEST)/global.def CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_layout.tcl 2>&1 | grep "^check_layout" > $(UTILIZATION_SELFTEST)/check.log || true
	@grep "utilization" $(UTILIZATION_SELFTEST)/check.log || true
	@grep -q "^check_layout: FAIL utilization: " $(UTILIZATION_SELFTEST)/check.log \
	  || { echo "utilization-selftest: FAIL, the lane sized for 45% did not fail the utilization item"; exit 1; }
	@test -f $(CI_OUT)/check.log || { echo "utilization-selftest: FAIL, no layout check of ci-flow in $(CI_OUT)"; exit 1; }
	@grep "utilization" $(CI_OUT)/check.log
	@grep -q "^check_layout: PASS utilization: " $(CI_OUT)/check.log \
	  || { echo "utilization-selftest: FAIL, the lane that ci-flow placed did not pass the utilization item"; exit 1; }
	@echo "utilization-selftest: PASS, the item failed on the lane sized for 45% and passed on the lane that ci-flow placed"
