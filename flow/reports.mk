# Hand-off timing reports of the final layout: clocks in both modes, skew at the crossing
# registers, and every path among clk_dpd, clk_half and clk_qtr

# The reports read the database that sign-off reads. A trial on another run names that
# run's results folder on the command line (REPORT_RESULTS=...).
REPORT_RESULTS ?= $(FINAL_RESULTS)
REPORT_LAYOUT = $(REPORT_RESULTS)/6_final.odb
CROSSINGS := $(FLOW_WORK)/crossings

# One corner a session, on four threads
REPORT_CHECK = $(ORFS) NUM_CORES=4 run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)

.PHONY: skew-report skew-report-tight crossing-report crossing-report-broken

# Clock report of each mode and corner against CLOCK_TARGETS. The scan mode traces the
# divided clocks from the port through their held gates, so it gets the same targets. The
# crossing-register sections are collected into one report.
skew-report: $(REPORT_LAYOUT)
	@mkdir -p $(CROSSINGS)
	@rm -f $(CROSSINGS)/skew_*.txt $(CROSSINGS)/crossing_skew.rpt
	@status=0; for mode in func scan; do for corner in slow fast; do \
	  section=$(CROSSINGS)/skew_$${mode}_$$corner.txt; \
	  DPD_CLOCK_DB=$(REPORT_LAYOUT) DPD_CLOCK_SPEF=$(REPORT_RESULTS)/6_final.spef DPD_CLOCK_CORNER=$$corner \
	    DPD_CLOCK_LIMITS='$(CLOCK_TARGETS)' DPD_CLOCK_SDC=$(CURDIR)/constraints/urmia_dpd_$$mode.sdc \
	    DPD_CLOCK_SKEW=$$section \
	    $(call REPORT_CHECK,skew_report_$${mode}_$$corner,$(CURDIR)/scripts/clock_report.tcl) || status=1; \
	  if [ -s $$section ]; then { cat $$section; echo; } >> $(CROSSINGS)/crossing_skew.rpt; \
	  else echo "skew report: no crossing-register section for $$mode at $$corner"; status=1; fi; \
	done; done; \
	echo "skew report: $(CROSSINGS)/crossing_skew.rpt"; exit $$status

# In scan mode too the report must fail on targets that no tree meets, with each divided
# clock still traced from the port.
skew-report-tight: $(REPORT_LAYOUT)
	@mkdir -p $(CROSSINGS)
	@if DPD_CLOCK_DB=$(REPORT_LAYOUT) DPD_CLOCK_SPEF=$(REPORT_RESULTS)/6_final.spef DPD_CLOCK_CORNER=slow \
	    DPD_CLOCK_LIMITS='clk_dpd=100 clk_half=100 clk_qtr=100 skew=5' \
	    DPD_CLOCK_SDC=$(CURDIR)/constraints/urmia_dpd_scan.sdc \
	    $(call REPORT_CHECK,skew_report_tight,$(CURDIR)/scripts/clock_report.tcl) > $(CROSSINGS)/skew_report_tight.log 2>&1; then \
	  echo "skew report passed targets that it must fail"; exit 1; fi
	@grep -q '^CLOCK REPORT FAIL' $(CROSSINGS)/skew_report_tight.log || { echo "skew report did not run"; exit 1; }
	@for line in 'FAIL insertion clk_half' 'FAIL insertion clk_qtr' 'FAIL crossing  clk_dpd-clk_half' \
	    'FAIL crossing  clk_dpd-clk_qtr' 'PASS source    clk_half' 'PASS source    clk_qtr'; do \
	  grep -q "^$$line" $(CROSSINGS)/skew_report_tight.log || { echo "skew report: no line '$$line'"; exit 1; }; \
	done
	@grep '^FAIL' $(CROSSINGS)/skew_report_tight.log
	@echo "skew report failed on the tight targets in scan mode, as it must"

# Paths among the synchronous clocks in each mode and corner, with the full lists and one
# summary under $(CROSSINGS)
CROSSING_LAYOUT = DPD_CROSSING_DB=$(REPORT_LAYOUT) DPD_CROSSING_SPEF=$(REPORT_RESULTS)/6_final.spef

