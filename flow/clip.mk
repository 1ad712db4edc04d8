# Functional ECO of release 1.2 on release 1.1's final database
#
# The change (STATUS bit 11, output_clipped) exists only as patches in eco/, applied here to
# copies of the RTL, model and benches. The patched RTL is synthesised with the release's
# settings, and the ECO copies the fan-in cones of the changed registers from that netlist
# into the timing ECO's final database (flow/scripts/clip_eco.tcl).

CLIP_VARIANT = clip
CLIP_SOURCES := build/clip/src
CLIP_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
CLIP_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/$(CLIP_VARIANT)
CLIP_LOGS := $(FLOW_WORK)/logs/asap7/urmia_dpd/$(CLIP_VARIANT)
CLIP_REPORTS := $(FLOW_WORK)/reports/asap7/urmia_dpd/$(CLIP_VARIANT)
CLIP_CONFIG := $(CURDIR)/flow/clip_config.mk

# The thread count is fixed, as in the ECO rounds.
CLIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CLIP_CONFIG) \
  WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=8 FLOW_VARIANT=$(CLIP_VARIANT)

# Patched copies
# The copies are made again in a folder beside, and replace the old ones only where they
# differ, so that a run that reads them meanwhile is not disturbed. What follows them reruns
# only when their content changes.
.PHONY: clip-sources
clip-sources:
	rm -rf $(CLIP_SOURCES).new && mkdir -p $(CLIP_SOURCES).new
	cp -r rtl model tb $(CLIP_SOURCES).new/
	@for patch in $(CLIP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(CLIP_SOURCES).new < $$patch || { echo "clip: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(CLIP_SOURCES).new $(CLIP_SOURCES) > /dev/null 2>&1; then rm -rf $(CLIP_SOURCES).new; \
	else rm -rf $(CLIP_SOURCES) && mv $(CLIP_SOURCES).new $(CLIP_SOURCES); fi
	@echo "clip: patched copies in $(CLIP_SOURCES)"

# Synthesis of the patched RTL
CLIP_SYNTH_INPUTS = $(SYNTH_INPUTS) flow/clip_config.mk eco/rtl.patch

$(FLOW_STAMPS)/clip_synth.sum: FORCE
	$(call write_stamp,$(CLIP_SYNTH_INPUTS),$(SYNTH_SETTINGS) DONT_USE_CELLS $(FLOW_DONT_USE))

$(CLIP_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/clip_synth.sum | clip-sources
	$(CLIP_ORFS) clean_synth
	$(CLIP_ORFS) synth

.PHONY: clip-synth
clip-synth: $(CLIP_RESULTS)/1_2_yosys.v

# The ECO on the timing ECO's final database
# Setup keeps the 20 ps that this release asks at SS. The release's paths have 23.6 ps or more
# (run full-6), so the repair changes only paths that the change touched. Hold keeps the
# timing ECO's margin, which the release's paths keep already. In run clip-2 setup repair
# kept 10 ps on estimated wires, and a new path ended with 3.4 ps once routed.
CLIP_SETUP_MARGIN = 20
CLIP_INPUTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_flow.sdc constraints/urmia_dpd_tree.sdc \
  flow/clip.mk flow/scripts/clip_eco.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_clock.tcl \
  flow/scripts/eco_route.tcl
CLIP_ENV = DPD_ECO_SOURCE=$(ECO_RESULTS) DPD_CLIP_SYNTH=$(CLIP_RESULTS)/1_synth.odb \
  DPD_ECO_SETUP_MARGIN=$(CLIP_SETUP_MARGIN) DPD_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DPD_ECO_SKEW_GOAL=$(ECO_SKEW_GOAL)

$(FLOW_STAMPS)/$(CLIP_VARIANT).sum: FORCE
	$(call write_stamp,$(CLIP_INPUTS),setup $(CLIP_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN))

# The change, placement at the mean of the connected pins, scan and clock, setup repair
$(CLIP_RESULTS)/6_0_eco_setup.odb: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt \
    $(CLIP_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/$(CLIP_VARIANT).sum
	$(CLIP_ENV) $(CLIP_ORFS) run RUN_LOG_NAME_STEM=clip_eco RUN_SCRIPT=$(CURDIR)/flow/scripts/clip_eco.tcl

# Hold one corner a session, then legalization and global route of what changed
$(CLIP_RESULTS)/6_0_eco_repair.odb: $(CLIP_RESULTS)/6_0_eco_setup.odb
	$(CLIP_ENV) DPD_ECO_STEP=timing DPD_ECO_PHASE=hold DPD_ECO_INPUT=6_0_eco_setup DPD_ECO_OUTPUT=6_0_eco_hold_fast \
	  $(CLIP_ORFS) CORNERS=fast run RUN_LOG_NAME_STEM=clip_hold_fast RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl
	$(CLIP_ENV) DPD_ECO_STEP=timing DPD_ECO_PHASE=hold DPD_ECO_INPUT=6_0_eco_hold_fast DPD_ECO_OUTPUT=6_0_eco_hold \
	  $(CLIP_ORFS) CORNERS=slow run RUN_LOG_NAME_STEM=clip_hold_slow RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl
	$(CLIP_ENV) DPD_ECO_STEP=timing DPD_ECO_PHASE=finish \
	  $(CLIP_ORFS) run RUN_LOG_NAME_STEM=clip_finish RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl

# Detailed route of the changed nets and fill, with the timing ECO's retry on DRT-1231
$(CLIP_RESULTS)/6_1_fill.odb: $(CLIP_RESULTS)/6_0_eco_repair.odb
	rm -f $(@D)/eco_route_check.txt $(@D)/eco_access_pins.txt
	@for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  if $(CLIP_ORFS) run RUN_LOG_NAME_STEM=eco_route RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl; then exit 0; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(CLIP_LOGS)/eco_route.log); \
	  if [ -z "$$pins" ]; then echo "clip route: attempt $$attempt failed"; exit 1; fi; \
	  echo "$$pins" >> $(@D)/eco_access_pins.txt; \
	  echo "clip route: attempt $$attempt stopped on pins without access point: $$pins"; \
	done; \
	echo "clip route: no attempt routed the design"; exit 1

$(CLIP_RESULTS)/eco_route_check.txt: $(CLIP_RESULTS)/6_1_fill.odb
	@report=$(CLIP_REPORTS)/eco_route_drc.rpt; \
	test -f $$report || { echo "clip route check: no $$report"; exit 1; }; \
	markers=$$(grep -c '^violation type' $$report); \
	if [ $$markers -ne 0 ]; then echo "clip route check: $$markers markers in $$report"; exit 1; fi; \
	echo "clip route check: no markers on $$(grep -c . $(@D)/eco_reroute_nets.txt) rerouted nets" | tee $@

# Final database, netlist, parasitics and GDS
$(CLIP_RESULTS)/6_final.odb: $(CLIP_RESULTS)/eco_route_check.txt
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(CLIP_ORFS) do-6_report

$(foreach file,6_final.spef 6_final.v scan_chains.txt,$(CLIP_RESULTS)/$(file)): $(CLIP_RESULTS)/6_final.odb
	@test -s $@ || { echo "clip: no $@"; exit 1; }

$(CLIP_RESULTS)/6_final.gds: $(CLIP_RESULTS)/6_final.odb
	$(CLIP_ORFS) do-gds

.PHONY: clip
clip: $(CLIP_RESULTS)/6_final.gds $(CLIP_RESULTS)/6_final.spef
