# Implementation flow: synthesis, floorplan and placement on OpenROAD-flow-scripts
#
# Each stage reruns when the checksum of its own inputs changes, or when the stage
# before it has produced a new database.

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/urmia_dpd/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/urmia_dpd/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS after the design's configuration, so the list is given
# here on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'

export TMPDIR := /tmp

# Stage inputs
# Synthesis takes only the clock period from the SDC, so the SDC as a whole is an input
# of the floorplan, which reads it again.
SYNTH_INPUTS = $(wildcard rtl/*.sv) flow/config.mk flow/synth.mk $(wildcard flow/synth/*) \
  flow/scripts/synth_extras.tcl
SYNTH_SETTINGS = $(shell grep -m1 -e -period constraints/urmia_dpd_func.sdc)
FLOORPLAN_INPUTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_flow.sdc flow/floorplan.mk flow/scripts/floorplan_outline.tcl \
  flow/scripts/band_geometry.tcl flow/scripts/pins.tcl flow/scripts/scan_flops.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/macro_place.tcl flow/scripts/m7_reserve.tcl \
  flow/scripts/pdn.tcl flow/scripts/pdn_m7_pads.tcl
PLACE_INPUTS = flow/place.mk flow/scripts/place_repair.tcl

# A stamp is rewritten only when the checksums differ, so its date moves with content.
define write_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

$(FLOW_STAMPS)/synth.sum: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) DONT_USE_CELLS $(FLOW_DONT_USE))

$(FLOW_STAMPS)/floorplan.sum: FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sum: FORCE
	$(call write_stamp,$(PLACE_INPUTS))

.PHONY: FORCE
FORCE:

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	cp constraints/urmia_dpd_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Checks
FLOW_CHECK = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)

.PHONY: ci-place ci-place-broken check-floorplan check-floorplan-broken
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb $(call FLOW_CHECK,ci_place,$(CURDIR)/flow/scripts/ci_place_checks.tcl)
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb DPD_CHECK_STAGE=global \
	  $(call FLOW_CHECK,check_floorplan,$(CURDIR)/scripts/check_floorplan.tcl)

# The checks must fail on a copy of the database with an illegal macro and an unconnected
# supply pin, read with a copy of the SDC that names a missing register and leaves the DAC
# outputs without a delay.
ci-place-broken: $(FLOW_RESULTS)/3_3_place_gp.odb
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb DPD_BROKEN_DB=$(FLOW_WORK)/broken_gp.odb \
	  $(call FLOW_CHECK,break_ci_place,$(CURDIR)/flow/scripts/break_ci_place.tcl)
	grep -v 'dac_outputs$$' constraints/urmia_dpd_func.sdc > $(FLOW_WORK)/broken.sdc
	echo 'set_false_path -to [get_cells no_such_register]' >> $(FLOW_WORK)/broken.sdc
	@if DPD_CHECK_DB=$(FLOW_WORK)/broken_gp.odb DPD_CHECK_SDC=$(FLOW_WORK)/broken.sdc \
	    $(call FLOW_CHECK,ci_place_broken,$(CURDIR)/flow/scripts/ci_place_checks.tcl) \
	    > $(FLOW_WORK)/ci_place_broken.log 2>&1; then \
	  echo "ci_place_checks passed a broken database"; exit 1; fi
	@for check in sdc constrained macros supply; do \
	  grep -q "^FAIL $$check" $(FLOW_WORK)/ci_place_broken.log || \
	    { echo "ci_place_checks missed the broken $$check"; exit 1; }; done
	@echo "ci_place_checks failed on every fault of the broken copy, as it must"

# SLVT cells at most this share (%) of the standard cells
export DPD_SLVT_MAX = 35

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(call FLOW_CHECK,check_floorplan,$(CURDIR)/scripts/check_floorplan.tcl)

# The check must fail on a copy of the placed database with one fault of each kind.
check-floorplan-broken: $(FLOW_RESULTS)/3_place.odb
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_place.odb DPD_BROKEN_DB=$(FLOW_WORK)/broken.odb \
	  $(call FLOW_CHECK,break_floorplan,$(CURDIR)/scripts/break_floorplan.tcl)
	@if DPD_CHECK_DB=$(FLOW_WORK)/broken.odb $(call FLOW_CHECK,check_floorplan_broken,$(CURDIR)/scripts/check_floorplan.tcl) \
	    > $(FLOW_WORK)/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a broken database"; exit 1; fi
	@for check in utilization slvt_share halo pin_side macro_orientation scan_flops scan_exclusion routing_layers m7_reservation; do \
	  grep -q "^FAIL $$check" $(FLOW_WORK)/check_floorplan_broken.log || \
	    { echo "check_floorplan missed the broken $$check"; exit 1; }; done
	@echo "check_floorplan failed on every fault of the broken copy, as it must"

# Placed timing, utilization and Vt mix, and the layout picture
.PHONY: place-report
place-report: $(FLOW_RESULTS)/3_place.odb
	DPD_CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(call FLOW_CHECK,place_report,$(CURDIR)/flow/scripts/report_place.tcl)
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen DPD_IMAGE_DB=$(FLOW_RESULTS)/3_place.odb \
	  DPD_IMAGE=$(FLOW_WORK)/urmia_dpd_place.png openroad -gui -no_init -no_splash \
	  $(CURDIR)/flow/scripts/layout_image.tcl
include flow/backend.mk