crossing-report: $(REPORT_LAYOUT)
	@mkdir -p $(CROSSINGS)
	@rm -f $(CROSSINGS)/crossings_*.txt $(CROSSINGS)/crossing_summary*.txt
	@status=0; for mode in func scan; do for corner in slow fast; do \
	  summary=$(CROSSINGS)/crossing_summary_$${mode}_$$corner.txt; \
	  $(CROSSING_LAYOUT) DPD_CROSSING_CORNER=$$corner DPD_CROSSING_SDC=$(CURDIR)/constraints/urmia_dpd_$$mode.sdc \
	    DPD_CROSSING_LIST=$(CROSSINGS)/crossings_$${mode}_$$corner.txt DPD_CROSSING_SUMMARY=$$summary \
	    $(call REPORT_CHECK,crossing_report_$${mode}_$$corner,$(CURDIR)/scripts/crossing_report.tcl) || status=1; \
	  if [ -s $$summary ]; then { cat $$summary; echo; } >> $(CROSSINGS)/crossing_summary.txt; \
	  else echo "crossing report: no summary for $$mode at $$corner"; status=1; fi; \
	done; done; \
	echo "crossing report: $(CROSSINGS)/crossing_summary.txt"; exit $$status

# The report must fail on a copy of the functional SDC with a multicycle path from clk_dpd
# to clk_qtr that gives no reason, a false path from clk_qtr to clk_half, and the supply
# estimate's registers cut from their clock, which leaves its entry into clk_dpd untimed.
crossing-report-broken: $(REPORT_LAYOUT)
	@mkdir -p $(CROSSINGS)
	cp constraints/urmia_dpd_func.sdc $(CROSSINGS)/broken_func.sdc
	printf '%s\n' 'set_multicycle_path 2 -setup -from [get_clocks clk_dpd] -to [get_clocks clk_qtr]' '' \
	  '# Coefficient and table copies left untimed' \
	  'set_false_path -from [get_clocks clk_qtr] -to [get_clocks clk_half]' \
	  'set_disable_timing -from CLK -to QN [get_cells u_supply.supply_est*]' >> $(CROSSINGS)/broken_func.sdc
	@if $(CROSSING_LAYOUT) DPD_CROSSING_CORNER=slow DPD_CROSSING_SDC=$(CROSSINGS)/broken_func.sdc \
	    DPD_CROSSING_LIST=$(CROSSINGS)/broken_crossings.txt \
	    $(call REPORT_CHECK,crossing_report_broken,$(CURDIR)/scripts/crossing_report.tcl) \
	    > $(CROSSINGS)/crossing_report_broken.log 2>&1; then \
	  echo "crossing report passed a broken SDC"; exit 1; fi
	@grep -q '^CROSSING REPORT FAIL' $(CROSSINGS)/crossing_report_broken.log || \
	  { echo "crossing report did not run"; exit 1; }
	@grep -q '^FAIL reason: .*set_multicycle_path 2 -setup -from \[get_clocks clk_dpd\]' \
	  $(CROSSINGS)/crossing_report_broken.log || { echo "crossing report missed the multicycle path without a reason"; exit 1; }
	@grep -q '^FAIL false: clk_qtr to clk_half' $(CROSSINGS)/crossing_report_broken.log || \
	  { echo "crossing report missed the false path"; exit 1; }
	@grep -q '^FAIL unconstrained: clk_half to clk_dpd at u_datapath.supply' $(CROSSINGS)/crossing_report_broken.log || \
	  { echo "crossing report missed the untimed supply estimate"; exit 1; }
	@grep -E -m 1 '^FAIL reason' $(CROSSINGS)/crossing_report_broken.log
	@grep -E -m 1 '^FAIL false' $(CROSSINGS)/crossing_report_broken.log
	@grep -E -m 1 '^FAIL unconstrained' $(CROSSINGS)/crossing_report_broken.log
	@echo "crossing report failed on the broken SDC, as it must"

SIGNOFF_OWN_CHECKS += skew-report skew-report-tight crossing-report crossing-report-broken

# ECO timing tables
# In scan mode the timer would start the divided clocks at their gates, whose test enable is
# held, and report hold misses of about 47 ps on crossings that sign-off does not see. The
# tables follow the scripts that trace the clocks through the gates.
$(ECO_TIMING): flow/scripts/eco_timing.tcl scripts/divided_clocks.tcl
