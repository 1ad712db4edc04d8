# Hand-off views of a final layout and their check against sign-off
#
# Each final database has its own views, checks and targets, made by views_of_final_database
# at the end of this file.

VIEW_CORNERS = slow:SS fast:FF
VIEW_MODES = func scan
VIEW_RUN = $(ORFS) NUM_CORES=4 run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)
VIEW_FILES = 6_final.odb 6_final.spef 6_final.v 6_final.gds scan_chains.txt
VIEW_SCRIPTS = constraints/urmia_dpd_func.sdc constraints/urmia_dpd_scan.sdc flow/scripts/write_views.tcl

# Views of one final database: $(1) its results folder, $(2) the views, $(3) a work folder,
# $(4) the stem of the session logs
# The manifest is written last, so a run that stopped halfway leaves none. The kit's
# extraction rules have one corner, so the SS and FF parasitics are one file under two names.
# The models are written from the functional hand-off SDC without its port drivers, which
# the model writer would count into every arc, and the drivers are given apart, for the
# transitions at the pins.
define write_views
	rm -rf $(2) $(3) && mkdir -p $(2) $(3)
	@for pair in $(VIEW_CORNERS); do corner=$${pair%:*}; label=$${pair#*:}; \
	  for mode in $(VIEW_MODES); do \
	    DPD_VIEWS=$(2) DPD_VIEW_WORK=$(3) DPD_VIEW_DB=$(1)/6_final.odb DPD_VIEW_SPEF=$(1)/6_final.spef \
	      DPD_VIEW_STEP=sdc DPD_VIEW_CORNER=$$corner DPD_VIEW_MODE=$$mode \
	      DPD_VIEW_SDC=$(CURDIR)/constraints/urmia_dpd_$$mode.sdc \
	      $(call VIEW_RUN,$(4)_$${mode}_$$corner,$(CURDIR)/flow/scripts/write_views.tcl) \
	      > $(3)/sdc_$${mode}_$$label.log 2>&1 || { tail -20 $(3)/sdc_$${mode}_$$label.log; exit 1; }; \
	    grep '^views:' $(3)/sdc_$${mode}_$$label.log; \
	  done; \
	  grep -v '^set_driving_cell' $(2)/urmia_dpd_func_$$label.sdc > $(3)/model_$$label.sdc; \
	  grep '^set_driving_cell' $(2)/urmia_dpd_func_$$label.sdc > $(3)/model_drivers_$$label.sdc; \
	  DPD_VIEWS=$(2) DPD_VIEW_WORK=$(3) DPD_VIEW_DB=$(1)/6_final.odb DPD_VIEW_SPEF=$(1)/6_final.spef \
	    DPD_VIEW_STEP=model DPD_VIEW_CORNER=$$corner DPD_VIEW_SDC=$(3)/model_$$label.sdc \
	    DPD_VIEW_DRIVERS=$(3)/model_drivers_$$label.sdc \
	    $(call VIEW_RUN,$(4)_model_$$corner,$(CURDIR)/flow/scripts/write_views.tcl) \
	    > $(3)/model_$$label.log 2>&1 || { tail -20 $(3)/model_$$label.log; exit 1; }; \
	  grep '^views:' $(3)/model_$$label.log; \
	  for library in urmia_dpd_$$label urmia_dpd_$${label}_min; do \
	    test -s $(2)/$$library.lib || { echo "views: no Liberty model $$library"; exit 1; }; \
	  done; \
	done
	test -s $(2)/urmia_dpd.lef || { echo "views: no abstract LEF"; exit 1; }
	cp $(1)/6_final.gds $(2)/urmia_dpd.gds
	cp $(1)/6_final.v $(2)/urmia_dpd.v
	cp $(1)/scan_chains.txt $(2)/urmia_dpd_scan_chains.txt
	cp $(1)/6_final.spef $(2)/urmia_dpd_SS.spef
	ln -f $(2)/urmia_dpd_SS.spef $(2)/urmia_dpd_FF.spef
	cd $(2) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $(2)/manifest.txt
endef

# Check of the views against each other and against sign-off's reports
# Each timing session writes its slacks for scripts/check_views.py, which fails the part
# whose session left no file. The Liberty ports are a few of each interface, and the check
# adds the tightest input and output of each interface in VIEW_INTERFACES, setup and hold, at
# each corner, as sign-off's reports find them. A model may be off sign-off's slack by
# VIEW_MODEL_TOLERANCE (ps, below and above); on a port timed against the clock that the
# block forwards (env_clk), off sign-off's slack less the clock reconvergence credit that the
# functional session on the netlist and SPEF measures for it. The Urmia-DPD integration notes
# derive both in section Timing models.
PYTHON_EXE ?= python3
# Die frozen at RTL freeze (um)
VIEW_DIE = 204.498 204.660
VIEW_M7 = $(shell sed -n 's/^export DPD_M7_BANDS = //p' flow/floorplan.mk) \
  $(shell sed -n 's/^export DPD_M7_RESERVED = //p' flow/floorplan.mk)
VIEW_TIMING_PORTS = tx_i[0] tx_q[15] fb_i[3] fb_q[7] scan_in[2] ahb_hwdata[0] dac_i[0] dac_valid tx_ready \
  env_data[3] env_valid ahb_hrdata[5] ahb_hreadyout ahb_hresp
VIEW_INTERFACES = tx fb dac env ahb scan
VIEW_SDC_TOLERANCE = 0.1
VIEW_MODEL_TOLERANCE = -2 2
VIEW_CHECK = $(PYTHON_EXE) scripts/check_views.py --config $(SIGNOFF_CONFIG) \
  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --die $(VIEW_DIE) --bands $(word 1,$(VIEW_M7)) \
  --reserved $(word 2,$(VIEW_M7)) --ports "$(VIEW_TIMING_PORTS)" --interfaces "$(VIEW_INTERFACES)" \
  --sdc-tolerance $(VIEW_SDC_TOLERANCE) --model-tolerance $(VIEW_MODEL_TOLERANCE)

# Port timing of the views, one session per mode and corner and one per corner for the
# models: $(1) the views of the netlist, SPEF and LEF, $(2) the views of the SDC and Liberty,
# $(3) slacks, $(4) corners, $(5) modes, $(6) the stem of the session logs
define view_timing
	rm -rf $(3) && mkdir -p $(3)
	@for pair in $(4); do corner=$${pair%:*}; label=$${pair#*:}; \
	  for mode in $(5); do \
	    DPD_VIEW_STEP=sdc DPD_VIEW_CORNER=$$corner DPD_VIEW_NETLIST=$(1)/urmia_dpd.v \
	      DPD_VIEW_SPEF=$(1)/urmia_dpd_$$label.spef DPD_VIEW_SDC=$(2)/urmia_dpd_$${mode}_$$label.sdc \
	      DPD_VIEW_SLACKS=$(3)/sdc_$${mode}_$$label.tsv \
	      $(call VIEW_RUN,$(6)_$${mode}_$$corner,$(CURDIR)/scripts/check_views.tcl) \
	      > $(3)/sdc_$${mode}_$$label.log 2>&1 || rm -f $(3)/sdc_$${mode}_$$label.tsv; \
	    grep '^check views:' $(3)/sdc_$${mode}_$$label.log || tail -5 $(3)/sdc_$${mode}_$$label.log; \
	  done; \
	  DPD_VIEW_STEP=model DPD_VIEW_CORNER=$$corner DPD_VIEW_NETLIST=$(1)/urmia_dpd.v \
	    DPD_VIEW_LEF=$(1)/urmia_dpd.lef DPD_VIEW_LIBERTY=$(2)/urmia_dpd_$$label.lib \
	    DPD_VIEW_LIBERTY_MIN=$(2)/urmia_dpd_$${label}_min.lib \
	    DPD_VIEW_SDC=$(1)/urmia_dpd_func_$$label.sdc DPD_VIEW_SLACKS=$(3)/model_$$label.tsv \
	    $(call VIEW_RUN,$(6)_model_$$corner,$(CURDIR)/scripts/check_views.tcl) \
	    > $(3)/model_$$label.log 2>&1 || rm -f $(3)/model_$$label.tsv; \
	  grep '^check views:' $(3)/model_$$label.log || tail -5 $(3)/model_$$label.log; \
	done
endef

# The check must fail on a copy of the views with one fault in each part, at SS in
# functional mode. The broken SDC and models are timed with the intact netlist and LEF.
VIEW_FAULTS = 'FAIL outline' 'LEF size' 'FAIL pins' 'LEF pin tx_i\[0\] on the east edge' \
  'LEF pin dac_valid is no port of the netlist' 'GDS label fb_i\[3\]' 'FAIL supply' 'no GROUND pin VSS' \
  'FAIL m7_reservation' 'of the M7 width open' 'GDS M7 shape' 'FAIL netlist' 'FAIL scan_chains' \
  'is no instance of the netlist' 'FAIL parasitics SS' 'has no \*D_NET' 'FAIL sdc func SS' 'needs this machine' \
  'dac_i\[0\] max' 'FAIL liberty SS' 'tx_i\[0\] *setup' 'ahb_hresp *hold' 'env_data\[3\] *hold'

# Views, check and broken check of one final database: $(1) the target of its views, beside
# which check-$(1) and check-$(1)-broken are made, $(2) the results folder of the database,
# $(3) sign-off's reports of it. The views go to build/flow/$(1), with dashes as underscores.
define views_of_final_database
$(1)_DIR := $(FLOW_WORK)/$(subst -,_,$(1))

$$($(1)_DIR)/manifest.txt: $(addprefix $(2)/,$(VIEW_FILES)) $$(VIEW_SCRIPTS)
	$$(call write_views,$(2),$$($(1)_DIR),$$($(1)_DIR)_work,$(subst -,_,$(1)))

.PHONY: $(1) check-$(1) check-$(1)-broken
$(1): $$($(1)_DIR)/manifest.txt

check-$(1): $$($(1)_DIR)/manifest.txt
	$$(call view_timing,$$($(1)_DIR),$$($(1)_DIR),$$($(1)_DIR)_checks,$$(VIEW_CORNERS),$$(VIEW_MODES),check_$(subst -,_,$(1)))
	$$(VIEW_CHECK) --signoff $(3) --views $$($(1)_DIR) --slacks $$($(1)_DIR)_checks

check-$(1)-broken: $$($(1)_DIR)/manifest.txt
	$$(PYTHON_EXE) scripts/break_views.py $$($(1)_DIR) $$($(1)_DIR)_broken
	$$(call view_timing,$$($(1)_DIR),$$($(1)_DIR)_broken,$$($(1)_DIR)_broken_checks,slow:SS,func,check_$(subst -,_,$(1))_broken)
	@if $$(VIEW_CHECK) --signoff $(3) --views $$($(1)_DIR)_broken --slacks $$($(1)_DIR)_broken_checks \
	    --corners SS --modes func > $$($(1)_DIR)_broken_checks/check_views.log 2>&1; then \
	  echo "check_views passed broken views"; exit 1; fi
	@for fault in $$(VIEW_FAULTS); do \
	  grep -q "$$$$fault" $$($(1)_DIR)_broken_checks/check_views.log || \
	    { echo "check_views missed the fault '$$$$fault'"; exit 1; }; done
	@grep '^FAIL' $$($(1)_DIR)_broken_checks/check_views.log
	@echo "check_views failed on every fault of the broken views, as it must"
endef

$(eval $(call views_of_final_database,views,$(FINAL_RESULTS),build/signoff/urmia_dpd))
