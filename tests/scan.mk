# Scan shift simulation of the placed or routed levels

SCAN_TOP ?= rpt_scan_tb
SCAN_SEED ?= 1

.PHONY: scan scan-run
scan:
	tests/scan/run.sh

# One run: SCAN_LIST names the file list with its plusargs, SCAN_LOG the log
scan-run:
	$(call simulate,$(SCAN_LIST),$(SCAN_TOP),$(SCAN_SEED),$(SCAN_LOG))
