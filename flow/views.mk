# Hand-off views of the final layout and their check against sign-off

VIEWS := $(FLOW_WORK)/views
VIEW_WORK := $(FLOW_WORK)/view_work
VIEW_CHECKS := $(FLOW_WORK)/view_checks
VIEW_CORNERS = slow:SS fast:FF
VIEW_MODES = func scan
VIEW_RUN = $(ORFS) NUM_CORES=4 run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)
VIEW_SOURCE = DPD_VIEWS=$(VIEWS) DPD_VIEW_DB=$(FINAL_RESULTS)/6_final.odb DPD_VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef
VIEW_INPUTS = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $(FINAL_RESULTS)/6_final.v \
  $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/scan_chains.txt constraints/urmia_dpd_func.sdc constraints/urmia_dpd_scan.sdc flow/scripts/write_views.tcl

# The manifest is written last, so a run that stopped halfway leaves none. The kit's
# extraction rules have one corner, so the SS and FF parasitics are one file under two names.
$(VIEWS)/manifest.txt: $(VIEW_INPUTS)
	rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK)
	@for pair in $(VIEW_CORNERS); do corner=$${pair%:*}; label=$${pair#*:}; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_SOURCE) DPD_VIEW_STEP=sdc DPD_VIEW_CORNER=$$corner DPD_VIEW_MODE=$$mode \
	      DPD_VIEW_SDC=$(CURDIR)/constraints/urmia_dpd_$$mode.sdc \
	      $(call VIEW_RUN,write_views_$${mode}_$$corner,$(CURDIR)/flow/scripts/write_views.tcl) \
	      > $(VIEW_WORK)/sdc_$${mode}_$$label.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$${mode}_$$label.log; exit 1; }; \
	    grep '^views:' $(VIEW_WORK)/sdc_$${mode}_$$label.log; \
	  done; \
	  grep -v '^set_driving_cell' $(VIEWS)/urmia_dpd_func_$$label.sdc > $(VIEW_WORK)/model_$$label.sdc; \
	  $(VIEW_SOURCE) DPD_VIEW_STEP=model DPD_VIEW_CORNER=$$corner DPD_VIEW_SDC=$(VIEW_WORK)/model_$$label.sdc \
	    $(call VIEW_RUN,write_views_model_$$corner,$(CURDIR)/flow/scripts/write_views.tcl) \
	    > $(VIEW_WORK)/model_$$label.log 2>&1 || { tail -20 $(VIEW_WORK)/model_$$label.log; exit 1; }; \
	  grep '^views:' $(VIEW_WORK)/model_$$label.log; \
	  test -s $(VIEWS)/urmia_dpd_$$label.lib || { echo "views: no Liberty model at $$label"; exit 1; }; \
	done
	test -s $(VIEWS)/urmia_dpd.lef || { echo "views: no abstract LEF"; exit 1; }
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/urmia_dpd.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/urmia_dpd.v
	cp $(FINAL_RESULTS)/scan_chains.txt $(VIEWS)/urmia_dpd_scan_chains.txt
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/urmia_dpd_SS.spef
	ln -f $(VIEWS)/urmia_dpd_SS.spef $(VIEWS)/urmia_dpd_FF.spef
	cd $(VIEWS) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $(VIEWS)/manifest.txt

.PHONY: views
views: $(VIEWS)/manifest.txt

# Check of the views against each other and against sign-off's reports
# Each timing session writes its slacks for scripts/check_views.py, which fails the part
# whose session left no file. The Liberty ports are a few of each interface. A model may be
# off sign-off's slack by VIEW_MODEL_TOLERANCE (ps, below and above): the Urmia-DPD
# integration notes derive it in section Timing models.
SIGNOFF_REPORTS = build/signoff/urmia_dpd
PYTHON_EXE ?= python3
# Die frozen at RTL freeze (um)
VIEW_DIE = 204.498 204.660
VIEW_M7 = $(shell sed -n 's/^export DPD_M7_BANDS = //p' flow/floorplan.mk) \
  $(shell sed -n 's/^export DPD_M7_RESERVED = //p' flow/floorplan.mk)
VIEW_TIMING_PORTS = tx_i[0] tx_q[15] fb_i[3] fb_q[7] scan_in[2] ahb_hwdata[0] dac_i[0] dac_valid tx_ready \
  env_data[3] env_valid ahb_hrdata[5] ahb_hreadyout ahb_hresp
VIEW_SDC_TOLERANCE = 0.1
VIEW_MODEL_TOLERANCE = -25 25
VIEW_CHECK = $(PYTHON_EXE) scripts/check_views.py --signoff $(SIGNOFF_REPORTS) --config $(SIGNOFF_CONFIG) \
  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --die $(VIEW_DIE) --bands $(word 1,$(VIEW_M7)) \
  --reserved $(word 2,$(VIEW_M7)) --ports "$(VIEW_TIMING_PORTS)" --sdc-tolerance $(VIEW_SDC_TOLERANCE) \
  --model-tolerance $(VIEW_MODEL_TOLERANCE)

