# Sign-off runs

SIGNOFF_LEVELS := rpt_lane rpt_scatter rpt
BUILD ?= build
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff

# CI checks: each partition's bench runs where it stands in the top's testbench, and the
# mutants run once, at the top, where every module stands
SIGNOFF_CI_CHECKS_rpt_lane ?= lock,design,bench
SIGNOFF_CI_CHECKS_rpt_scatter ?= lock,design,bench
SIGNOFF_CI_CHECKS_rpt ?= lock,design,bench,coverage,mutants

# early input: the placed DEF where the flow made one, else the synthesized netlist
early_input = $(firstword $(wildcard build/$(1)/place/place.def) build/$(1)/synth/netlist.v)

define signoff_rules
EARLY_$(1) ?= $$(call early_input,$(1))

.PHONY: signoff-$(1) signoff-early-$(1) signoff-ci-$(1)
signoff-$(1):
	@echo "sign-off of $(1)"
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS) --out $$(SIGNOFF_OUT)/$(1)

signoff-early-$(1): $$(EARLY_$(1))
	@echo "early sign-off of $(1) on $$<"
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) --early $$< --out $$(SIGNOFF_OUT)/$(1).early

signoff-ci-$(1):
	@echo "sign-off checks $$(SIGNOFF_CI_CHECKS_$(1)) of $(1)"
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) --only $$(SIGNOFF_CI_CHECKS_$(1)) --out $$(SIGNOFF_OUT)/$(1).ci
endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(level))))

# top's power sources
# Stop a whole run of the top when the floorplan's bump feed points differ from signoff/rpt.toml,
# because the IR check would then feed the grid at the wrong places.
POWER_SOURCES ?= build/rpt/floorplan/power_sources.toml

.PHONY: signoff-power-sources
signoff-power-sources:
	@echo "comparing the top's power sources with $(POWER_SOURCES)"
	@diff -q <(grep '^sources\.' signoff/rpt.toml) <(grep '^sources\.' $(POWER_SOURCES)) >/dev/null \
	  || { echo "signoff/rpt.toml: its power sources differ from $(POWER_SOURCES); copy them over"; exit 1; }

signoff-rpt: signoff-power-sources

# Whole sign-off: every level built to GDS from the sources, the partitions
# first, then the sign-off command on both partitions side by side, each with
# its own cores and log, while the project's own checks run, and then on the
# top. The top comes last because its levels check needs each partition's GDS
# judged by that partition's own run. Every part runs, and the target fails
# at the end when any part failed. The top reads the partitions' hand-off
# views. Revision B follows, on the finished revision A databases.
SIGNOFF_BUILD ?= handoff-rpt_lane handoff-rpt_scatter final-rpt
SIGNOFF_PARTS ?= fourstate scan flat-timing \
  $(addprefix check-,$(SIGNOFF_LEVELS)) $(addprefix check-routed-,$(SIGNOFF_LEVELS)) \
  $(addprefix clock-tree-,$(SIGNOFF_LEVELS)) $(addprefix spare-map-,$(SIGNOFF_LEVELS)) spare-pins-selftest
SIGNOFF_CORES_rpt_lane ?= 3
SIGNOFF_CORES_rpt_scatter ?= 6
SIGNOFF_CORES_rpt ?= 8

