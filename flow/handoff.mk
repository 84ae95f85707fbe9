# Hand-off views of the block for chip integration, and the checks of revision B

HANDOFF_OUT = $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
LAYER_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
SITE_LEF = $(firstword $(CELL_LEFS))
XOR_THREADS ?= 2

# Revision B's databases and spare maps, which its own rules write
REVB_BUILD = $(BUILD)/revb
SPARE_MAP_REVB_rpt ?= eco/spares/rpt_revb.csv
SPARE_MAP_REVB_rpt_scatter ?= eco/spares/rpt_scatter_revb.csv

HANDOFF_INPUTS := flow/handoff.mk scripts/partition_views.tcl scripts/handoff_netlist.py scripts/handoff_chains.py \
  scripts/handoff_spare_maps.py constraints/rpt_views.sdc constraints/rpt_func.sdc constraints/rpt_shift.sdc

# handoff_revision NAME TOP SCATTER TOP_SPARES SCATTER_SPARES: the views of
# one revision, from the finished top in TOP and the scatter partition in
# SCATTER, with revision A's lanes
define handoff_revision
$(1)_HANDOFF := $$(HANDOFF_OUT)/$(1)
$(1)_PARTITION_LEFS := $$(BUILD)/rpt_lane/views/rpt_lane.lef $(3)/views/rpt_scatter.lef
$(1)_PARTITION_LIBS := $$(foreach corner,$$(HANDOFF_CORNERS),$$(BUILD)/rpt_lane/views/rpt_lane_$$(corner).lib $(3)/views/rpt_scatter_$$(corner).lib)
$(1)_VIEW_VARIABLES = LEVEL=rpt STAGE_IN=$(2)/final.odb STAGE_OUT=$$($(1)_HANDOFF) VIEW_SDC=constraints/rpt_views.sdc \
  VIEW_SPEF=$(2)/final.spef LEVEL_LEFS="$$($(1)_PARTITION_LEFS)"

