
# clock tree, routing, ECO and final database
ROUTE_LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# The tree builder trades skew for slack unless it is bounded.
CTS_TOOL_ARGS = -max_skew 40

# Hold repair pads only the ends under its margin. By default it also pads ends that meet the margin
# narrowly, which in release 2.0 gave some 1,500 buffers to ends that kept 5 ps or more without them.
HOLD_REPAIR_TOOL_ARGS = -hold_missed_only

# A detailed route that has not closed after this many seconds stops with its violations left.
DETAIL_ROUTE_TOOL_ARGS = -droute_time_limit 5400

# parasitics, by the extractor that sign-off runs
EXTRACT = openroad -exit -no_splash -threads $(THREADS)

# GDS merge
MERGE_GDS = $(or $(PYTHON_EXE),python3) flow/gds_merge.py

CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
ROUTE_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
ROUTE_LOGS = $(BUILD)/logs

export FAST_LIB_FILES CTS_TOOL_ARGS DETAIL_ROUTE_TOOL_ARGS HOLD_REPAIR_TOOL_ARGS
export CLOCK_ROOT_CELL CLOCK_ROOT_DEPTH CLOCK_TRUNK_CELL CLOCK_GATE_CELL CLOCK_REGIONAL_GATES CLOCK_TRUNK_GATES CLOCK_TRUNK_STEP
export STREAM_RESET_PORT STREAM_RESET_SYNC STREAM_RESET_CELL STREAM_RESET_STEP STREAM_RESET_SIZES
export CLOCK_TRUNK_NDR_LAYERS CLOCK_TRUNK_LAYERS CLOCK_WIRE_LAYER CLOCK_TREE_CELLS CLOCK_LOCAL_DIRECT CLOCK_LOCAL_SPAN CLOCK_MAX_SLEW
export CLOCK_PAD_CELL CLOCK_PAD_DELAY CLOCK_PAD_TRIM_CELLS CLOCK_PAD_TOLERANCE CLOCK_GATE_LATEST CLOCK_GATE_SPREAD SETUP_MARGIN HOLD_MARGIN ROUTE_LAYER_ADJUSTMENT
export ROUTE_OVERFLOW_LIMIT FILL_CELLS ROUTE_SEED ECO_SETUP_MARGIN ECO_HOLD_MARGIN SHIFT_SDC_FILE SCAN_LINK_SKEW

.PHONY: cts route eco final views gds

# a stage after placement: database in, script, database out, with both corners loaded
# $(1) stage, $(2) database out, $(3) script, $(4) inputs, the database first, $(5) settings
define route_stage
$(basename $(2)).sha: FORCE $(4)
	$$(call stamp,$(3) $(4) flow/corners.tcl flow/clock_tree.tcl $(ROUTE_CONSTRAINTS),$(5) $(THREADS))

$(2): $(basename $(2)).sha
	@mkdir -p $$(@D)/reports $(ROUTE_LOGS)
	IN_DB=$(firstword $(4)) OUT_DB=$$@ STAGE_DIR=$$(@D) $$(ROUTE_LAYOUT) $(3) 2>&1 | tee $(ROUTE_LOGS)/$(1).log
endef

# clock tree
cts: $(CTS_DIR)/4_3_repair.odb

$(eval $(call route_stage,4_1_trunk,$(CTS_DIR)/4_1_trunk.odb,flow/cts_trunk.tcl,$(BUILD)/place/3_5_detail_place.odb,\
  $(CLOCK_ROOT_CELL) $(CLOCK_ROOT_DEPTH) $(CLOCK_TRUNK_CELL) $(CLOCK_GATE_CELL) $(CLOCK_REGIONAL_GATES) $(CLOCK_TRUNK_GATES) $(CLOCK_TRUNK_STEP)\
  $(CLOCK_TRUNK_NDR_LAYERS) $(CLOCK_TRUNK_LAYERS) $(CLOCK_WIRE_LAYER) $(STREAM_RESET_PORT) $(STREAM_RESET_SYNC)\
  $(STREAM_RESET_CELL) $(STREAM_RESET_STEP) $(STREAM_RESET_SIZES)))
$(eval $(call route_stage,4_2_cts,$(CTS_DIR)/4_2_cts.odb,flow/cts.tcl,$(CTS_DIR)/4_1_trunk.odb,\
  $(CLOCK_TREE_CELLS) $(CLOCK_LOCAL_DIRECT) $(CLOCK_LOCAL_SPAN) $(CLOCK_MAX_SLEW) $(CLOCK_PAD_CELL) $(CLOCK_PAD_DELAY) $(CLOCK_PAD_TRIM_CELLS) $(CLOCK_PAD_TOLERANCE) \
  $(CLOCK_REGIONAL_GATES) $(CTS_TOOL_ARGS)))
