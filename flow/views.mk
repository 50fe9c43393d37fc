# Hand-off views of msdd_slice, included by the Makefile

.PHONY: views

VIEW_DIR = $(BUILD_DIR)/views
VIEW_SDC := $(notdir $(wildcard constraints/*.sdc))

views: $(addprefix $(VIEW_DIR)/msdd_slice,.lef .v _SS.lib _FF.lib .spef .gds) $(addprefix $(VIEW_DIR)/,$(VIEW_SDC))

# Abstract LEF and netlist
$(VIEW_DIR)/msdd_slice.lef $(VIEW_DIR)/msdd_slice.v &: flow/views.tcl $(FLOW_COMMON) $(BUILD_DIR)/9_final.odb
	$(call run_stage,$(OPENROAD_RUN) flow/views.tcl,views_abstract)

# Timing models, one corner per run
$(VIEW_DIR)/msdd_slice_%.lib: flow/views.tcl $(FLOW_COMMON) $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef \
  $(wildcard constraints/*.sdc) $(LIBS)
	$(call run_stage,VIEW_CORNER=$* $(OPENROAD_RUN) flow/views.tcl,views_$*)

# finish writes the SPEF with the final database
$(BUILD_DIR)/9_final.spef: $(BUILD_DIR)/9_final.odb
	test -f $@

$(VIEW_DIR)/msdd_slice.spef: $(BUILD_DIR)/9_final.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/msdd_slice.gds: $(BUILD_DIR)/9_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@
