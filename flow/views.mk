# Hand-off views of the final layout

VIEWS := $(FLOW_WORK)/views
VIEW_WORK := $(FLOW_WORK)/view_work
VIEW_CHECKS := $(FLOW_WORK)/view_checks
VIEW_CORNERS = slow:SS fast:FF
VIEW_MODES = func scan
VIEW_RUN = $(ORFS) NUM_CORES=4 run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)
VIEW_SOURCE = DPD_VIEWS=$(VIEWS) DPD_VIEW_DB=$(FINAL_RESULTS)/6_final.odb DPD_VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef
VIEW_INPUTS = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $(FINAL_RESULTS)/6_final.v \
  $(FINAL_RESULTS)/6_final.gds constraints/urmia_dpd_func.sdc constraints/urmia_dpd_scan.sdc flow/scripts/write_views.tcl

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
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/urmia_dpd_SS.spef
	ln -f $(VIEWS)/urmia_dpd_SS.spef $(VIEWS)/urmia_dpd_FF.spef
	cd $(VIEWS) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $(VIEWS)/manifest.txt

.PHONY: views
views: $(VIEWS)/manifest.txt
