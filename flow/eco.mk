# ECO rounds on the routed database
#
# Each round is a flow variant whose final report, netlist, parasitics and GDS come from the
# flow's own steps. The clock round (eco_clock) reads the base variant and balances the clock
# branches on extracted arrivals. The timing round (eco) reads the clock round's result and
# repairs setup, hold and slew. The rounds are routed and extracted apart, because after a
# clock pin moves to a new buffer the timer no longer sees the wire ahead of it, and hold
# repair would then work from a clock up to 20 ps early.

ECO_CLOCK_VARIANT = eco_clock
ECO_VARIANT = eco
ECO_CLOCK_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/$(ECO_CLOCK_VARIANT)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/urmia_dpd/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/urmia_dpd/$(ECO_VARIANT)

# The thread count is fixed, so that detailed routing gives the same result on every run.
ECO_ORFS = $(ORFS) NUM_CORES=8 FLOW_VARIANT=$(ECO_VARIANT)
ECO_STA = $(ORFS) NUM_CORES=1 FLOW_VARIANT=$(ECO_VARIANT)

# Margins (ps)
# New nets are timed from global routes until they are extracted, and a detailed route
# adds a few ps to a short net, so setup keeps 1% of the clk_dpd period. Hold keeps the
# margin of the clock tree stage.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10

# Clock branches are balanced again until each skew figure at SS is at most this many ps,
# 20 below the specification's 80, because routing the new buffers moves arrivals a little.
ECO_SKEW_GOAL = 60

ECO_INPUTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_flow.sdc constraints/urmia_dpd_tree.sdc \
  constraints/urmia_dpd_scan.sdc scripts/divided_clocks.tcl flow/eco.mk flow/scripts/eco_repair.tcl \
  flow/scripts/eco_clock.tcl flow/scripts/eco_route.tcl

# Phases of each round's repair (flow/scripts/eco_repair.tcl), hold one corner a phase
# Every repair before this round reads the functional mode's SDC. hold:scan repairs hold at FF
# with the scan mode's SDC, where the AHB inputs, hresetn among them, have a hold check that
# functional mode does not make: in run full-12 hresetn into the AHB slave's sample flop
# (u_clock_reset.hresetn_level) missed it by 11.5 ps, the only scan-mode endpoint under the
# 10 ps margin. The slow phase after it measures functional setup again.
ECO_PHASES_clock = all
ECO_PHASES_timing = setup hold:fast hold:scan hold:slow finish

# A pin that the router finds without access point (DRT-1231) stops it. The next attempt
# routes that pin's net again from scratch (flow/scripts/eco_route.tcl).
ECO_ROUTE_ATTEMPTS = 1 2 3

# One round: $(1) its variant, $(2) the results that it reads, $(3) its step in eco_repair.tcl
define eco_round
$(FLOW_STAMPS)/$(1).sum: FORCE
	$$(call write_stamp,$$(ECO_INPUTS),$(3) setup $$(ECO_SETUP_MARGIN) hold $$(ECO_HOLD_MARGIN) skew $$(ECO_SKEW_GOAL))

