# Scan chains restitched by clock-tree leaf, outside the base flow
#
# The source is a results folder of the holdsplit variant, whose tree stage repairs setup
# only: its placed database, and its tree database with the SDC beside it. By default it is
# this build's, or another run's (RESTITCH_SOURCE=...).

RESTITCH_SOURCE ?= $(HOLDSPLIT_RESULTS)
RESTITCH_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/restitch
RESTITCH_STAGE_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/restitch_cts
RESTITCH_STAGE_SCRIPTS := $(FLOW_WORK)/restitch_cts
RESTITCH_ORFS = $(ORFS) NUM_CORES=4
RESTITCH_DB = $(RESTITCH_RESULTS)/4_1_restitch.odb
RESTITCH_STAGE_DB = $(RESTITCH_STAGE_RESULTS)/4_1_cts.odb

.PHONY: restitch restitch-cts restitch-report restitch-broken restitch-scan-shift restitch-scan-shift-broken \
  restitch-check-floorplan restitch-check-floorplan-broken

# Restitch alone on the source's tree database
$(RESTITCH_RESULTS)/4_1_cts.odb: $(RESTITCH_SOURCE)/4_1_cts.odb
	mkdir -p $(RESTITCH_RESULTS)
	cp $(RESTITCH_SOURCE)/4_1_cts.odb $(RESTITCH_SOURCE)/4_cts.sdc $(RESTITCH_RESULTS)/

$(RESTITCH_DB): $(RESTITCH_RESULTS)/4_1_cts.odb flow/scripts/scan_restitch.tcl flow/scripts/scan_restitch_run.tcl
	$(RESTITCH_ORFS) FLOW_VARIANT=restitch run RUN_LOG_NAME_STEM=restitch \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_restitch_run.tcl \
	  DPD_RESTITCH_INPUT=4_1_cts DPD_RESTITCH_SDC=4_cts.sdc DPD_RESTITCH_OUTPUT=4_1_restitch

restitch: $(RESTITCH_DB)

# The holdsplit variant's tree stage from the source's placed database, with the restitch
# where the tree stage would call it: after the tree is legal and before the constraints are
# read again for timing repair. The stage reads a copy of cts_finish.tcl with that one line
# added.
RESTITCH_STAGE_ORFS = $(RESTITCH_ORFS) FLOW_VARIANT=restitch_cts DPD_FANOUT_LIMIT=$(HOLDSPLIT_FANOUT_LIMIT) \
  DPD_FLOW_SDC=$(CURDIR)/constraints/urmia_dpd_holdsplit.sdc POST_CTS_TCL=$(RESTITCH_STAGE_SCRIPTS)/holdsplit_cts.tcl

$(RESTITCH_STAGE_DB): $(RESTITCH_SOURCE)/3_place.odb flow/scripts/scan_restitch.tcl $(CTS_INPUTS) \
    flow/holdsplit.mk flow/scripts/holdsplit_cts.tcl constraints/urmia_dpd_holdsplit.sdc
	mkdir -p $(RESTITCH_STAGE_RESULTS) $(RESTITCH_STAGE_SCRIPTS)
	cp $(RESTITCH_SOURCE)/3_place.odb $(RESTITCH_SOURCE)/3_place.sdc $(RESTITCH_STAGE_RESULTS)/
	awk '/^# Constraints against the built tree/ { print "source $$::env(DPD_FLOW)/scripts/scan_restitch.tcl"; print ""; found = 1 } \
	  { print } END { exit !found }' flow/scripts/cts_finish.tcl > $(RESTITCH_STAGE_SCRIPTS)/cts_finish.tcl
	sed 's|$$::env(DPD_FLOW)/scripts/cts_finish.tcl|$(RESTITCH_STAGE_SCRIPTS)/cts_finish.tcl|' \
	  flow/scripts/holdsplit_cts.tcl > $(RESTITCH_STAGE_SCRIPTS)/holdsplit_cts.tcl
	grep -q '^source $(RESTITCH_STAGE_SCRIPTS)/cts_finish.tcl' $(RESTITCH_STAGE_SCRIPTS)/holdsplit_cts.tcl
	$(RESTITCH_STAGE_ORFS) do-4_1_cts
	$(RESTITCH_STAGE_ORFS) run RUN_LOG_NAME_STEM=4_1_cts_netlist RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl \
	  DPD_NETLIST_DB=$@ DPD_NETLIST=$(RESTITCH_STAGE_RESULTS)/4_1_cts.v

restitch-cts: $(RESTITCH_STAGE_DB)