$$($(1)_HANDOFF)/SHA256SUMS: $(2)/final.odb $(3)/final/final.odb $$(BUILD)/rpt_lane/final/final.odb \
  $$($(1)_PARTITION_LEFS) $$($(1)_PARTITION_LIBS) $(4) $(5) eco/spares/rpt_lane.csv $$(HANDOFF_INPUTS)
	@echo "handoff: $(1) from $(2), views in $$($(1)_HANDOFF)"
	@rm -rf $$($(1)_HANDOFF) && mkdir -p $$($(1)_HANDOFF) $$(HANDOFF_OUT)/logs

	@echo "handoff: $(1), spare maps against the databases"
	@python3 scripts/handoff_spare_maps.py $(4)=$(2)/final.odb $(5)=$(3)/final/final.odb \
	  eco/spares/rpt_lane.csv=$$(BUILD)/rpt_lane/final/final.odb

	@echo "handoff: $(1), timing views at $$(HANDOFF_CORNERS) and the abstract, a session a corner"
	$$(call layout,scripts/partition_views.tcl,$$(HANDOFF_OUT)/logs/$(1)_SS.log,$$($(1)_VIEW_VARIABLES) \
	  VIEW_CORNER=SS LEVEL_LIBS="$$(filter %_SS.lib,$$($(1)_PARTITION_LIBS))",SS)
	$$(call layout,scripts/partition_views.tcl,$$(HANDOFF_OUT)/logs/$(1)_TT.log,$$($(1)_VIEW_VARIABLES) \
	  VIEW_CORNER=TT LEVEL_LIBS="$$(filter %_TT.lib,$$($(1)_PARTITION_LIBS))",TT)
	$$(call layout,scripts/partition_views.tcl,$$(HANDOFF_OUT)/logs/$(1)_FF.log,$$($(1)_VIEW_VARIABLES) \
	  VIEW_CORNER=FF LEVEL_LIBS="$$(filter %_FF.lib,$$($(1)_PARTITION_LIBS))",FF)

	@echo "handoff: $(1), layout, netlists without fill and taps, parasitics and constraints"
	@cp $(2)/final.gds $$($(1)_HANDOFF)/rpt.gds
	@cp $(2)/final.def $$($(1)_HANDOFF)/rpt.def
	@python3 scripts/handoff_netlist.py strip $(2)/final.v $$($(1)_HANDOFF)/rpt.v
	@python3 scripts/handoff_netlist.py strip $$(BUILD)/rpt_lane/final/final.v $$($(1)_HANDOFF)/rpt_lane.v
	@python3 scripts/handoff_netlist.py strip $(3)/final/final.v $$($(1)_HANDOFF)/rpt_scatter.v
	@cp $(2)/final.spef $$($(1)_HANDOFF)/rpt.spef
	@cp $$(BUILD)/rpt_lane/final/final.spef $$($(1)_HANDOFF)/rpt_lane.spef
	@cp $(3)/final/final.spef $$($(1)_HANDOFF)/rpt_scatter.spef
	@cp $$($(1)_PARTITION_LEFS) $$($(1)_HANDOFF)/
	@cp constraints/rpt_func.sdc constraints/rpt_shift.sdc $$($(1)_HANDOFF)/

	@echo "handoff: $(1), scan chains"
	@python3 scripts/handoff_chains.py --top rpt --netlists $$(addprefix $$($(1)_HANDOFF)/,rpt.v rpt_lane.v rpt_scatter.v) \
	  --chains $$($(1)_HANDOFF)/rpt_scan_chains.csv --order $$($(1)_HANDOFF)/rpt_scan_order.csv | grep -v "^chains: chain "

	@echo "handoff: $(1), spare maps and supply feed points"
	@cp $(4) $$($(1)_HANDOFF)/rpt_spares.csv
	@cp eco/spares/rpt_lane.csv $$($(1)_HANDOFF)/rpt_lane_spares.csv
	@cp $(5) $$($(1)_HANDOFF)/rpt_scatter_spares.csv
	@cp $$(BUILD)/rpt/floorplan/power_sources.toml $$($(1)_HANDOFF)/rpt_power_sources.toml

	@cd $$($(1)_HANDOFF) && ls | LC_ALL=C sort | xargs sha256sum > ../logs/$(1).sha256
	@mv $$(HANDOFF_OUT)/logs/$(1).sha256 $$@
	@echo "handoff: $(1) done, $$$$(wc -l < $$@) files in $$@"
endef

$(eval $(call handoff_revision,revA,$(BUILD)/rpt/final,$(BUILD)/rpt_scatter,eco/spares/rpt.csv,eco/spares/rpt_scatter.csv))
$(eval $(call handoff_revision,revB,$(REVB_BUILD)/rpt/final,$(REVB_BUILD)/rpt_scatter,$(SPARE_MAP_REVB_rpt),$(SPARE_MAP_REVB_rpt_scatter)))

.PHONY: handoff handoff-reva handoff-revb
handoff-reva: $(revA_HANDOFF)/SHA256SUMS
handoff-revb: $(revB_HANDOFF)/SHA256SUMS

handoff: handoff-reva handoff-revb
	@python3 scripts/handoff_table.py $(revA_HANDOFF) $(revB_HANDOFF) > $(HANDOFF_OUT)/checksums.rst
	@echo "handoff: both revisions built, checksum table for the integration guide in $(HANDOFF_OUT)/checksums.rst"

