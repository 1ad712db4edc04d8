# Own checks and sign-off of the functional ECO

# Worst slack before and after the change, one mode and corner a session
CLIP_STA = $(CLIP_ORFS) NUM_CORES=1

define clip_timing
	@mkdir -p $(CLIP_REPORTS)
	DPD_ECO_LABEL=$(1) DPD_ECO_DB=$(2)/6_final.odb DPD_ECO_SPEF=$(2)/6_final.spef \
	  DPD_ECO_MODE=$(word 1,$(subst _, ,$(3))) DPD_ECO_CORNER=$(word 2,$(subst _, ,$(3))) \
	  DPD_ECO_SDC=$(CURDIR)/constraints/urmia_dpd_$(word 1,$(subst _, ,$(3))).sdc \
	  DPD_ECO_REPORT=$(CLIP_REPORTS)/eco_timing_$(1)_$(3).rpt \
	  $(CLIP_STA) run RUN_LOG_NAME_STEM=eco_timing_$(1)_$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl
	grep '^ECO TIMING' $(CLIP_LOGS)/eco_timing_$(1)_$(3).log > $@
endef

$(CLIP_REPORTS)/eco_timing_before_%.txt: $(ECO_RESULTS)/6_final.odb
	$(call clip_timing,before,$(ECO_RESULTS),$*)

$(CLIP_REPORTS)/eco_timing_after_%.txt: $(CLIP_RESULTS)/6_final.odb
	$(call clip_timing,after,$(CLIP_RESULTS),$*)

CLIP_TIMING = $(foreach case,$(ECO_CASES),$(CLIP_REPORTS)/eco_timing_before_$(case).txt \
  $(CLIP_REPORTS)/eco_timing_after_$(case).txt)

$(CLIP_REPORTS)/eco_timing.txt: $(CLIP_TIMING)
	@cat $^ > $@.new
	@cat $@.new
	@$(ECO_TIMING_CHECK) $@.new
	@mv $@.new $@

clip-timing-broken: $(CLIP_REPORTS)/eco_timing.txt
	awk '$$3 == "after" && !done { $$7 = "-0.4"; done = 1 } { print }' $< > $(FLOW_WORK)/clip_timing_negative.txt
	grep -v '^ECO TIMING after scan fast ' $< > $(FLOW_WORK)/clip_timing_short.txt
	@for table in negative short; do \
	  if $(ECO_TIMING_CHECK) $(FLOW_WORK)/clip_timing_$$table.txt; then \
	    echo "clip timing check passed the $$table table"; exit 1; fi; \
	done
	@echo "clip timing check failed on both broken tables, as it must"

.PHONY: clip-timing clip-timing-broken
clip-timing: $(CLIP_REPORTS)/eco_timing.txt

# Four-state reset simulation of the patched RTL, and of a copy without the datapath's reset
.PHONY: clip-xcheck clip-xcheck-broken
clip-xcheck: clip-sources
	XCHECK_RTL=$(CLIP_SOURCES)/rtl XCHECK_LABEL=clip_ tests/cases/xcheck/run.sh

clip-xcheck-broken: clip-sources
	@if XCHECK_RTL=$(CLIP_SOURCES)/rtl XCHECK_LABEL=clip_ tests/cases/xcheck/run.sh --drop-reset \
	    > $(FLOW_WORK)/clip_xcheck_broken.log 2>&1; then \
	  echo "xcheck passed the patched RTL without the datapath's reset"; exit 1; fi
	@echo "xcheck failed on the patched RTL without the datapath's reset, as it must"

# The release's own checks on the ECO's layout, each in the ECO's variant and folders
CLIP_CHECK = $(MAKE) --no-print-directory FINAL_RESULTS=$(CLIP_RESULTS) REPORT_RESULTS=$(CLIP_RESULTS) \
  CROSSINGS=$(FLOW_WORK)/crossings_clip FLOW_VARIANT=$(CLIP_VARIANT)
CLIP_LAYOUT_CHECKS = scan-shift scan-shift-broken check-final skew-report skew-report-tight crossing-report \
  crossing-report-broken
CLIP_OWN_CHECKS = clip-frozen-table clip-frozen-table-broken clip-timing clip-timing-broken clip-xcheck \
  clip-xcheck-broken
CLIP_SIGNOFF_CONFIG = signoff/urmia_dpd_clip.toml
CLIP_SIGNOFF_LOG := $(FLOW_WORK)/signoff_clip.log

.PHONY: clip-checks signoff-clip
clip-checks: $(CLIP_RESULTS)/6_final.gds
	@status=0; \
	for check in $(CLIP_LAYOUT_CHECKS); do \
	  $(CLIP_CHECK) $$check || { echo "clip checks: $$check failed"; status=1; }; \
	done; \
	for check in $(CLIP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "clip checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-clip: $(CLIP_RESULTS)/6_final.gds $(CLIP_RESULTS)/6_final.spef
	@rm -f $(CLIP_SIGNOFF_LOG).status; \
	{ signoff run $(CLIP_SIGNOFF_CONFIG) > $(CLIP_SIGNOFF_LOG) 2>&1; echo $$? > $(CLIP_SIGNOFF_LOG).status; } & \
	status=0; \
	$(MAKE) --no-print-directory clip-checks || status=1; \
	wait; \
	cat $(CLIP_SIGNOFF_LOG); \
	test "$$(cat $(CLIP_SIGNOFF_LOG).status 2>/dev/null)" = 0 || { echo "make signoff: the ECO's sign-off failed"; status=1; }; \
	for check in $(CLIP_AFTER_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Frozen table of the ECO's sign-off, written from the ECO's own lists and compared with the
# committed copy, which the sign-off configuration includes
CLIP_FROZEN = signoff/urmia_dpd_clip.frozen.toml

$(CLIP_RESULTS)/urmia_dpd_clip.frozen.toml: $(CLIP_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/scripts/clip_frozen.py $(CLIP_RESULTS) $@

.PHONY: clip-frozen-table clip-frozen-table-broken
clip-frozen-table: $(CLIP_RESULTS)/urmia_dpd_clip.frozen.toml
	@diff $< $(CLIP_FROZEN) > $(FLOW_WORK)/clip_frozen.diff || \
	  { head -20 $(FLOW_WORK)/clip_frozen.diff; echo "clip frozen table: $(CLIP_FROZEN) differs from the ECO's lists"; exit 1; }
	@echo "clip frozen table: $(CLIP_FROZEN) equals the ECO's lists"

# The comparison must fail on a copy of the lists that lacks one rerouted net.
clip-frozen-table-broken: $(CLIP_RESULTS)/6_final.odb
	rm -rf $(FLOW_WORK)/clip_frozen_broken && mkdir -p $(FLOW_WORK)/clip_frozen_broken
	cp $(CLIP_RESULTS)/clip_changes.txt $(FLOW_WORK)/clip_frozen_broken/
	sed 1d $(CLIP_RESULTS)/eco_reroute_nets.txt > $(FLOW_WORK)/clip_frozen_broken/eco_reroute_nets.txt
	$(PYTHON_EXE) flow/scripts/clip_frozen.py $(FLOW_WORK)/clip_frozen_broken $(FLOW_WORK)/clip_frozen_broken/table.toml
	@if diff -q $(FLOW_WORK)/clip_frozen_broken/table.toml $(CLIP_FROZEN) > /dev/null; then \
	  echo "clip frozen table: the comparison passed lists without a rerouted net"; exit 1; fi
	@echo "clip frozen table: the comparison failed on lists without a rerouted net, as it must"

# Layout picture with the ECO's cells highlighted
.PHONY: clip-image
clip-image: $(CLIP_RESULTS)/6_final.odb
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen DPD_IMAGE_DB=$(CLIP_RESULTS)/6_final.odb \
	  DPD_IMAGE=$(FLOW_WORK)/urmia_dpd_clip.png openroad -gui -no_init -no_splash \
	  $(CURDIR)/flow/scripts/clip_image.tcl

# Hand-off views of the ECO's layout and their check against the ECO's sign-off
$(eval $(call views_of_final_database,views-clip,$(CLIP_RESULTS),build/signoff/urmia_dpd_clip))
CLIP_AFTER_CHECKS = check-views-clip check-views-clip-broken
