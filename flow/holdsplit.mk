# Flow variant holdsplit: hold repaired one corner a session, and a fanout limit before routing
#
# The variant starts from the base variant's placed database and ends at global routing. It
# leaves the base variant's stages as they are.

HOLDSPLIT_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/holdsplit
HOLDSPLIT_ORFS = $(ORFS) FLOW_VARIANT=holdsplit NUM_CORES=4 DPD_FANOUT_LIMIT=$(HOLDSPLIT_FANOUT_LIMIT) \
  DPD_FLOW_SDC=$(CURDIR)/constraints/urmia_dpd_holdsplit.sdc \
  POST_CTS_TCL=$(CURDIR)/flow/scripts/holdsplit_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/holdsplit_route_setup.tcl

# Nets with more loads than this are split before routing. In run full-4's placed database,
# 50 signal nets of 97,672 nets had more than 64 loads (the largest 105), and the two nets
# that broke the slew limit once routed (runs full-2 and full-3) had 86 and 105.
HOLDSPLIT_FANOUT_LIMIT = 64

# Hold sessions, each with one corner loaded. The first only measures setup at SS (output none).
HOLDSPLIT_SESSION = $(HOLDSPLIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/holdsplit_hold.tcl
HOLDSPLIT_CTS_SUMMARY = $(HOLDSPLIT_RESULTS)/4_hold_summary.txt
HOLDSPLIT_GRT_SUMMARY = $(HOLDSPLIT_RESULTS)/5_1_hold_summary.txt

# Worst setup slack and TNS at SS may lose at most this much (ps) to the two hold passes.
# One hold buffer on a setup-critical path costs about 20 ps at SS.
HOLDSPLIT_SETUP_LOSS = 5
HOLDSPLIT_TNS_LOSS = 50

# Compares the slow corner's setup before and after the hold passes in a summary file
define holdsplit_setup_check
	@awk -v wns_loss=$(HOLDSPLIT_SETUP_LOSS) -v tns_loss=$(HOLDSPLIT_TNS_LOSS) ' \
	  $$2 == "slow" && $$3 == "entry" && !before { before = 1; wns = $$5; tns = $$7 } \
	  $$2 == "slow" && $$3 == "exit" { after = 1; wns_after = $$5; tns_after = $$7 } \
	  END { \
	    if (!before || !after) { print "holdsplit setup check: no slow-corner entry and exit in $(1)"; exit 1 } \
	    printf "holdsplit setup check: SS WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps\n", wns, wns_after, tns, tns_after; \
	    if (wns_after < wns - wns_loss || tns_after < tns - tns_loss) { print "holdsplit setup check: FAIL"; exit 1 } \
	  }' $(1)
endef

# Placed database of the base variant
$(HOLDSPLIT_RESULTS)/3_place.odb: | $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(HOLDSPLIT_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(HOLDSPLIT_RESULTS)/

# Tree stage with setup and design repair, then hold at FF alone and at SS alone
$(HOLDSPLIT_RESULTS)/4_1_cts.odb: $(HOLDSPLIT_RESULTS)/3_place.odb $(CTS_INPUTS) flow/holdsplit.mk \
    constraints/urmia_dpd_holdsplit.sdc flow/scripts/holdsplit_cts.tcl
	$(HOLDSPLIT_ORFS) do-4_1_cts

$(HOLDSPLIT_RESULTS)/4_cts.odb: $(HOLDSPLIT_RESULTS)/4_1_cts.odb flow/scripts/holdsplit_hold.tcl
	rm -f $(HOLDSPLIT_CTS_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=4_2_setup_slow DPD_SPLIT_STAGE=cts \
	  DPD_SPLIT_INPUT=4_1_cts DPD_SPLIT_SDC=4_cts.sdc DPD_SPLIT_OUTPUT=none DPD_SPLIT_SUMMARY=$(HOLDSPLIT_CTS_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=4_3_hold_fast DPD_SPLIT_STAGE=cts \
	  DPD_SPLIT_INPUT=4_1_cts DPD_SPLIT_SDC=4_cts.sdc DPD_SPLIT_OUTPUT=4_3_hold_fast DPD_SPLIT_SUMMARY=$(HOLDSPLIT_CTS_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=4_4_hold_slow DPD_SPLIT_STAGE=cts \
	  DPD_SPLIT_INPUT=4_3_hold_fast DPD_SPLIT_SDC=4_3_hold_fast.sdc DPD_SPLIT_OUTPUT=4_4_hold_slow DPD_SPLIT_SUMMARY=$(HOLDSPLIT_CTS_SUMMARY)
	$(call holdsplit_setup_check,$(HOLDSPLIT_CTS_SUMMARY))
	cp $(HOLDSPLIT_RESULTS)/4_4_hold_slow.sdc $(HOLDSPLIT_RESULTS)/4_cts.sdc
	cp $(HOLDSPLIT_RESULTS)/4_4_hold_slow.odb $@

# Global route with setup and design repair, then hold at FF alone and at SS alone. The
# stage writes 5_1_grt.odb, which is kept as 5_1_1_grt_setup.odb.
$(HOLDSPLIT_RESULTS)/5_1_1_grt_setup.odb: $(HOLDSPLIT_RESULTS)/4_cts.odb $(ROUTE_INPUTS) \
    flow/scripts/holdsplit_route_setup.tcl
	$(HOLDSPLIT_ORFS) do-5_1_grt
	mv $(HOLDSPLIT_RESULTS)/5_1_grt.sdc $(HOLDSPLIT_RESULTS)/5_1_1_grt_setup.sdc
	mv $(HOLDSPLIT_RESULTS)/5_1_grt.odb $@

$(HOLDSPLIT_RESULTS)/5_1_grt.odb: $(HOLDSPLIT_RESULTS)/5_1_1_grt_setup.odb flow/scripts/holdsplit_hold.tcl
	rm -f $(HOLDSPLIT_GRT_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=5_1_2_setup_slow DPD_SPLIT_STAGE=grt \
	  DPD_SPLIT_INPUT=5_1_1_grt_setup DPD_SPLIT_SDC=5_1_1_grt_setup.sdc DPD_SPLIT_OUTPUT=none \
	  DPD_SPLIT_SUMMARY=$(HOLDSPLIT_GRT_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=5_1_3_hold_fast DPD_SPLIT_STAGE=grt \
	  DPD_SPLIT_INPUT=5_1_1_grt_setup DPD_SPLIT_SDC=5_1_1_grt_setup.sdc DPD_SPLIT_OUTPUT=5_1_3_hold_fast \
	  DPD_SPLIT_SUMMARY=$(HOLDSPLIT_GRT_SUMMARY)
	$(HOLDSPLIT_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=5_1_4_hold_slow DPD_SPLIT_STAGE=grt \
	  DPD_SPLIT_INPUT=5_1_3_hold_fast DPD_SPLIT_SDC=5_1_3_hold_fast.sdc DPD_SPLIT_OUTPUT=5_1_4_hold_slow \
	  DPD_SPLIT_SUMMARY=$(HOLDSPLIT_GRT_SUMMARY)
	$(call holdsplit_setup_check,$(HOLDSPLIT_GRT_SUMMARY))
	cp $(HOLDSPLIT_RESULTS)/5_1_4_hold_slow.sdc $(HOLDSPLIT_RESULTS)/5_1_grt.sdc
	cp $(HOLDSPLIT_RESULTS)/5_1_4_hold_slow.odb $@

.PHONY: holdsplit-cts holdsplit-grt holdsplit-report holdsplit-setup-check-broken
holdsplit-cts: $(HOLDSPLIT_RESULTS)/4_cts.odb
holdsplit-grt: $(HOLDSPLIT_RESULTS)/5_1_grt.odb

# Both variants' global-routed databases, one corner a session
holdsplit-report: $(HOLDSPLIT_RESULTS)/5_1_grt.odb
	@for variant in base holdsplit; do for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$$variant NUM_CORES=4 CORNERS=$$corner DPD_FANOUT_LIMIT=$(HOLDSPLIT_FANOUT_LIMIT) DPD_REPORT_DB=5_1_grt.odb DPD_REPORT_SDC=5_1_grt.sdc \
	    DPD_REPORT_STEM=grt_report_$$corner run RUN_LOG_NAME_STEM=grt_report_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl || exit 1; \
	done; done

# The setup check must fail on a summary whose setup is worse after the hold passes.
holdsplit-setup-check-broken:
	@mkdir -p $(FLOW_WORK)
	@{ echo "cts slow entry setup_wns 10.0 setup_tns 0.0 hold_wns -30.0 hold_tns -900.0 hold_buffers 0"; \
	  echo "cts fast exit setup_wns 80.0 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 3500"; \
	  echo "cts slow exit setup_wns -12.0 setup_tns -40.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 3500"; } \
	  > $(FLOW_WORK)/holdsplit_broken_summary.txt
	@if $(MAKE) --no-print-directory holdsplit-setup-check HOLDSPLIT_SUMMARY=$(FLOW_WORK)/holdsplit_broken_summary.txt \
	    > $(FLOW_WORK)/holdsplit_setup_check_broken.log 2>&1; then \
	  echo "holdsplit setup check passed a setup loss of 22 ps"; exit 1; fi
	@grep -q '^holdsplit setup check: FAIL' $(FLOW_WORK)/holdsplit_setup_check_broken.log || \
	  { echo "holdsplit setup check did not run"; exit 1; }
	@echo "holdsplit setup check failed on the broken summary, as it must"

.PHONY: holdsplit-setup-check
holdsplit-setup-check:
	$(call holdsplit_setup_check,$(HOLDSPLIT_SUMMARY))
