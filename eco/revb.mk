# Revision B sources

# Revision A's sources copied and patched. The revision B design files name
# build/revb/src, so their sign-off runs need the default BUILD.
REVB_SRC := $(BUILD)/revb/src
REVB_COPIED := rtl sim model tb
REVB_PATCHES := eco/revb/rtl.patch eco/revb/model.patch eco/revb/bench.patch
REVB_RTL_FILES = $(addprefix $(REVB_SRC)/,$(RTL_FILES))
REVB_INPUTS = $(shell find $(REVB_COPIED) -type f | LC_ALL=C sort) $(REVB_PATCHES)

$(REVB_SRC)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(REVB_INPUTS),$(REVB_COPIED))

$(REVB_SRC)/.done: $(REVB_SRC)/inputs.sha256
	@echo "revision B sources in $(REVB_SRC)"
	@rm -rf $(addprefix $(REVB_SRC)/,$(REVB_COPIED)) $@
	@cp -r $(REVB_COPIED) $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(REVB_SRC) -i $(CURDIR)/$$patch \
	    || { echo "revb-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Sign-off checks of revision B for CI: both configurations run, and the
# target fails at the end when either failed
REVB_CI_SCATTER_CHECKS ?= lock,design,bench
REVB_CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: revb-src signoff-ci-revb
revb-src: $(REVB_SRC)/.done

signoff-ci-revb: revb-src
	@test "$(REVB_SRC)" = build/revb/src || { echo "signoff-ci-revb: the revision B design files name build/revb/src, not $(REVB_SRC)"; exit 1; }
	@failed=0; \
	echo "sign-off checks $(REVB_CI_SCATTER_CHECKS) of rpt_scatter_revb"; \
	signoff run signoff/rpt_scatter_revb.toml -j $(SIGNOFF_CORES) --only $(REVB_CI_SCATTER_CHECKS) \
	  --out $(SIGNOFF_OUT)/rpt_scatter_revb.ci || failed=1; \
	echo "sign-off checks $(REVB_CI_TOP_CHECKS) of rpt_revb"; \
	signoff run signoff/rpt_revb.toml -j $(SIGNOFF_CORES) --only $(REVB_CI_TOP_CHECKS) \
	  --out $(SIGNOFF_OUT)/rpt_revb.ci || failed=1; \
	exit $$failed
