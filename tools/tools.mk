# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours, the first for flops and clock buffers
VTS ?= RVT LVT

vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

MACROS := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# The kit's barred cells, and DFFHQx4, which has Q and no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesize LEVEL OUT FILES SDC BLACKBOXES EXTRA_LIBS EXTRA_LEFS KEPT_UNITS KEPT_NETS
define synthesize
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_KEEP_UNITS="$(8)" SYNTH_KEEP_NETS="$(9)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_CELL_LIBS="$(call corner_libs,SS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(6)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(7)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# layout SCRIPT LOG VARIABLES [CORNER]: one layout step in a fresh session,
# at the slow corner unless another is named
define layout
	@mkdir -p $(dir $(2))
	@FLOW_HOOKS=$(CURDIR)/tools/hooks PLATFORM_DIR=$(PLATFORM_DIR) \
	CELL_LIBS="$(call corner_libs,$(or $(4),SS))" CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" DONT_USE="$(DONT_USE)" $(3) \
	laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null \
	  || { tail -30 $(2); exit 1; }
endef

# prove LEVEL NETLIST STAGES WORK FILES BLACKBOXES [CLOCK_MUX]: the netlist
# equal to the RTL, with scan_en held low and the scan outputs taken off both
# sides. An x of the reference stays free, so that a read past an array's
# end fails the proof instead of passing with any value, and the reference's
# findings of open values are printed. Behind a clock mux, test_mode is held
# low too and the rule on clock pulses is dropped, since the mux and the
# partitions' clock pins count as several clocks. The checker refuses paths
# through links, so it runs in the real folder.
define prove
	@rm -rf $(4) && mkdir -p $(4)/ref $(4)/net
	@gatesyn ref --top $(1) $(foreach lib,$(call corner_libs,SS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	  -o $(4)/ref/reference.v --findings $(4)/ref/findings.txt $(5) > $(4)/reference.log 2>&1 \
	  || { tail -30 $(4)/reference.log; exit 1; }
	@python3 scripts/drop_ports.py $(2) $(4)/net/netlist.v $(1) scan_out
	@cp -r $(3) $(4)/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/ref/findings.txt; then \
	   echo "prove: the RTL leaves values open:"; \
	   grep -E '^(x|undriven|full_case|parallel_case) |^warning .*(x there|any value)' $(4)/ref/findings.txt | sed 's/^/  /'; \
	 fi
	@{ echo "input_paths:"; \
	   echo "  - ['ref/reference.v', 'ref/reference.v.boxes']"; \
	   echo "  - ['net/netlist.v', 'ref/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(call corner_libs,SS) $(MACRO_LIBS),'$(lib)')))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0$(if $(7),$(comma) test_mode: 0)}"; \
	   $(if $(7),echo "control_rule: off";) \
	   echo "hints: ['stages']"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: $(SYNTH_THREADS)"; } > $(4)/job.yaml
	@status=0; cd $$(realpath $(4)) && eqcheck --config job.yaml > equivalence.log 2>&1 || status=$$?; \
	  grep "Verdict" equivalence.log || tail -20 equivalence.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# simulate FILELIST TOP SEED LOG: a four-state run of a testbench
define simulate
	@poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef
