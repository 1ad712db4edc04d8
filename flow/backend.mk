# Clock tree, routing and final stages, and the sign-off run
#
# Each stage reruns when the checksum of its own inputs changes, or when the stage before
# it has produced a new database.

# The thread count is fixed, so that detailed routing gives the same result on every run.
BACKEND_ORFS = $(ORFS) NUM_CORES=8
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/urmia_dpd/base

# Stage inputs
# Scan chains are stitched inside global placement.
PLACE_INPUTS += flow/scan.mk flow/scripts/scan_stitch.tcl flow/scripts/netlist_edit.tcl
CTS_INPUTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_flow.sdc constraints/urmia_dpd_tree.sdc \
  flow/cts.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl flow/scripts/netlist_edit.tcl \
  flow/scripts/hold_repair.tcl flow/scripts/scan_restitch.tcl
ROUTE_INPUTS = flow/route.mk flow/scripts/global_route_setup.tcl flow/scripts/hold_repair.tcl
FINISH_INPUTS = flow/finish.mk flow/scripts/final_layer_rc.tcl

$(FLOW_STAMPS)/cts.sum: FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/route.sum: FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(FLOW_STAMPS)/finish.sum: FORCE
	$(call write_stamp,$(FINISH_INPUTS))

# Hold repair, one corner a session (flow/scripts/hold_repair.tcl)
# Each stage repairs design rules and setup with both corners loaded. Then SS alone measures
# setup, FF alone repairs hold, and SS alone repairs hold and measures setup again.
HOLD_SESSION = $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_repair.tcl
CTS_HOLD_SUMMARY = $(FLOW_RESULTS)/4_hold_summary.txt
GRT_HOLD_SUMMARY = $(FLOW_RESULTS)/5_1_hold_summary.txt