# Port timing of the views, one session per mode and corner and one per model: $(1) the
# views of the netlist, SPEF and LEF, $(2) the views of the SDC and Liberty, $(3) slacks,
# $(4) corners, $(5) modes
define view_timing
	rm -rf $(3) && mkdir -p $(3)
	@for pair in $(4); do corner=$${pair%:*}; label=$${pair#*:}; \
	  for mode in $(5); do \
	    DPD_VIEW_STEP=sdc DPD_VIEW_CORNER=$$corner DPD_VIEW_NETLIST=$(1)/urmia_dpd.v \
	      DPD_VIEW_SPEF=$(1)/urmia_dpd_$$label.spef DPD_VIEW_SDC=$(2)/urmia_dpd_$${mode}_$$label.sdc \
	      DPD_VIEW_SLACKS=$(3)/sdc_$${mode}_$$label.tsv \
	      $(call VIEW_RUN,check_views_$${mode}_$$corner,$(CURDIR)/scripts/check_views.tcl) \
	      > $(3)/sdc_$${mode}_$$label.log 2>&1 || rm -f $(3)/sdc_$${mode}_$$label.tsv; \
	    grep '^check views:' $(3)/sdc_$${mode}_$$label.log || tail -5 $(3)/sdc_$${mode}_$$label.log; \
	  done; \
	  DPD_VIEW_STEP=model DPD_VIEW_CORNER=$$corner DPD_VIEW_NETLIST=$(1)/urmia_dpd.v \
	    DPD_VIEW_LEF=$(1)/urmia_dpd.lef DPD_VIEW_LIBERTY=$(2)/urmia_dpd_$$label.lib \
	    DPD_VIEW_SDC=$(1)/urmia_dpd_func_$$label.sdc DPD_VIEW_SLACKS=$(3)/model_$$label.tsv \
	    $(call VIEW_RUN,check_views_model_$$corner,$(CURDIR)/scripts/check_views.tcl) \
	    > $(3)/model_$$label.log 2>&1 || rm -f $(3)/model_$$label.tsv; \
	  grep '^check views:' $(3)/model_$$label.log || tail -5 $(3)/model_$$label.log; \
	done
endef

.PHONY: check-views check-views-broken
check-views: $(VIEWS)/manifest.txt
	$(call view_timing,$(VIEWS),$(VIEWS),$(VIEW_CHECKS),$(VIEW_CORNERS),$(VIEW_MODES))
	$(VIEW_CHECK) --views $(VIEWS) --slacks $(VIEW_CHECKS)

# The check must fail on a copy of the views with one fault in each part, at SS in
# functional mode. The broken SDC and model are timed with the intact netlist and LEF.
VIEW_BROKEN := $(FLOW_WORK)/views_broken
VIEW_BROKEN_CHECKS := $(FLOW_WORK)/view_checks_broken
VIEW_FAULTS = 'FAIL outline' 'LEF size' 'FAIL pins' 'LEF pin tx_i\[0\] on the east edge' \
  'LEF pin dac_valid is no port of the netlist' 'GDS label fb_i\[3\]' 'FAIL supply' 'no GROUND pin VSS' \
  'FAIL m7_reservation' 'of the M7 width open' 'GDS M7 shape' 'FAIL netlist' 'FAIL scan_chains' \
  'is no instance of the netlist' 'FAIL parasitics SS' 'has no \*D_NET' 'FAIL sdc func SS' 'needs this machine' \
  'dac_i\[0\] max' 'FAIL liberty SS' 'tx_i\[0\] *setup'

check-views-broken: $(VIEWS)/manifest.txt
	$(PYTHON_EXE) scripts/break_views.py $(VIEWS) $(VIEW_BROKEN)
	$(call view_timing,$(VIEWS),$(VIEW_BROKEN),$(VIEW_BROKEN_CHECKS),slow:SS,func)
	@if $(VIEW_CHECK) --views $(VIEW_BROKEN) --slacks $(VIEW_BROKEN_CHECKS) --corners SS --modes func \
	    > $(VIEW_BROKEN_CHECKS)/check_views.log 2>&1; then \
	  echo "check_views passed broken views"; exit 1; fi
	@for fault in $(VIEW_FAULTS); do \
	  grep -q "$$fault" $(VIEW_BROKEN_CHECKS)/check_views.log || \
	    { echo "check_views missed the fault '$$fault'"; exit 1; }; done
	@grep '^FAIL' $(VIEW_BROKEN_CHECKS)/check_views.log
	@echo "check_views failed on every fault of the broken views, as it must"
