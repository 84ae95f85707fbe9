# Clock tree, routing, ECO, finishing and hand-off views

# The partitions' own views at the fast corner, for the top's hold repair
fast_views = $(if $(filter rpt,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_FF.lib))

ROUTE_FILES := scripts/corners.tcl scripts/clock_tree.tcl

define route_rules
$(1)_CTS := $(BUILD)/$(1)/cts
$(1)_ROUTE := $(BUILD)/$(1)/route
$(1)_ECO := $(BUILD)/$(1)/eco
$(1)_FINAL := $(BUILD)/$(1)/final
$(1)_STAGE_VARIABLES = $$($(1)_VARIABLES) FAST_CELL_LIBS="$$(call corner_libs,FF)" LEVEL_FAST_LIBS="$$(call fast_views,$(1))"
$(1)_STAGE_INPUTS = $$(SDC_$(1)) $$(FLOW_FILES) $$(ROUTE_FILES) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$($(1)_ABSTRACT_LEFS) $$($(1)_ABSTRACT_LIBS) $$(call fast_views,$(1))

$$($(1)_CTS)/inputs.sha256: $$($(1)_PLACE)/place.odb FORCE
	$$(call hash_inputs,$$@,$$< flow/cts.tcl $$($(1)_STAGE_INPUTS),$$(VTS))

$$($(1)_CTS)/cts.odb: $$($(1)_CTS)/inputs.sha256
	@echo "clock tree of $(1)"
	$$(call layout,flow/cts.tcl,$$($(1)_CTS)/cts.log,$$($(1)_STAGE_VARIABLES) \
	  STAGE_IN=$$($(1)_PLACE)/place.odb STAGE_OUT=$$($(1)_CTS))

$$($(1)_ROUTE)/inputs.sha256: $$($(1)_CTS)/cts.odb FORCE
	$$(call hash_inputs,$$@,$$< flow/route.tcl $$($(1)_STAGE_INPUTS),$$(VTS))

$$($(1)_ROUTE)/route.odb: $$($(1)_ROUTE)/inputs.sha256
	@echo "routing of $(1)"
	$$(call layout,flow/route.tcl,$$($(1)_ROUTE)/route.log,$$($(1)_STAGE_VARIABLES) \
	  STAGE_IN=$$($(1)_CTS)/cts.odb STAGE_OUT=$$($(1)_ROUTE))

$$($(1)_ECO)/inputs.sha256: $$($(1)_ROUTE)/route.odb FORCE
	$$(call hash_inputs,$$@,$$< flow/eco.tcl flow/$(1)/eco.tcl $$($(1)_STAGE_INPUTS),$$(VTS))

$$($(1)_ECO)/eco.odb: $$($(1)_ECO)/inputs.sha256
	@echo "ECO of $(1)"
	$$(call layout,flow/eco.tcl,$$($(1)_ECO)/eco.log,$$($(1)_STAGE_VARIABLES) \
	  STAGE_IN=$$($(1)_ROUTE)/route.odb STAGE_OUT=$$($(1)_ECO))
	@grep -h "^\[flow\] eco: [0-9]* changes" $$($(1)_ECO)/eco.log
	@touch $$@

$$($(1)_FINAL)/inputs.sha256: $$($(1)_ECO)/eco.odb FORCE
	$$(call hash_inputs,$$@,$$< flow/finish.tcl scripts/merge_gds.py $$($(1)_STAGE_INPUTS),$$(VTS))

$$($(1)_FINAL)/final.odb: $$($(1)_FINAL)/inputs.sha256 $$($(1)_GDS_BLOCKS)
	@echo "finishing of $(1)"
	$$(call layout,flow/finish.tcl,$$($(1)_FINAL)/finish.log,$$($(1)_STAGE_VARIABLES) \
	  STAGE_IN=$$($(1)_ECO)/eco.odb STAGE_OUT=$$($(1)_FINAL))
	@echo "GDS of $(1)"
	$$(call merge_gds,$$($(1)_FINAL)/final.def,$$($(1)_ABSTRACT_LEFS),$$($(1)_GDS_BLOCKS),$$($(1)_FINAL)/final.gds,$$($(1)_FINAL)/gds.log)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $$($(1)_CTS)/cts.odb
route-$(1): $$($(1)_ROUTE)/route.odb
eco-$(1): $$($(1)_ECO)/eco.odb
final-$(1): $$($(1)_FINAL)/final.odb
endef

# Cells' layouts for the GDS: every flavour in use, and the partitions'
# own GDS at the top. The SRAM macros have no layout, so they stay empty.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
rpt_GDS_BLOCKS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).gds)

# merge_gds DEF EXTRA_LEFS EXTRA_GDS GDS LOG
define merge_gds
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(1) \
	  --lefs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) $(2) \
	  --gds $(CELL_GDS) $(3) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --allow-empty 'fake.*' --out $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	@tail -3 $(5)
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Hand-off views of a routed partition for the top: abstract, a timing view
# per corner each from a session of its own, GDS and netlist
define handoff_rules
$(1)_HANDOFF := $(BUILD)/$(1)/views
$(1)_HANDOFF_VARIABLES = LEVEL=$(1) STAGE_IN=$$($(1)_FINAL)/final.odb STAGE_OUT=$$($(1)_HANDOFF) \
  VIEW_SDC=constraints/$(1)_views.sdc VIEW_SPEF=$$($(1)_FINAL)/final.spef

$$($(1)_HANDOFF)/final.sha256: $$($(1)_FINAL)/final.odb FORCE
	$$(call hash_inputs,$$@,$$< $$($(1)_FINAL)/final.spef $$($(1)_FINAL)/final.gds constraints/$(1)_views.sdc scripts/partition_views.tcl $$(FLOW_FILES),$$(VTS))

$$($(1)_HANDOFF)/handoff.done: $$($(1)_HANDOFF)/final.sha256
	@echo "hand-off views of $(1)"
	$$(call layout,scripts/partition_views.tcl,$$($(1)_HANDOFF)/handoff_SS.log,$$($(1)_HANDOFF_VARIABLES) VIEW_CORNER=SS,SS)
	$$(call layout,scripts/partition_views.tcl,$$($(1)_HANDOFF)/handoff_TT.log,$$($(1)_HANDOFF_VARIABLES) VIEW_CORNER=TT,TT)
	$$(call layout,scripts/partition_views.tcl,$$($(1)_HANDOFF)/handoff_FF.log,$$($(1)_HANDOFF_VARIABLES) VIEW_CORNER=FF,FF)
	@cp $$($(1)_FINAL)/final.gds $$($(1)_HANDOFF)/$(1).gds
	@cp $$($(1)_FINAL)/final.v $$($(1)_HANDOFF)/$(1).v
	@cp $$($(1)_FINAL)/final.spef $$($(1)_HANDOFF)/$(1).spef
	@touch $$@

$$(addprefix $$($(1)_HANDOFF)/$(1),.lef _SS.lib _TT.lib _FF.lib .gds .v .spef): $$($(1)_HANDOFF)/handoff.done ;

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF)/handoff.done
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_rules,$(level))))