# Repair, legalization and incremental global route, in the phases of the step
# A hold phase names its corner (hold:fast), or scan mode at FF (hold:scan). The fast phase
# reads the setup phase's database, the scan phase the fast one's and the slow one the scan
# one's.
$(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_0_eco_repair.odb: $(2)/6_final.odb $(FLOW_STAMPS)/$(1).sum
	@for entry in $$(ECO_PHASES_$(3)); do \
	  phase=$$$${entry%%:*}; \
	  case $$$$entry in \
	    all) stem=eco_repair; corners=; mode=func;; \
	    hold:fast) stem=eco_repair_hold_fast; corners=fast; mode=func; input=6_0_eco_setup; output=6_0_eco_hold_fast;; \
	    hold:scan) stem=eco_repair_hold_scan; corners=fast; mode=scan; input=6_0_eco_hold_fast; output=6_0_eco_hold_scan;; \
	    hold:slow) stem=eco_repair_hold_slow; corners=slow; mode=func; input=6_0_eco_hold_scan; output=6_0_eco_hold;; \
	    *) stem=eco_repair_$$$$phase; corners=; mode=func;; \
	  esac; \
	  echo "eco: $(3) round, phase $$$$entry"; \
	  DPD_ECO_STEP=$(3) DPD_ECO_PHASE=$$$$phase DPD_ECO_REPAIR_MODE=$$$$mode DPD_ECO_SOURCE=$(2) DPD_ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	    DPD_ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) DPD_ECO_SKEW_GOAL=$$(ECO_SKEW_GOAL) \
	    DPD_ECO_INPUT=$$$$input DPD_ECO_OUTPUT=$$$$output \
	    $$(ORFS) NUM_CORES=8 FLOW_VARIANT=$(1) $$$${corners:+CORNERS=$$$$corners} run \
	    RUN_LOG_NAME_STEM=$$$$stem RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_repair.tcl || exit 1; \
	done