$(eval $(call route_stage,4_2b_scan_restitch,$(CTS_DIR)/4_2b_scan_restitch.odb,flow/scan_restitch.tcl,$(CTS_DIR)/4_2_cts.odb flow/netlist.tcl,\
  $(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(SCAN_EXCLUDE) $(SCAN_LINK_SKEW)))
$(eval $(call route_stage,4_3_repair,$(CTS_DIR)/4_3_repair.odb,flow/repair_post_cts.tcl,$(CTS_DIR)/4_2b_scan_restitch.odb,\
  $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_REPAIR_TOOL_ARGS)))

# routing
route: $(ROUTE_DIR)/5_2_detail_route.odb

$(eval $(call route_stage,5_1_global_route,$(ROUTE_DIR)/5_1_global_route.odb,flow/global_route.tcl,$(CTS_DIR)/4_3_repair.odb,\
  $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_OVERFLOW_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_REPAIR_TOOL_ARGS)))
$(eval $(call route_stage,5_2_detail_route,$(ROUTE_DIR)/5_2_detail_route.odb,flow/detail_route.tcl,$(ROUTE_DIR)/5_1_global_route.odb,\
  $(FILL_CELLS) $(ROUTE_SEED) $(DETAIL_ROUTE_TOOL_ARGS)))

# the routed stages write a DEF beside their database, and its parasitics follow
$(ROUTE_DIR)/%.def: $(ROUTE_DIR)/%.odb ;

$(ROUTE_DIR)/%.spef.sha: FORCE $(ROUTE_DIR)/%.def
	$(call stamp,$(ROUTE_DIR)/$*.def flow/extract.tcl,)

$(ROUTE_DIR)/%.spef: $(ROUTE_DIR)/%.spef.sha
	IN_DEF=$(ROUTE_DIR)/$*.def OUT_SPEF=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(ROUTE_LOGS)/$*_extract.log

# ECO on the routed database
eco: $(ROUTE_DIR)/5_3_eco.odb

$(eval $(call route_stage,5_3_eco,$(ROUTE_DIR)/5_3_eco.odb,flow/eco.tcl,$(ROUTE_DIR)/5_2_detail_route.odb $(ROUTE_DIR)/5_2_detail_route.spef,\
  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_REPAIR_TOOL_ARGS) $(CLOCK_PAD_CELL) $(CLOCK_PAD_DELAY) $(CLOCK_PAD_TRIM_CELLS) $(CLOCK_PAD_TOLERANCE) $(CLOCK_GATE_LATEST) $(CLOCK_GATE_SPREAD) $(FILL_CELLS) $(ROUTE_SEED)))

# final database and DEF, with the ECO's extraction for the reports and the hand-off
final: $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef

$(eval $(call route_stage,6_final,$(FINAL_DB),flow/final.tcl,$(ROUTE_DIR)/5_3_eco.odb $(ROUTE_DIR)/5_3_eco.spef,))

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DB) ;

$(FINAL_DIR)/$(DESIGN).spef: $(ROUTE_DIR)/5_3_eco.spef $(FINAL_DB)
	cp $< $@

# GDS from the final DEF and the kit's cells
gds: $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def flow/gds_merge.py
	$(MERGE_GDS) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty $(MACROS) --out $@ 2>&1 | tee $(ROUTE_LOGS)/6_gds.log

# hand-off views: Liberty in one session for each corner, the abstract and netlist with the first
VIEW_FIRST = $(firstword $(VIEW_CORNERS))
VIEW_MODES = func scan_shift

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_clocks_$(corner).txt)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef flow/views.tcl $(ROUTE_CONSTRAINTS)
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DB=$(FINAL_DB) IN_SPEF=$(FINAL_DIR)/$(DESIGN).spef VIEW_CORNER=$* VIEW_FIRST=$(VIEW_FIRST) \
	  VIEW_LIB_FILES="$(call lib_files,$*)" VIEWS_DIR=$(@D) MODEL_SDC_DIR=$(FINAL_DIR)/model_constraints_$* \
	  $(ROUTE_LAYOUT) flow/views.tcl 2>&1 | tee $(ROUTE_LOGS)/7_views_$*.log

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/$(DESIGN)_$(VIEW_FIRST).lib ;

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# stand-alone constraints of each mode, written by the timer on the final layout

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef flow/write_sdc.tcl $(ROUTE_CONSTRAINTS)
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DB=$(FINAL_DB) IN_SPEF=$(FINAL_DIR)/$(DESIGN).spef MODE_SDC=constraints/$*.sdc OUT_SDC=$@ \
	  $(ROUTE_LAYOUT) flow/write_sdc.tcl 2>&1 | tee $(ROUTE_LOGS)/7_sdc_$*.log

# insertion delay and skew of every clock and of clk_core per regional gate, one corner a session
$(VIEWS_DIR)/$(DESIGN)_clocks_%.txt: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef scripts/clock_report.tcl
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DEF=$(FINAL_DIR)/$(DESIGN).def IN_SPEF=$(FINAL_DIR)/$(DESIGN).spef CLOCK_CORNER=$* \
	  CLOCK_LIB_FILES="$(call lib_files,$*)" REPORT=$@ $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(ROUTE_LOGS)/7_clocks_$*.log

clean: clean-route

.PHONY: clean-route
clean-route:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(VIEWS_DIR)
