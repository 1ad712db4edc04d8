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
CTS_INPUTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_flow.sdc flow/cts.mk flow/scripts/cts_prepare.tcl \
  flow/scripts/cts_finish.tcl flow/scripts/netlist_edit.tcl
ROUTE_INPUTS = flow/route.mk flow/scripts/global_route_setup.tcl
FINISH_INPUTS = flow/finish.mk flow/scripts/final_layer_rc.tcl

$(FLOW_STAMPS)/cts.sum: FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/route.sum: FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(FLOW_STAMPS)/finish.sum: FORCE
	$(call write_stamp,$(FINISH_INPUTS))

# Clock tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(BACKEND_ORFS) do-4_1_cts do-4_cts

# Global routing stops on any overflow. Detailed routing starts only from a global route
# whose worst setup slack at either corner is within ROUTE_SETUP_FLOOR (ps).
ROUTE_SETUP_FLOOR = -50

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(BACKEND_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_1_grt_gate.txt: $(FLOW_RESULTS)/5_1_grt.odb
	@slack=$$(jq -e '."globalroute__timing__setup__ws"' $(FLOW_LOGS)/5_1_grt.json) || \
	  { echo "global route: no setup slack in $(FLOW_LOGS)/5_1_grt.json"; exit 1; }; \
	if awk -v s="$$slack" -v floor=$(ROUTE_SETUP_FLOOR) 'BEGIN { exit !(s < floor) }'; then \
	  echo "global route: worst setup slack $$slack ps is below $(ROUTE_SETUP_FLOOR) ps, not routing"; exit 1; fi; \
	echo "global route: worst setup slack $$slack ps" | tee $@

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
  check-floorplan-broken xcheck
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
include flow/holdsplit.mk