# $(1) stage, $(2) its database and SDC stem, $(3) SDC of that database, $(4) summary
define hold_sessions
	rm -f $(4)
	$(HOLD_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=$(1)_setup_slow DPD_REPAIR_STAGE=$(1) \
	  DPD_REPAIR_INPUT=$(2) DPD_REPAIR_SDC=$(3) DPD_REPAIR_OUTPUT=none DPD_REPAIR_SUMMARY=$(4)
	$(HOLD_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=$(1)_hold_fast DPD_REPAIR_STAGE=$(1) \
	  DPD_REPAIR_INPUT=$(2) DPD_REPAIR_SDC=$(3) DPD_REPAIR_OUTPUT=$(1)_hold_fast DPD_REPAIR_SUMMARY=$(4)
	$(HOLD_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=$(1)_hold_slow DPD_REPAIR_STAGE=$(1) \
	  DPD_REPAIR_INPUT=$(1)_hold_fast DPD_REPAIR_SDC=$(1)_hold_fast.sdc DPD_REPAIR_OUTPUT=$(1)_hold_slow \
	  DPD_REPAIR_SUMMARY=$(4)
	$(call hold_setup_check,$(4))
endef

# Worst setup slack and TNS at SS may lose at most this much (ps) to the two hold sessions.
# One hold buffer on a setup-critical path costs about 20 ps at SS.
HOLD_SETUP_LOSS = 5
HOLD_TNS_LOSS = 50

define hold_setup_check
	@awk -v wns_loss=$(HOLD_SETUP_LOSS) -v tns_loss=$(HOLD_TNS_LOSS) ' \
	  $$2 == "slow" && $$3 == "entry" && !before { before = 1; wns = $$5; tns = $$7 } \
	  $$2 == "slow" && $$3 == "exit" { after = 1; wns_after = $$5; tns_after = $$7 } \
	  END { \
	    if (!before || !after) { print "hold setup check: no slow-corner entry and exit in $(1)"; exit 1 } \
	    printf "hold setup check: SS WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps\n", wns, wns_after, tns, tns_after; \
	    if (wns_after < wns - wns_loss || tns_after < tns - tns_loss) { print "hold setup check: FAIL"; exit 1 } \
	  }' $(1)
endef

# Clock tree
# The stage writes 4_1_cts.odb and 4_cts.sdc, and the hold sessions write 4_cts.odb.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(BACKEND_ORFS) do-4_1_cts
	mv $(FLOW_RESULTS)/4_cts.sdc $(FLOW_RESULTS)/4_1_cts.sdc
	$(call hold_sessions,cts,4_1_cts,4_1_cts.sdc,$(CTS_HOLD_SUMMARY))
	cp $(FLOW_RESULTS)/cts_hold_slow.sdc $(FLOW_RESULTS)/4_cts.sdc
	cp $(FLOW_RESULTS)/cts_hold_slow.odb $@

# The tree stage restitches the scan chains (flow/scripts/scan_restitch.tcl), which must stop
# on a chain left open and on a scan flop left off its chain. Each fault is written into a
# copy of the tree database, and the restitch is run on it alone.
RESTITCH_CHECK_ORFS = $(ORFS) NUM_CORES=4 FLOW_VARIANT=restitch_check
RESTITCH_CHECK_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/restitch_check

.PHONY: scan-restitch-broken
scan-restitch-broken: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(RESTITCH_CHECK_RESULTS)
	@cp $(FLOW_RESULTS)/4_1_cts.sdc $(RESTITCH_CHECK_RESULTS)/
	@for fault in open:'chain 3 is open at' skip:'is on no chain'; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  DPD_BREAK_INPUT=$(FLOW_RESULTS)/4_1_cts.odb DPD_BROKEN_DB=$(RESTITCH_CHECK_RESULTS)/broken_$$name.odb \
	    DPD_BREAK_FAULT=$$name $(RESTITCH_CHECK_ORFS) run RUN_LOG_NAME_STEM=break_restitch_$$name \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/break_restitch.tcl > $(RESTITCH_CHECK_RESULTS)/break_$$name.log 2>&1 || \
	    { echo "scan restitch broken: the $$name fault was not written"; exit 1; }; \
	  if $(RESTITCH_CHECK_ORFS) run RUN_LOG_NAME_STEM=restitch_broken_$$name \
	      RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_restitch_run.tcl DPD_RESTITCH_INPUT=broken_$$name \
	      DPD_RESTITCH_SDC=4_1_cts.sdc DPD_RESTITCH_OUTPUT=broken_$${name}_restitch \
	      > $(RESTITCH_CHECK_RESULTS)/restitch_$$name.log 2>&1; then \
	    echo "scan restitch passed the $$name fault"; exit 1; fi; \
	  grep -m1 "$$message" $(RESTITCH_CHECK_RESULTS)/restitch_$$name.log || \
	    { echo "scan restitch did not stop on the $$name fault"; exit 1; }; \
	done
	@echo "scan restitch stopped on both broken chains, as it must"

# Global routing stops on any overflow. Detailed routing starts only from a global route
# whose worst setup slack at SS after the hold sessions is within ROUTE_SETUP_FLOOR (ps).
ROUTE_SETUP_FLOOR = -50

# The stage writes 5_1_grt.odb, which is kept as 5_1_1_grt_setup.odb for the hold sessions.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(BACKEND_ORFS) do-5_1_grt
	mv $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_1_grt_setup.sdc
	mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_1_grt_setup.odb
	$(call hold_sessions,grt,5_1_1_grt_setup,5_1_1_grt_setup.sdc,$(GRT_HOLD_SUMMARY))
	cp $(FLOW_RESULTS)/grt_hold_slow.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	cp $(FLOW_RESULTS)/grt_hold_slow.odb $@

$(FLOW_RESULTS)/5_1_grt_gate.txt: $(FLOW_RESULTS)/5_1_grt.odb
	@slack=$$(awk '$$2 == "slow" && $$3 == "exit" { print $$5 }' $(GRT_HOLD_SUMMARY)); \
	test -n "$$slack" || { echo "global route: no setup slack in $(GRT_HOLD_SUMMARY)"; exit 1; }; \
	if awk -v s="$$slack" -v floor=$(ROUTE_SETUP_FLOOR) 'BEGIN { exit !(s < floor) }'; then \
	  echo "global route: worst setup slack $$slack ps is below $(ROUTE_SETUP_FLOOR) ps, not routing"; exit 1; fi; \
	echo "global route: worst setup slack $$slack ps" | tee $@

# The setup check must fail on a summary whose setup is worse after the hold sessions.
.PHONY: hold-setup-check hold-setup-check-broken
hold-setup-check:
	$(call hold_setup_check,$(HOLD_SUMMARY))

hold-setup-check-broken:
	@mkdir -p $(FLOW_WORK)
	@{ echo "cts slow entry setup_wns 10.0 setup_tns 0.0 hold_wns -30.0 hold_tns -900.0 hold_buffers 0"; \
	  echo "cts fast exit setup_wns 80.0 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 3500"; \
	  echo "cts slow exit setup_wns -12.0 setup_tns -40.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 3500"; } \
	  > $(FLOW_WORK)/hold_broken_summary.txt
	@if $(MAKE) --no-print-directory hold-setup-check HOLD_SUMMARY=$(FLOW_WORK)/hold_broken_summary.txt \
	    > $(FLOW_WORK)/hold_setup_check_broken.log 2>&1; then \
	  echo "hold setup check passed a setup loss of 22 ps"; exit 1; fi
	@grep -q '^hold setup check: FAIL' $(FLOW_WORK)/hold_setup_check_broken.log || \
	  { echo "hold setup check did not run"; exit 1; }
	@echo "hold setup check failed on the broken summary, as it must"

# Detailed routing, then the router's own check: no marker may remain.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt_gate.txt
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/5_route_check.txt: $(FLOW_RESULTS)/5_route.odb
	@test -f $(FLOW_REPORTS)/5_route_drc.rpt || { echo "router check: no $(FLOW_REPORTS)/5_route_drc.rpt"; exit 1; }
	@markers=$$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt); \
	if [ $$markers -ne 0 ]; then echo "router check: $$markers markers in $(FLOW_REPORTS)/5_route_drc.rpt"; exit 1; fi; \
	echo "router check: no markers" | tee $@

# Final database, netlist, parasitics and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route_check.txt $(FLOW_STAMPS)/finish.sum
	$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-gds

.PHONY: cts grt route final
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt_gate.txt
route: $(FLOW_RESULTS)/5_route_check.txt
final: $(FLOW_RESULTS)/6_final.gds

# Timing ECO on the routed database. Sign-off and every later report read what it wrote.
include flow/eco.mk
FINAL_RESULTS := $(ECO_RESULTS)

# Clock report against the specification's targets (ps), one corner a session. This target
# reads the scan mode without targets. The skew report (flow/reports.mk) reads both modes
# against them and is the one that make signoff runs.
CLOCK_TARGETS = clk_dpd=350 clk_half=420 clk_qtr=420 skew=80
CLOCK_REPORT = DPD_CLOCK_DB=$(FINAL_RESULTS)/6_final.odb DPD_CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef

.PHONY: clock-report clock-report-tight
clock-report: $(FINAL_RESULTS)/6_final.odb
	@status=0; for corner in slow fast; do \
	  $(CLOCK_REPORT) DPD_CLOCK_CORNER=$$corner DPD_CLOCK_LIMITS='$(CLOCK_TARGETS)' \
	    DPD_CLOCK_SDC=$(CURDIR)/constraints/urmia_dpd_func.sdc \
	    $(call FLOW_CHECK,clock_report_func_$$corner,$(CURDIR)/scripts/clock_report.tcl) || status=1; \
	  $(CLOCK_REPORT) DPD_CLOCK_CORNER=$$corner DPD_CLOCK_SDC=$(CURDIR)/constraints/urmia_dpd_scan.sdc \
	    $(call FLOW_CHECK,clock_report_scan_$$corner,$(CURDIR)/scripts/clock_report.tcl) || status=1; \
	done; exit $$status

# The report must fail on targets that no tree meets.
clock-report-tight: $(FINAL_RESULTS)/6_final.odb
	@if $(CLOCK_REPORT) DPD_CLOCK_CORNER=slow DPD_CLOCK_LIMITS='clk_dpd=100 clk_half=100 clk_qtr=100 skew=5' \
	    DPD_CLOCK_SDC=$(CURDIR)/constraints/urmia_dpd_func.sdc \
	    $(call FLOW_CHECK,clock_report_tight,$(CURDIR)/scripts/clock_report.tcl) > $(FLOW_WORK)/clock_report_tight.log 2>&1; then \
	  echo "clock report passed targets that it must fail"; exit 1; fi
	@grep -q '^CLOCK REPORT FAIL' $(FLOW_WORK)/clock_report_tight.log || { echo "clock report did not run"; exit 1; }
	@grep '^FAIL' $(FLOW_WORK)/clock_report_tight.log
	@echo "clock report failed on the tight targets, as it must"

# Scan shift simulation of the final netlist
.PHONY: scan-shift scan-shift-broken
scan-shift: $(FINAL_RESULTS)/6_final.odb
	tests/cases/scan/run.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/scan_chains.txt

# The simulation must fail on chain 3, and only there, with one scan input tied low.
scan-shift-broken: $(FINAL_RESULTS)/6_final.odb
	@if tests/cases/scan/run.sh --break-chain $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/scan_chains.txt \
	    > $(FLOW_WORK)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q '^chain 3: .* [1-9][0-9]* mismatches' $(FLOW_WORK)/scan_shift_broken.log || \
	  { echo "scan shift did not fail on chain 3"; exit 1; }
	@if grep '^chain [0-24-7]: ' $(FLOW_WORK)/scan_shift_broken.log | grep -qv ' 0 mismatches'; then \
	  echo "scan shift failed on an intact chain"; exit 1; fi
	@echo "scan shift failed on the broken chain alone, as it must"

# Worst paths at each corner and mode, on the extracted final layout
.PHONY: path-report
path-report: $(FINAL_RESULTS)/6_final.odb
	@for corner in slow fast; do for mode in func scan; do \
	  DPD_PATH_DB=$(FINAL_RESULTS)/6_final.odb DPD_PATH_SPEF=$(FINAL_RESULTS)/6_final.spef DPD_PATH_CORNER=$$corner \
	    DPD_PATH_SDC=$(CURDIR)/constraints/urmia_dpd_$$mode.sdc \
	    $(call FLOW_CHECK,path_report_$${mode}_$$corner,$(CURDIR)/scripts/path_report.tcl) || exit 1; \
	done; done

# Final database against the floorplan, Vt and routing-layer targets
.PHONY: check-final
check-final: $(FINAL_RESULTS)/6_final.odb
	DPD_CHECK_DB=$(FINAL_RESULTS)/6_final.odb $(call FLOW_CHECK,check_final,$(CURDIR)/scripts/check_floorplan.tcl)

# Sign-off: the command, and beside it our own checks and their runs on broken inputs, each
# run whatever the others gave. The view checks compare with sign-off's reports, so they wait
# for it.
SIGNOFF_OWN_CHECKS = eco-timing eco-timing-broken scan-shift scan-shift-broken check-final \
  check-floorplan-broken hold-setup-check-broken scan-restitch-broken xcheck repair-gates repair-gates-broken
SIGNOFF_AFTER_CHECKS = check-views check-views-broken
SIGNOFF_LOG := $(FLOW_WORK)/signoff_run.log

.PHONY: signoff
signoff: $(FINAL_RESULTS)/6_final.gds
	@rm -f $(SIGNOFF_LOG).status; \
	{ signoff run $(SIGNOFF_CONFIG) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).status; } & \
	status=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	wait; \
	cat $(SIGNOFF_LOG); \
	test "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 || { echo "make signoff: the sign-off command failed"; status=1; }; \
	for check in $(SIGNOFF_AFTER_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

include flow/reports.mk
include flow/views.mk
include flow/analysis.mk
include flow/vt.mk
include flow/repair.mk
