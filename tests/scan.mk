# Scan shift simulation of the placed or routed levels

SCAN_TOP ?= rpt_scan_tb
SCAN_SEED ?= 1

.PHONY: scan scan-run
scan:
	tests/scan/run.sh

# One run: SCAN_LIST names the file list with its plusargs, SCAN_LOG the log
scan-run:
	$(call simulate,$(SCAN_LIST),$(SCAN_TOP),$(SCAN_SEED),$(SCAN_LOG))

# Flat timing of the routed hierarchy, one session per mode and corner:
# setup at the slow corner, hold at the fast corner, and the clock arrival
# at every flop and SRAM clock pin at both. The two corners of a mode run
# side by side.
FLAT_OUT ?= build/flat_timing
FLAT_THREADS ?= 2

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@echo "flat-timing: func and shift modes at the slow and fast corners, logs in $(FLAT_OUT)"
	@status=0; \
	for mode in func shift; do \
	  echo "flat-timing: $$mode mode"; \
	  FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_OUT=$(FLAT_OUT) FLAT_LIBS="$(call corner_libs,SS) $(MACRO_LIBS)" \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.slow.log 2>&1 & slow=$$!; \
	  FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_OUT=$(FLAT_OUT) FLAT_LIBS="$(call corner_libs,FF) $(MACRO_LIBS)" \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.fast.log 2>&1 & fast=$$!; \
	  wait $$slow || status=1; \
	  wait $$fast || status=1; \
	  for corner in slow fast; do \
	    grep -hE "^(flat_timing|FLAT TIMING|FLAT CLOCK)|Error" $(FLAT_OUT)/$$mode.$$corner.log || true; \
	    grep -q "^FLAT TIMING PASS" $(FLAT_OUT)/$$mode.$$corner.log || status=1; \
	    grep -q "^FLAT CLOCK PASS" $(FLAT_OUT)/$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# The hold bar of flat timing seen to fail on the routed hierarchy timed with
# its hold uncertainty raised until about 2.5 ps of hold is left, above 0 and
# under the bar, and to pass on the hierarchy as flat-timing timed it
FLAT_HOLD_SELFTEST = $(BUILD)/checks/flat_hold_selftest

.PHONY: flat-hold-selftest
flat-hold-selftest:
	@rm -rf $(FLAT_HOLD_SELFTEST)
	@mkdir -p $(FLAT_HOLD_SELFTEST)
	@hold=$$(sed -n 's/^FLAT TIMING PASS: hold \([0-9.]*\) ps in func at the fast corner.*/\1/p' $(FLAT_OUT)/func.fast.log 2>/dev/null); \
	uncertainty=$$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[get_clocks clk\]$$/\1/p' constraints/rpt_func.sdc); \
	if [ -z "$$hold" ]; then echo "flat-hold-selftest: FAIL, no passing flat hold in $(FLAT_OUT)/func.fast.log"; exit 1; fi; \
	if [ -z "$$uncertainty" ]; then echo "flat-hold-selftest: FAIL, no hold uncertainty of clk in constraints/rpt_func.sdc"; exit 1; fi; \
	raised=$$(awk -v h=$$hold -v u=$$uncertainty 'BEGIN { printf "%.1f", u + h - 2.5 }'); \
	echo "flat-hold-selftest: flat hold $$hold ps at $$uncertainty ps of hold uncertainty, timed again at $$raised ps"; \
	cp constraints/rpt_func.sdc $(FLAT_HOLD_SELFTEST)/rpt_func.sdc; \
	echo "set_clock_uncertainty -hold $$raised [get_clocks clk]" >> $(FLAT_HOLD_SELFTEST)/rpt_func.sdc; \
	FLAT_SDC=$(FLAT_HOLD_SELFTEST)/rpt_func.sdc FLAT_MODE=func FLAT_CORNER=fast FLAT_OUT=$(FLAT_HOLD_SELFTEST) \
	  FLAT_LIBS="$(call corner_libs,FF) $(MACRO_LIBS)" \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_HOLD_SELFTEST)/func.fast.log 2>&1 || true
	@grep -h "^FLAT TIMING" $(FLAT_HOLD_SELFTEST)/func.fast.log || true
	@grep -q "^FLAT TIMING FAIL: hold [0-9.]* ps in func at the fast corner; hold slack [0-9.]* ps under the bar of 5.0 ps$$" $(FLAT_HOLD_SELFTEST)/func.fast.log \
	  || { echo "flat-hold-selftest: FAIL, the hierarchy with hold between 0 and 5 ps did not fail on the bar alone"; exit 1; }
	@echo "flat-hold-selftest: PASS, the bar failed the hierarchy with hold under 5 ps and passed it as flat-timing timed it"

# Spare map of a finished level for the metal-only changes, written into
# eco/spares. SPARE_DB_LEVEL names another database, such as a placed one.
SPARE_OUT ?= build/spares

define spare_map_rules
SPARE_DB_$(1) ?= $$(BUILD)/$(1)/final/final.odb

.PHONY: spare-map-$(1)
spare-map-$(1): PNR_THREADS = 1
spare-map-$(1):
	@mkdir -p $$(SPARE_OUT) eco/spares
	@test -f $$(SPARE_DB_$(1)) || { echo "spare_map: FAIL $(1), no database $$(SPARE_DB_$(1))"; exit 1; }
	$$(call layout,scripts/spare_map.tcl,$$(SPARE_OUT)/$(1).log,LEVEL=$(1) SPARE_DB=$$(SPARE_DB_$(1)) \
	  SPARE_MAP=eco/spares/$(1).csv SPARE_DB_HASH=$$$$(sha256sum $$(SPARE_DB_$(1)) | cut -c1-16))
	@grep "^spare_map:" $$(SPARE_OUT)/$(1).log
endef

$(foreach level,rpt_lane rpt_scatter rpt,$(eval $(call spare_map_rules,$(level))))