# Detailed route and fill
# The router leaves nets with wires alone, but it still builds its grid over the whole die:
# on this block it passed 15 GB early in its first pass, as a full route does.
$(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_1_fill.odb: $(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_0_eco_repair.odb
	rm -f $$(@D)/eco_route_check.txt $$(@D)/eco_access_pins.txt
	@for attempt in $$(ECO_ROUTE_ATTEMPTS); do \
	  if $$(ORFS) NUM_CORES=8 FLOW_VARIANT=$(1) run RUN_LOG_NAME_STEM=eco_route \
	      RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_route.tcl; then exit 0; fi; \
	  pins=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(FLOW_WORK)/logs/asap7/urmia_dpd/$(1)/eco_route.log); \
	  if [ -z "$$$$pins" ]; then echo "eco route: attempt $$$$attempt failed"; exit 1; fi; \
	  echo "$$$$pins" >> $$(@D)/eco_access_pins.txt; \
	  echo "eco route: attempt $$$$attempt stopped on pins without access point: $$$$pins"; \
	done; \
	echo "eco route: no attempt routed the design"; exit 1

# The router's own check: no marker may remain.
$(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/eco_route_check.txt: $(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_1_fill.odb
	@if [ ! -s $$(@D)/eco_reroute_nets.txt ]; then \
	  echo "eco route check: no net was changed, so none was routed" | tee $$@; exit 0; fi; \
	report=$(FLOW_WORK)/reports/asap7/urmia_dpd/$(1)/eco_route_drc.rpt; \
	test -f $$$$report || { echo "eco route check: no $$$$report"; exit 1; }; \
	markers=$$$$(grep -c '^violation type' $$$$report); \
	if [ $$$$markers -ne 0 ]; then echo "eco route check: $$$$markers markers in $$$$report"; exit 1; fi; \
	echo "eco route check: no markers on $$$$(grep -c . $$(@D)/eco_reroute_nets.txt) rerouted nets" | tee $$@

# Final database, netlist and parasitics
# The variant has no routing stage of its own, so its final SDC is the one that the ECO wrote.
$(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_final.odb: $(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/eco_route_check.txt
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	cp $(2)/scan_chains.txt $$(@D)/scan_chains.txt
	$$(ORFS) NUM_CORES=8 FLOW_VARIANT=$(1) do-6_report

# The report step writes the netlist and parasitics beside the database.
$(foreach file,6_final.spef 6_final.v scan_chains.txt,$(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/$(file)): \
    $(FLOW_WORK)/results/asap7/urmia_dpd/$(1)/6_final.odb
	@test -s $$@ || { echo "eco: no $$@"; exit 1; }
endef

$(eval $(call eco_round,$(ECO_CLOCK_VARIANT),$(FLOW_RESULTS),clock))
$(eval $(call eco_round,$(ECO_VARIANT),$(ECO_CLOCK_RESULTS),timing))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# Slack before and after, one mode and corner a session
ECO_CASES = func_slow func_fast scan_slow scan_fast

define eco_timing
	@mkdir -p $(ECO_REPORTS)
	DPD_ECO_LABEL=$(1) DPD_ECO_DB=$(2)/6_final.odb DPD_ECO_SPEF=$(2)/6_final.spef \
	  DPD_ECO_MODE=$(word 1,$(subst _, ,$(3))) DPD_ECO_CORNER=$(word 2,$(subst _, ,$(3))) \
	  DPD_ECO_SDC=$(CURDIR)/constraints/urmia_dpd_$(word 1,$(subst _, ,$(3))).sdc \
	  DPD_ECO_REPORT=$(ECO_REPORTS)/eco_timing_$(1)_$(3).rpt \
	  $(ECO_STA) run RUN_LOG_NAME_STEM=eco_timing_$(1)_$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl
	grep '^ECO TIMING' $(ECO_LOGS)/eco_timing_$(1)_$(3).log > $@
endef

$(ECO_REPORTS)/eco_timing_before_%.txt: $(FLOW_RESULTS)/6_final.odb
	$(call eco_timing,before,$(FLOW_RESULTS),$*)

$(ECO_REPORTS)/eco_timing_after_%.txt: $(ECO_RESULTS)/6_final.odb
	$(call eco_timing,after,$(ECO_RESULTS),$*)

ECO_TIMING = $(foreach case,$(ECO_CASES),$(ECO_REPORTS)/eco_timing_before_$(case).txt \
  $(ECO_REPORTS)/eco_timing_after_$(case).txt)

# The table fails where a slack after the ECO is negative or unreadable, or where a case has
# no line after the ECO.
NUMBER = ^-?[0-9]+([.][0-9]+)?$$
ECO_TIMING_CHECK = awk '$$1 != "ECO" || $$2 != "TIMING" || NF != 17 { print "eco timing: line not understood: " $$0; failed = 1; next } \
  $$3 == "after" { after[$$4 "_" $$5] = 1 } \
  $$3 == "after" && ($$7 !~ /$(NUMBER)/ || $$13 !~ /$(NUMBER)/) { print "eco timing: " $$4 " " $$5 " slack not a number"; failed = 1; next } \
  $$3 == "after" && ($$7 < 0 || $$13 < 0) { print "eco timing: " $$4 " " $$5 " misses after the ECO"; failed = 1 } \
  END { n = split("$(ECO_CASES)", cases, " "); for (i = 1; i <= n; i++) if (!(cases[i] in after)) { \
    print "eco timing: no line for " cases[i] " after the ECO"; failed = 1 }; exit failed }'

$(ECO_REPORTS)/eco_timing.txt: $(ECO_TIMING)
	@cat $^ > $@.new
	@cat $@.new
	@$(ECO_TIMING_CHECK) $@.new
	@mv $@.new $@

# The check on a table whose first setup slack after the ECO is negative, and on one that
# lacks a case
eco-timing-broken: $(ECO_REPORTS)/eco_timing.txt
	@mkdir -p $(FLOW_WORK)
	awk '$$3 == "after" && !done { $$7 = "-0.4"; done = 1 } { print }' $< > $(FLOW_WORK)/eco_timing_negative.txt
	grep -v '^ECO TIMING after scan fast ' $< > $(FLOW_WORK)/eco_timing_short.txt
	@for table in negative short; do \
	  if $(ECO_TIMING_CHECK) $(FLOW_WORK)/eco_timing_$$table.txt; then \
	    echo "eco timing check passed the $$table table"; exit 1; fi; \
	done
	@echo "eco timing check failed on both broken tables, as it must"

.PHONY: eco eco-timing eco-timing-broken
eco: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/eco_timing.txt
eco-timing: $(ECO_REPORTS)/eco_timing.txt
