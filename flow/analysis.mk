# Hold buffers of the final layout, by class of path

# The flow's SDC is read, as the repairs read it, with scan_en free. A buffer's class follows
# the structure of its path, so one corner is read, FF, where hold is tightest. On run full-2
# the report took about 20 minutes, one path search for each of 5,122 buffers.
HOLD_BUFFER_STA = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl \
  DPD_HOLD_SDC=$(CURDIR)/constraints/urmia_dpd_flow.sdc DPD_HOLD_CORNER=fast

.PHONY: hold-buffers hold-buffers-broken
hold-buffers: $(FINAL_RESULTS)/6_final.odb
	$(HOLD_BUFFER_STA) RUN_LOG_NAME_STEM=hold_buffers DPD_HOLD_DB=$(FINAL_RESULTS)/6_final.odb \
	  DPD_HOLD_SPEF=$(FINAL_RESULTS)/6_final.spef DPD_HOLD_TABLE=$(FLOW_WORK)/hold_buffers.txt

# The report must fail on the placed database, which has no hold buffer, and on the final
# one read with a false hold path through one buffer, which it then cannot classify.
hold-buffers-broken: $(FLOW_RESULTS)/3_place.odb $(FINAL_RESULTS)/6_final.odb
	@if $(HOLD_BUFFER_STA) RUN_LOG_NAME_STEM=hold_buffers_placed DPD_HOLD_DB=$(FLOW_RESULTS)/3_place.odb \
	    > $(FLOW_WORK)/hold_buffers_placed.log 2>&1; then \
	  echo "hold buffer report passed a database without hold buffers"; exit 1; fi
	@grep -q '^HOLD BUFFERS FAIL: no hold buffer' $(FLOW_WORK)/hold_buffers_placed.log || \
	  { echo "hold buffer report did not fail for want of hold buffers"; exit 1; }
	@buffer=$$(grep -m1 -oE '^ *BUF[^ ]* hold[0-9]+ ' $(FINAL_RESULTS)/6_final.v | awk '{ print $$2 }'); \
	test -n "$$buffer" || { echo "no hold buffer in $(FINAL_RESULTS)/6_final.v"; exit 1; }; \
	{ echo 'source $(CURDIR)/constraints/urmia_dpd_flow.sdc'; \
	  echo "set_false_path -hold -through [get_pins $$buffer/A]"; } > $(FLOW_WORK)/hold_buffers_broken.sdc; \
	if $(HOLD_BUFFER_STA) RUN_LOG_NAME_STEM=hold_buffers_broken DPD_HOLD_DB=$(FINAL_RESULTS)/6_final.odb \
	    DPD_HOLD_SPEF=$(FINAL_RESULTS)/6_final.spef DPD_HOLD_SDC=$(FLOW_WORK)/hold_buffers_broken.sdc \
	    > $(FLOW_WORK)/hold_buffers_broken.log 2>&1; then \
	  echo "hold buffer report passed a buffer without a timed path"; exit 1; fi; \
	grep -q "^  $$buffer: no timed hold path" $(FLOW_WORK)/hold_buffers_broken.log || \
	  { echo "hold buffer report did not name $$buffer as unclassified"; exit 1; }
	@grep '^HOLD BUFFERS FAIL' $(FLOW_WORK)/hold_buffers_placed.log $(FLOW_WORK)/hold_buffers_broken.log
	@echo "hold buffer report failed on both broken inputs, as it must"

# The ECO's route step on a routed layout with no edit (about 30 GB, 8 threads)
# It tells a router stop that the layout causes from one that an ECO edit causes. The source
# is the base variant's results, or another run's (PLAIN_SOURCE=...).
PLAIN_SOURCE ?= $(FLOW_RESULTS)
PLAIN_PINS = g_tap\[0\].u_tap/iq_part\[3\]\[11\]$$_DFF_P_/SE g_tap\[0\].u_tap/u_ram_odd0.u_macro/wd_in[1]
PLAIN_ORFS = $(ORFS) NUM_CORES=8 FLOW_VARIANT=eco_plain

.PHONY: eco-route-plain
eco-route-plain:
	@test -f $(PLAIN_SOURCE)/6_final.odb || { echo "eco route plain: no $(PLAIN_SOURCE)/6_final.odb"; exit 1; }
	DPD_ECO_SOURCE=$(PLAIN_SOURCE) DPD_PLAIN_PINS='$(PLAIN_PINS)' $(PLAIN_ORFS) run \
	  RUN_LOG_NAME_STEM=eco_plain_prepare RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_plain.tcl
	$(PLAIN_ORFS) run RUN_LOG_NAME_STEM=eco_route RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl

# Timing, design rules, cells and nets above the fanout limit of the global-routed database,
# one corner a session
GRT_FANOUT_LIMIT = $(shell awk '$$1 == "set_max_fanout" { print $$2 }' constraints/urmia_dpd_tree.sdc)

.PHONY: grt-report
grt-report: $(FLOW_RESULTS)/5_1_grt.odb
	@test -n "$(GRT_FANOUT_LIMIT)" || { echo "grt report: no set_max_fanout in constraints/urmia_dpd_tree.sdc"; exit 1; }
	@for corner in slow fast; do \
	  $(ORFS) NUM_CORES=4 CORNERS=$$corner DPD_FANOUT_LIMIT=$(GRT_FANOUT_LIMIT) DPD_REPORT_DB=5_1_grt.odb \
	    DPD_REPORT_SDC=5_1_grt.sdc DPD_REPORT_STEM=grt_report_$$corner run RUN_LOG_NAME_STEM=grt_report_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_report.tcl || exit 1; \
	done

# Shapes and stored access points of the pins above against the global routing grid
.PHONY: eco-route-plain-probe
eco-route-plain-probe:
	DPD_PROBE_DB=$(FLOW_WORK)/results/asap7/urmia_dpd/eco_plain/6_0_eco_repair.odb DPD_PROBE_PINS='$(PLAIN_PINS)' \
	  $(PLAIN_ORFS) run RUN_LOG_NAME_STEM=eco_plain_probe RUN_SCRIPT=$(CURDIR)/flow/scripts/access_probe.tcl