# Layer XOR of revision B against revision A through M1, flat
define xor_rules
.PHONY: xor-revb-$(1)
xor-revb-$(1): $$(BUILD)/$(1)/final/final.odb $$(REVB_BUILD)/$(1)/final/final.odb
	@mkdir -p $$(HANDOFF_OUT)/xor
	@echo "xor: revision B of $(1) against revision A through M1, log in $$(HANDOFF_OUT)/xor/$(1).log"
	@$$(PYTHON_EXE) scripts/xor_gds.py $$(BUILD)/$(1)/final/final.gds $$(REVB_BUILD)/$(1)/final/final.gds \
	  --technology $$(LAYER_TECHNOLOGY) --threads $$(XOR_THREADS) > $$(HANDOFF_OUT)/xor/$(1).log 2>&1 \
	  || { grep -v "^xor_gds: .*identical" $$(HANDOFF_OUT)/xor/$(1).log; exit 1; }
	@grep -E "^(xor_gds: [^ ]|XOR)" $$(HANDOFF_OUT)/xor/$(1).log | grep -v "identical$$$$"
endef

$(foreach level,rpt_scatter rpt,$(eval $(call xor_rules,$(level))))

# The XOR seen to fail on a copy with one cell moved by a site and on one
# with an M1 shape changed, and to pass on an identical copy
XOR_SELFTEST_GDS ?= $(BUILD)/rpt_scatter/final/final.gds
XOR_SELFTEST_OUT = $(HANDOFF_OUT)/xor_selftest

