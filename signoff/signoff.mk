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
# views. The spare maps are written from the finished revision A databases,
# and revision B is cut from those databases and maps before any sign-off run
# starts, since two makes side by side would race on the stages' input
# hashes. Its scatter partition is then judged beside revision A's
# partitions. Its top follows revision A's top, since the two
# top runs together would not fit in memory.
SIGNOFF_BUILD ?= handoff-rpt_lane handoff-rpt_scatter final-rpt
SIGNOFF_MAPS ?= $(addprefix spare-map-,$(SIGNOFF_LEVELS))
SIGNOFF_PARTS ?= fourstate scan flat-timing \
  $(addprefix check-,$(SIGNOFF_LEVELS)) $(addprefix check-routed-,$(SIGNOFF_LEVELS)) \
  $(addprefix clock-tree-,$(SIGNOFF_LEVELS)) spare-pins-selftest flat-hold-selftest
SIGNOFF_CORES_rpt_lane ?= 3
SIGNOFF_CORES_rpt_scatter ?= 6
SIGNOFF_CORES_rpt ?= 8
SIGNOFF_CORES_rpt_scatter_revb ?= 4
SIGNOFF_CORES_rpt_revb ?= 8

# signoff_part NAME COMMAND: one part of the whole sign-off, with its verdict line
signoff_part = echo "signoff part: $(1)"; \
  if $(2); then echo "signoff result: PASS $(1)"; else echo "signoff result: FAIL $(1)"; failed=1; fi

# signoff_level LEVEL: the sign-off command on one configuration, into its own log
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES_$(1)) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1

.PHONY: signoff signoff-early signoff-ci signoff-revb revb-build signoff-revb-scatter signoff-revb-top revb-checks
signoff:
	@failed=0; \
	for part in $(SIGNOFF_BUILD) $(SIGNOFF_MAPS); do \
	  $(call signoff_part,$$part,$(MAKE) --no-print-directory $$part PARTITION_VIEWS=views); \
	done; \
	$(call signoff_part,revb,$(MAKE) --no-print-directory revb-src synth-revb-rpt_scatter synth-revb-rpt revb PARTITION_VIEWS=views); \
	mkdir -p $(SIGNOFF_OUT); \
	runs=""; \
	$(foreach level,$(PARTITIONS) rpt_scatter_revb,echo "signoff part: signoff-$(level), $(SIGNOFF_CORES_$(level)) cores, log $(SIGNOFF_OUT)/$(level).log"; \
	  $(call signoff_level,$(level)) & runs="$$runs $$!:signoff-$(level)";) \
	for part in $(SIGNOFF_PARTS); do \
	  $(call signoff_part,$$part,$(MAKE) --no-print-directory $$part PARTITION_VIEWS=views); \
	done; \
	for run in $$runs; do \
	  name=$${run#*:}; \
	  if wait $${run%%:*}; then \
	    echo "signoff result: PASS $$name"; \
	  else \
	    echo "signoff result: FAIL $$name"; \
	    failed=1; \
	  fi; \
	done; \
	grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/rpt_lane.log $(SIGNOFF_OUT)/rpt_scatter.log $(SIGNOFF_OUT)/rpt_scatter_revb.log || true; \
	echo "signoff part: signoff-rpt, $(SIGNOFF_CORES_rpt) cores, log $(SIGNOFF_OUT)/rpt.log"; \
	if $(MAKE) --no-print-directory signoff-rpt PARTITION_VIEWS=views SIGNOFF_CORES=$(SIGNOFF_CORES_rpt) > $(SIGNOFF_OUT)/rpt.log 2>&1; then \
	  echo "signoff result: PASS signoff-rpt"; \
	else \
	  echo "signoff result: FAIL signoff-rpt"; \
	  failed=1; \
	fi; \
	grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/rpt.log || true; \
	$(MAKE) --no-print-directory signoff-revb-top || failed=1; \
	$(MAKE) --no-print-directory revb-checks || failed=1; \
	exit $$failed

# Revision B after revision A: its metal-only changes on revision A's
# finished databases, the scatter partition's whole sign-off and then the
# top's, which reads the revision B scatter partition's run, and the
# project's own checks of revision B (layer XOR, gate counts, scan shift,
# flat timing, spare maps). Every part runs, and each target fails at the end
# when any of its parts failed.
SIGNOFF_REVB_PARTS ?= xor-revb-rpt_scatter xor-revb-rpt gate-count-revb-rpt_scatter gate-count-revb-rpt \
  scan-revb flat-timing-revb spare-map-revb-rpt_scatter spare-map-revb-rpt

signoff-revb:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-revb-scatter || failed=1; \
	$(MAKE) --no-print-directory signoff-revb-top || failed=1; \
	$(MAKE) --no-print-directory revb-checks || failed=1; \
	exit $$failed

revb-build:
	@failed=0; \
	$(call signoff_part,revb,$(MAKE) --no-print-directory revb-src synth-revb-rpt_scatter synth-revb-rpt revb PARTITION_VIEWS=views); \
	exit $$failed

signoff-revb-scatter: revb-build
	@mkdir -p $(SIGNOFF_OUT); \
	failed=0; \
	echo "log $(SIGNOFF_OUT)/rpt_scatter_revb.log, $(SIGNOFF_CORES_rpt_scatter_revb) cores"; \
	$(call signoff_part,signoff-rpt_scatter_revb,$(call signoff_level,rpt_scatter_revb)); \
	grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/rpt_scatter_revb.log || true; \
	exit $$failed

signoff-revb-top:
	@mkdir -p $(SIGNOFF_OUT); \
	failed=0; \
	echo "log $(SIGNOFF_OUT)/rpt_revb.log, $(SIGNOFF_CORES_rpt_revb) cores"; \
	$(call signoff_part,signoff-rpt_revb,$(call signoff_level,rpt_revb)); \
	grep -h "^SIGNOFF \|^FAIL " $(SIGNOFF_OUT)/rpt_revb.log || true; \
	exit $$failed

revb-checks:
	@failed=0; \
	for part in $(SIGNOFF_REVB_PARTS); do \
	  $(call signoff_part,$$part,$(MAKE) --no-print-directory $$part PARTITION_VIEWS=views); \
	done; \
	exit $$failed

signoff-early: $(addprefix signoff-early-,$(SIGNOFF_LEVELS))
signoff-ci: $(addprefix signoff-ci-,$(SIGNOFF_LEVELS))

# CI parts, each run on its own so that one failure does not hide the others. The lane's early
# check reads the database that ci-flow placed.
CI_PARTS ?= signoff-ci-rpt_lane signoff-ci-rpt_scatter signoff-ci-rpt signoff-ci-revb ci-flow utilization-selftest unit \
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