# Setup at SS alone, hold repaired at FF alone as in the holdsplit variant, and the hold
# buffers of the repaired database by class: $(1) label, $(2) variant, $(3) database and
# $(4) its SDC in the variant's results
RESTITCH_SUMMARY = $(RESTITCH_RESULTS)/restitch_summary.txt
RESTITCH_SESSION = $(RESTITCH_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/holdsplit_hold.tcl \
  DPD_SPLIT_STAGE=$(1) DPD_SPLIT_SUMMARY=$(RESTITCH_SUMMARY) DPD_SPLIT_INPUT=$(3) DPD_SPLIT_SDC=$(4).sdc

define restitch_measure
	$(RESTITCH_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=$(1)_setup_slow DPD_SPLIT_OUTPUT=none
	$(RESTITCH_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=$(1)_hold_fast DPD_SPLIT_OUTPUT=$(1)_hold_fast
	$(RESTITCH_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_$(1) \
	  DPD_HOLD_SDC=$(CURDIR)/constraints/urmia_dpd_flow.sdc DPD_HOLD_CORNER=fast \
	  DPD_HOLD_DB=$(FLOW_WORK)/results/asap7/urmia_dpd/$(2)/$(1)_hold_fast.odb \
	  DPD_HOLD_TABLE=$(RESTITCH_RESULTS)/hold_buffers_$(1).txt
endef

# The source's tree database (base), the restitch alone (restitch) and the tree stage with
# the restitch (restitch_cts)
restitch-report: $(RESTITCH_DB) $(RESTITCH_STAGE_DB)
	rm -f $(RESTITCH_SUMMARY)
	$(call restitch_measure,base,restitch,4_1_cts,4_cts)
	$(call restitch_measure,restitch,restitch,4_1_restitch,4_1_restitch)
	$(call restitch_measure,restitch_cts,restitch_cts,4_1_cts,4_cts)
	cat $(RESTITCH_SUMMARY)

# Scan shift through every chain, and on chain 3 alone with one scan input tied low, on the
# netlists of the restitch alone (default) or of the tree stage (RESTITCH_NETLIST=...)
RESTITCH_NETLIST ?= $(RESTITCH_RESULTS)/4_1_restitch.v

restitch-scan-shift: $(RESTITCH_DB)
	tests/cases/scan/run.sh $(RESTITCH_NETLIST) $(dir $(RESTITCH_NETLIST))scan_chains.txt

restitch-scan-shift-broken: $(RESTITCH_DB)
	@if tests/cases/scan/run.sh --break-chain $(RESTITCH_NETLIST) $(dir $(RESTITCH_NETLIST))scan_chains.txt \
	    > $(RESTITCH_RESULTS)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q '^chain 3: .* [1-9][0-9]* mismatches' $(RESTITCH_RESULTS)/scan_shift_broken.log || \
	  { echo "scan shift did not fail on chain 3"; exit 1; }
	@if grep '^chain [0-24-7]: ' $(RESTITCH_RESULTS)/scan_shift_broken.log | grep -qv ' 0 mismatches'; then \
	  echo "scan shift failed on an intact chain"; exit 1; fi
	@grep '^chain ' $(RESTITCH_RESULTS)/scan_shift_broken.log
	@echo "scan shift failed on the broken chain alone, as it must"

# Floorplan and scan targets on a restitched database (default the restitch alone), and on a
# copy with one fault of each kind
RESTITCH_CHECK_DB ?= $(RESTITCH_DB)

restitch-check-floorplan: $(RESTITCH_DB)
	DPD_CHECK_DB=$(RESTITCH_CHECK_DB) $(RESTITCH_ORFS) FLOW_VARIANT=restitch run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

restitch-check-floorplan-broken: $(RESTITCH_DB)
	DPD_CHECK_DB=$(RESTITCH_CHECK_DB) DPD_BROKEN_DB=$(RESTITCH_RESULTS)/broken.odb \
	  $(RESTITCH_ORFS) FLOW_VARIANT=restitch run RUN_LOG_NAME_STEM=break_floorplan \
	  RUN_SCRIPT=$(CURDIR)/scripts/break_floorplan.tcl
	@if DPD_CHECK_DB=$(RESTITCH_RESULTS)/broken.odb $(RESTITCH_ORFS) FLOW_VARIANT=restitch run \
	    RUN_LOG_NAME_STEM=check_floorplan_broken RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    > $(RESTITCH_RESULTS)/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a broken database"; exit 1; fi
	@for check in utilization slvt_share halo pin_side macro_orientation scan_flops scan_exclusion routing_layers m7_reservation; do \
	  grep -q "^FAIL $$check" $(RESTITCH_RESULTS)/check_floorplan_broken.log || \
	    { echo "check_floorplan missed the broken $$check"; exit 1; }; done
	@echo "check_floorplan failed on every fault of the broken copy, as it must"

# The restitch must stop on a chain left open and on a scan flop left off its chain.
restitch-broken: $(RESTITCH_RESULTS)/4_1_cts.odb
	@for fault in open:'chain 3 is open at' skip:'is on no chain'; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  DPD_BREAK_INPUT=$(RESTITCH_RESULTS)/4_1_cts.odb DPD_BROKEN_DB=$(RESTITCH_RESULTS)/broken_$$name.odb \
	    DPD_BREAK_FAULT=$$name $(RESTITCH_ORFS) FLOW_VARIANT=restitch run RUN_LOG_NAME_STEM=break_restitch_$$name \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/break_restitch.tcl > $(RESTITCH_RESULTS)/break_restitch_$$name.log 2>&1 || \
	    { echo "restitch broken: the $$name fault was not written"; exit 1; }; \
	  if $(RESTITCH_ORFS) FLOW_VARIANT=restitch run RUN_LOG_NAME_STEM=restitch_broken_$$name \
	      RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_restitch_run.tcl DPD_RESTITCH_INPUT=broken_$$name \
	      DPD_RESTITCH_SDC=4_cts.sdc DPD_RESTITCH_OUTPUT=broken_$${name}_restitch \
	      > $(RESTITCH_RESULTS)/restitch_broken_$$name.log 2>&1; then \
	    echo "restitch passed the $$name fault"; exit 1; fi; \
	  grep -q "$$message" $(RESTITCH_RESULTS)/restitch_broken_$$name.log || \
	    { echo "restitch did not stop on the $$name fault"; exit 1; }; \
	  grep -m1 "$$message" $(RESTITCH_RESULTS)/restitch_broken_$$name.log; \
	done
	@echo "restitch stopped on both broken chains, as it must"