.PHONY: xor-selftest
xor-selftest: $(XOR_SELFTEST_GDS)
	@echo "xor-selftest: copies of $< in $(XOR_SELFTEST_OUT)"
	@$(PYTHON_EXE) scripts/handoff_bad_copies.py gds --source $< --out $(XOR_SELFTEST_OUT) \
	  --lef $(SITE_LEF) --technology $(LAYER_TECHNOLOGY)
	@status=0; \
	for copy in same moved m1; do \
	  log=$(XOR_SELFTEST_OUT)/$$copy.log; \
	  $(PYTHON_EXE) scripts/xor_gds.py $< $(XOR_SELFTEST_OUT)/$$copy.gds --technology $(LAYER_TECHNOLOGY) \
	    --threads $(XOR_THREADS) > $$log 2>&1 || true; \
	  verdict=$$(grep -E "^XOR (PASS|FAIL)" $$log | tail -1); \
	  echo "xor-selftest: $$copy.gds: $${verdict:-no verdict}"; \
	  case $$copy in \
	    same) expected="^XOR PASS" ;; \
	    *) expected="^XOR FAIL: [0-9]+ of [0-9]+ layers differ" ;; \
	  esac; \
	  echo "$$verdict" | grep -qE "$$expected" || { echo "xor-selftest: $$copy.gds gave the wrong verdict"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "xor-selftest: FAIL"; exit 1; fi; \
	echo "xor-selftest: PASS, the XOR failed on both faulty copies and passed on the identical one"

# Gate count of each change of revision B, from the netlists of both
# revisions, against the spare map of revision A
CHANGE_rpt_scatter := credit reserve
CHANGE_rpt := near-wrap flag

define gate_count_rules
.PHONY: gate-count-revb-$(1)
gate-count-revb-$(1): $$(BUILD)/$(1)/final/final.odb $$(REVB_BUILD)/$(1)/final/final.odb eco/spares/$(1).csv
	@python3 scripts/handoff_spare_maps.py eco/spares/$(1).csv=$$(BUILD)/$(1)/final/final.odb
	@python3 scripts/eco_gate_count.py $$(BUILD)/$(1)/final/final.v $$(REVB_BUILD)/$(1)/final/final.v \
	  --top $(1) --spare-map eco/spares/$(1).csv --change "$$(CHANGE_$(1))"
endef

$(foreach level,rpt_scatter rpt,$(eval $(call gate_count_rules,$(level))))

# The gate count seen to pass on an identical copy and on one spare rewired,
# and to fail on 31 spares rewired and on an added cell
GATE_SELFTEST_LEVEL ?= rpt_scatter
GATE_SELFTEST_NETLIST ?= $(BUILD)/$(GATE_SELFTEST_LEVEL)/final/final.v
GATE_SELFTEST_OUT = $(HANDOFF_OUT)/gate_count_selftest

.PHONY: gate-count-selftest
gate-count-selftest: $(GATE_SELFTEST_NETLIST)
	@echo "gate-count-selftest: copies of $< in $(GATE_SELFTEST_OUT)"
	@$(PYTHON_EXE) scripts/handoff_bad_copies.py netlist --source $< --out $(GATE_SELFTEST_OUT) \
	  --spare-map eco/spares/$(GATE_SELFTEST_LEVEL).csv
	@status=0; \
	for case in "same:^GATE COUNT PASS.*, 0 spare gates" "one_spare:^GATE COUNT PASS.*, 1 spare gates" \
	            "many_spares:^GATE COUNT FAIL.*31 spare gates, over 30" "added:^GATE COUNT FAIL.*1 cells new"; do \
	  copy=$${case%%:*}; expected=$${case#*:}; log=$(GATE_SELFTEST_OUT)/$$copy.log; \
	  python3 scripts/eco_gate_count.py $< $(GATE_SELFTEST_OUT)/$$copy.v --top $(GATE_SELFTEST_LEVEL) \
	    --spare-map eco/spares/$(GATE_SELFTEST_LEVEL).csv --change self-test > $$log 2>&1 || true; \
	  verdict=$$(grep -E "^GATE COUNT (PASS|FAIL)" $$log | tail -1); \
	  echo "gate-count-selftest: $$copy.v: $${verdict:-no verdict}"; \
	  echo "$$verdict" | grep -qE "$$expected" || { echo "gate-count-selftest: $$copy.v gave the wrong verdict"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate-count-selftest: FAIL"; exit 1; fi; \
	echo "gate-count-selftest: PASS"

# The chain trace seen to fail on a chain cut open, and the spare map check
# on a map of another database
.PHONY: handoff-selftest
handoff-selftest: $(GATE_SELFTEST_NETLIST)
	@$(PYTHON_EXE) scripts/handoff_bad_copies.py netlist --source $< --out $(GATE_SELFTEST_OUT) \
	  --spare-map eco/spares/$(GATE_SELFTEST_LEVEL).csv > /dev/null
	@status=0; \
	for copy in same cut_chain; do \
	  log=$(GATE_SELFTEST_OUT)/chains_$$copy.log; \
	  python3 scripts/handoff_chains.py --top $(GATE_SELFTEST_LEVEL) --netlists $(GATE_SELFTEST_OUT)/$$copy.v \
	    --chains $(GATE_SELFTEST_OUT)/$$copy.chains.csv --order $(GATE_SELFTEST_OUT)/$$copy.order.csv > $$log 2>&1 || true; \
	  verdict=$$(grep -E "^CHAINS (PASS|FAIL)" $$log | tail -1); \
	  echo "handoff-selftest: chains of $$copy.v: $${verdict:-no verdict}"; \
	  [ $$copy = same ] && expected="^CHAINS PASS" || expected="^CHAINS FAIL"; \
	  echo "$$verdict" | grep -qE "$$expected" || { echo "handoff-selftest: $$copy.v gave the wrong verdict"; status=1; }; \
	done; \
	other=$$(ls eco/spares/*.csv | grep -vx eco/spares/$(GATE_SELFTEST_LEVEL).csv | head -1); \
	log=$(GATE_SELFTEST_OUT)/spare_maps.log; \
	python3 scripts/handoff_spare_maps.py $$other=$(BUILD)/$(GATE_SELFTEST_LEVEL)/final/final.odb > $$log 2>&1 || true; \
	echo "handoff-selftest: $$other against the $(GATE_SELFTEST_LEVEL) database: $$(tail -1 $$log)"; \
	grep -qE "names database [0-9a-f]{16}, .* is [0-9a-f]{16}" $$log && grep -q "^SPARE MAPS FAIL" $$log \
	  || { echo "handoff-selftest: the map check did not find the other database"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "handoff-selftest: FAIL"; exit 1; fi; \
	echo "handoff-selftest: PASS"