.PHONY: signoff signoff-early signoff-ci
signoff:
	@failed=0; \
	for part in $(SIGNOFF_BUILD); do \
	  echo "signoff part: $$part"; \
	  if $(MAKE) --no-print-directory $$part PARTITION_VIEWS=views; then \
	    echo "signoff result: PASS $$part"; \
	  else \
	    echo "signoff result: FAIL $$part"; \
	    failed=1; \
	  fi; \
	done; \
	mkdir -p $(SIGNOFF_OUT); \
	runs=""; \
	$(foreach level,$(PARTITIONS),echo "signoff part: signoff-$(level), $(SIGNOFF_CORES_$(level)) cores, log $(SIGNOFF_OUT)/$(level).log"; \
	  $(MAKE) --no-print-directory signoff-$(level) PARTITION_VIEWS=views SIGNOFF_CORES=$(SIGNOFF_CORES_$(level)) \
	    > $(SIGNOFF_OUT)/$(level).log 2>&1 & runs="$$runs $$!:$(level)";) \
	for part in $(SIGNOFF_PARTS); do \
	  echo "signoff part: $$part"; \
	  if $(MAKE) --no-print-directory $$part PARTITION_VIEWS=views; then \
	    echo "signoff result: PASS $$part"; \
	  else \
	    echo "signoff result: FAIL $$part"; \
	    failed=1; \
	  fi; \
	done; \
	for run in $$runs; do \
	  level=$${run#*:}; \
	  if wait $${run%%:*}; then \
	    echo "signoff result: PASS signoff-$$level"; \
	  else \
	    echo "signoff result: FAIL signoff-$$level"; \
	    failed=1; \
	  fi; \
	  grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/$$level.log || true; \
	done; \
	echo "signoff part: signoff-rpt, $(SIGNOFF_CORES_rpt) cores, log $(SIGNOFF_OUT)/rpt.log"; \
	if $(MAKE) --no-print-directory signoff-rpt PARTITION_VIEWS=views SIGNOFF_CORES=$(SIGNOFF_CORES_rpt) > $(SIGNOFF_OUT)/rpt.log 2>&1; then \
	  echo "signoff result: PASS signoff-rpt"; \
	else \
	  echo "signoff result: FAIL signoff-rpt"; \
	  failed=1; \
	fi; \
	grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/rpt.log || true; \
	echo "signoff part: revision B"; \
	$(MAKE) --no-print-directory signoff-revb || failed=1; \
	exit $$failed

# Revision B after revision A: its metal-only changes on revision A's
# finished databases, the scatter partition's whole sign-off and then the
# top's, which reads the revision B scatter partition's run, and the
# project's own checks of revision B (layer XOR, gate counts, scan shift,
# flat timing, spare maps). Every part runs, and the target fails at the end
# when any part failed.
SIGNOFF_REVB_PARTS ?= xor-revb-rpt_scatter xor-revb-rpt gate-count-revb-rpt_scatter gate-count-revb-rpt \
  scan-revb flat-timing-revb spare-map-revb-rpt_scatter spare-map-revb-rpt

.PHONY: signoff-revb
signoff-revb:
	@failed=0; \
	echo "signoff part: revb"; \
	if $(MAKE) --no-print-directory revb-src synth-revb-rpt_scatter synth-revb-rpt revb PARTITION_VIEWS=views; then \
	  echo "signoff result: PASS revb"; \
	else \
	  echo "signoff result: FAIL revb"; \
	  failed=1; \
	fi; \
	mkdir -p $(SIGNOFF_OUT); \
	for level in rpt_scatter_revb rpt_revb; do \
	  cores=$$( [ $$level = rpt_revb ] && echo $(SIGNOFF_CORES_rpt) || echo $(SIGNOFF_CORES_rpt_scatter) ); \
	  echo "signoff part: signoff-$$level, $$cores cores, log $(SIGNOFF_OUT)/$$level.log"; \
	  if signoff run signoff/$$level.toml -j $$cores $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	      > $(SIGNOFF_OUT)/$$level.log 2>&1; then \
	    echo "signoff result: PASS signoff-$$level"; \
	  else \
	    echo "signoff result: FAIL signoff-$$level"; \
	    failed=1; \
	  fi; \
	  grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/$$level.log || true; \
	done; \
	for part in $(SIGNOFF_REVB_PARTS); do \
	  echo "signoff part: $$part"; \
	  if $(MAKE) --no-print-directory $$part PARTITION_VIEWS=views; then \
	    echo "signoff result: PASS $$part"; \
	  else \
	    echo "signoff result: FAIL $$part"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

signoff-early: $(addprefix signoff-early-,$(SIGNOFF_LEVELS))
signoff-ci: $(addprefix signoff-ci-,$(SIGNOFF_LEVELS))

# CI parts, each run on its own so that one failure does not hide the others. The lane's early
# check reads the database that ci-flow placed.
CI_PARTS ?= signoff-ci-rpt_lane signoff-ci-rpt_scatter signoff-ci-rpt signoff-ci-revb ci-flow unit \
  signoff-early-rpt_lane signoff-early-rpt_scatter signoff-early-rpt
CI_EARLY_LANE ?= build/rpt_lane/ci/global.def

.PHONY: ci-parts
ci-parts:
	@failed=0; \
	for part in $(CI_PARTS); do \
	  echo "ci part: $$part"; \
	  if $(MAKE) --no-print-directory $$part EARLY_rpt_lane=$(CI_EARLY_LANE); then \
	    echo "ci result: PASS $$part"; \
	  else \
	    echo "ci result: FAIL $$part"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Clock tree measure of a finished level in both modes, insertion and skew at both corners
define clock_tree_rules
.PHONY: clock-tree-$(1)
clock-tree-$(1):
	@test -f $(BUILD)/$(1)/final/final.spef || { echo "clock_tree: FAIL $(1), no final layout in $(BUILD)/$(1)/final"; exit 1; }
	@for mode in func shift; do \
	  LEVEL=$(1) CLOCK_TREE_MODE=$$$$mode CLOCK_TREE_DEF=$(BUILD)/$(1)/final/final.def \
	  CLOCK_TREE_SPEF=$(BUILD)/$(1)/final/final.spef CLOCK_TREE_REPORT=$(BUILD)/$(1)/final/clock_$$$$mode.rpt \
	  LEVEL_SDC=$$(SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE="$(DONT_USE)" \
	  CELL_LIBS="$(call corner_libs,SS)" FAST_CELL_LIBS="$(call corner_libs,FF)" MACRO_LIBS="$(MACRO_LIBS)" \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" LEVEL_LEFS="$$($(1)_ABSTRACT_LEFS)" \
	  LEVEL_LIBS="$$($(1)_ABSTRACT_LIBS)" LEVEL_FAST_LIBS="$$(call fast_views,$(1))" \
	  openroad -no_init -exit scripts/clock_tree.tcl > $(BUILD)/$(1)/final/clock_$$$$mode.log 2>&1; \
	  grep -h "^\[flow\] clock\|^clock_tree:" $(BUILD)/$(1)/final/clock_$$$$mode.log; \
	  grep -q "^clock_tree: PASS" $(BUILD)/$(1)/final/clock_$$$$mode.log || exit 1; \
	done
endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call clock_tree_rules,$(level))))
