# Revision B: metal-only changes on revision A's finished databases

REVB := $(BUILD)/revb
REVB_LEVELS := rpt_scatter rpt
ECO_FILES := scripts/eco_lib.tcl scripts/eco_route.tcl scripts/eco_finish.tcl scripts/corners.tcl scripts/clock_tree.tcl

# The revision B top reads revision A's lanes and revision B's scatter
# partition
REVB_PARTITION_VIEWS := $(BUILD)/rpt_lane/views $(REVB)/rpt_scatter/views
revb_views = $(foreach views,$(REVB_PARTITION_VIEWS),$(views)/$(notdir $(patsubst %/views,%,$(views)))$(1))
REVB_LEFS_rpt := $(call revb_views,.lef)
REVB_LIBS_rpt := $(call revb_views,_SS.lib)
REVB_FAST_LIBS_rpt := $(call revb_views,_FF.lib)
REVB_GDS_rpt := $(call revb_views,.gds)

define revb_rules
$(1)_REVB := $$(REVB)/$(1)
$(1)_REVB_VARIABLES = LEVEL=$(1) LEVEL_SDC=$$(SDC_$(1)) LEVEL_LEFS="$$(REVB_LEFS_$(1))" LEVEL_LIBS="$$(REVB_LIBS_$(1))" \
  FAST_CELL_LIBS="$$(call corner_libs,FF)" LEVEL_FAST_LIBS="$$(REVB_FAST_LIBS_$(1))"

# Synthesis of the revision B RTL, which the equivalence proof and the
# sign-off configuration read
$$($(1)_REVB)/synth/inputs.sha256: $$(REVB_SRC)/.done FORCE
	$$(call hash_inputs,$$@,$$(REVB_RTL_FILES) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk,$$(VTS) $$(DONT_USE) $$(KEPT_UNITS_$(1)) $$(KEPT_NETS_$(1)))

$$($(1)_REVB)/synth/netlist.v: $$($(1)_REVB)/synth/inputs.sha256
	@echo "synthesis of revision B of $(1)"
	$$(call synthesize,$(1),$$($(1)_REVB)/synth,$$(REVB_RTL_FILES),$$(SDC_$(1)),$$($(1)_BOXES),,,$$(KEPT_UNITS_$(1)),$$(KEPT_NETS_$(1)))

# Edit of the netlist on spare cells, by the level's own script, which
# stops unless the spare map was written from the same database
SPARE_MAP_A_$(1) ?= eco/spares/$(1).csv
$(1)_REVB_INPUTS = $$(BUILD)/$(1)/final/final.odb $$(SPARE_MAP_A_$(1)) $$(REVB_LEFS_$(1)) $$(REVB_LIBS_$(1)) $$(REVB_FAST_LIBS_$(1))

$$($(1)_REVB)/eco/inputs.sha256: $$($(1)_REVB_INPUTS) FORCE
	$$(call hash_inputs,$$@,$$($(1)_REVB_INPUTS) flow/$(1)/eco_revb.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(SDC_$(1)) $$(FLOW_FILES) $$(ECO_FILES),$$(VTS))

$$($(1)_REVB)/eco/edit.odb: $$($(1)_REVB)/eco/inputs.sha256
	@echo "revision B of $(1): netlist edit on the spare cells"
	$$(call layout,flow/$(1)/eco_revb.tcl,$$($(1)_REVB)/eco/edit.log,$$($(1)_REVB_VARIABLES) \
	  STAGE_IN=$$(BUILD)/$(1)/final/final.odb STAGE_OUT=$$($(1)_REVB)/eco ECO_SPARE_MAP=$$(SPARE_MAP_A_$(1)))
	@grep -h "^eco: \(uses\|spares\|net\|[0-9]\)" $$($(1)_REVB)/eco/edit.log

# Routing of the touched nets alone, with every other net held
$$($(1)_REVB)/eco/wires.tcl: $$($(1)_REVB)/eco/edit.odb
	@echo "revision B of $(1): routing of the touched nets"
	$$(call layout,scripts/eco_route.tcl,$$($(1)_REVB)/eco/route.log,$$($(1)_REVB_VARIABLES) STAGE_OUT=$$($(1)_REVB)/eco)
	@grep -h "^eco: " $$($(1)_REVB)/eco/route.log

# The finished database, DEF, netlist, parasitics and GDS
$$($(1)_REVB)/final/final.odb: $$($(1)_REVB)/eco/wires.tcl $$(REVB_GDS_$(1))
	@echo "revision B of $(1): finishing"
	$$(call layout,scripts/eco_finish.tcl,$$($(1)_REVB)/final/finish.log,$$($(1)_REVB_VARIABLES) \
	  STAGE_OUT=$$($(1)_REVB)/final ECO_DIR=$$($(1)_REVB)/eco)
	@grep -h "^eco: \(pin\|[0-9]\|finished\)\|^\[flow\] \(router\|antenna\|slow\|fast\|clock\)" $$($(1)_REVB)/final/finish.log
	@echo "GDS of revision B of $(1)"
	$$(call merge_gds,$$($(1)_REVB)/final/final.def,$$(REVB_LEFS_$(1)),$$(REVB_GDS_$(1)),$$($(1)_REVB)/final/final.gds,$$($(1)_REVB)/final/gds.log)

$$(addprefix $$($(1)_REVB)/final/final,.def .v .spef .gds): $$($(1)_REVB)/final/final.odb ;

# Equivalence of the finished netlist with the revision B RTL
.PHONY: prove-revb-$(1)
prove-revb-$(1): $$($(1)_REVB)/final/final.odb $$($(1)_REVB)/synth/netlist.v
	@echo "equivalence of revision B of $(1) with its RTL"
	$$(call prove,$(1),$$($(1)_REVB)/final/final.v,$$($(1)_REVB)/synth/stages,$$($(1)_REVB)/equivalence,$$(REVB_RTL_FILES),$$($(1)_BOXES),$$(filter rpt,$(1)))

# Spare map of the revision B database
.PHONY: spare-map-revb-$(1)
spare-map-revb-$(1): PNR_THREADS = 1
spare-map-revb-$(1): $$($(1)_REVB)/final/final.odb
	$$(call layout,scripts/spare_map.tcl,$$($(1)_REVB)/spare_map.log,LEVEL=$(1) SPARE_DB=$$< \
	  SPARE_MAP=eco/spares/$(1)_revb.csv SPARE_DB_HASH=$$$$(sha256sum $$< | cut -c1-16))
	@grep "^spare_map:" $$($(1)_REVB)/spare_map.log

.PHONY: revb-$(1) synth-revb-$(1)
revb-$(1): $$($(1)_REVB)/final/final.odb
synth-revb-$(1): $$($(1)_REVB)/synth/netlist.v
endef

$(foreach level,$(REVB_LEVELS),$(eval $(call revb_rules,$(level))))

# Hand-off views of the revision B scatter partition for the top, one
# session per corner
REVB_SCATTER_VIEWS := $(REVB)/rpt_scatter/views
REVB_SCATTER_VIEW_VARIABLES = LEVEL=rpt_scatter STAGE_IN=$(REVB)/rpt_scatter/final/final.odb STAGE_OUT=$(REVB_SCATTER_VIEWS) \
  VIEW_SDC=constraints/rpt_scatter_views.sdc VIEW_SPEF=$(REVB)/rpt_scatter/final/final.spef

$(REVB_SCATTER_VIEWS)/handoff.done: $(REVB)/rpt_scatter/final/final.odb constraints/rpt_scatter_views.sdc scripts/partition_views.tcl
	@echo "hand-off views of revision B of rpt_scatter"
	$(call layout,scripts/partition_views.tcl,$(REVB_SCATTER_VIEWS)/handoff_SS.log,$(REVB_SCATTER_VIEW_VARIABLES) VIEW_CORNER=SS,SS)
	$(call layout,scripts/partition_views.tcl,$(REVB_SCATTER_VIEWS)/handoff_TT.log,$(REVB_SCATTER_VIEW_VARIABLES) VIEW_CORNER=TT,TT)
	$(call layout,scripts/partition_views.tcl,$(REVB_SCATTER_VIEWS)/handoff_FF.log,$(REVB_SCATTER_VIEW_VARIABLES) VIEW_CORNER=FF,FF)
	@cp $(REVB)/rpt_scatter/final/final.gds $(REVB_SCATTER_VIEWS)/rpt_scatter.gds
	@cp $(REVB)/rpt_scatter/final/final.v $(REVB_SCATTER_VIEWS)/rpt_scatter.v
	@cp $(REVB)/rpt_scatter/final/final.spef $(REVB_SCATTER_VIEWS)/rpt_scatter.spef
	@touch $@

$(addprefix $(REVB_SCATTER_VIEWS)/rpt_scatter,.lef _SS.lib _TT.lib _FF.lib .gds .v .spef): $(REVB_SCATTER_VIEWS)/handoff.done ;

.PHONY: revb-views-rpt_scatter revb
revb-views-rpt_scatter: $(REVB_SCATTER_VIEWS)/handoff.done
revb: revb-views-rpt_scatter revb-rpt

# Scan shift and flat timing on the revision B hierarchy: revision A's
# lanes, which no change touches, and revision B's scatter partition and
# top. No flop joins a chain, so the chains keep their stitched lengths.
.PHONY: scan-revb flat-timing-revb
scan-revb: $(REVB)/rpt_scatter/final/final.odb $(REVB)/rpt/final/final.odb
	SCAN_OUT=$(REVB)/scan SCAN_BUILD=$(BUILD) SCAN_NETLIST_rpt_lane=$(BUILD)/rpt_lane/final/final.v \
	  SCAN_NETLIST_rpt_scatter=$(REVB)/rpt_scatter/final/final.v SCAN_NETLIST_rpt=$(REVB)/rpt/final/final.v \
	  tests/scan/run.sh

flat-timing-revb: $(REVB)/rpt_scatter/final/final.odb $(REVB)/rpt/final/final.odb
	FLAT_BUILD=$(BUILD) FLAT_NETLIST_rpt_scatter=$(REVB)/rpt_scatter/final/final.v FLAT_SPEF_rpt_scatter=$(REVB)/rpt_scatter/final/final.spef \
	  FLAT_NETLIST_rpt=$(REVB)/rpt/final/final.v FLAT_SPEF_rpt=$(REVB)/rpt/final/final.spef \
	  $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(REVB)/flat_timing
