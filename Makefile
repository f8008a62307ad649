DESIGN = falsterbo_lea
BUILD ?= build

include flow/settings.mk
# Route settings come before any stage's stamp, since the scan stitch's names the regional gates. Included
# later, the stamp saw the setting only in a sub-make's environment and the stitch ran again there.
include flow/route_settings.mk
include tools/flow.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SDC_FILE ?= constraints/func.sdc

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
LOG_DIR = $(BUILD)/logs
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

export PLAN_TCL = $(FLOORPLAN_DIR)/plan.tcl
export GROUPS_TCL = $(FLOORPLAN_DIR)/groups.tcl
export GROUP_MEMBERS = $(FLOORPLAN_DIR)/group_members.txt
export DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIB_FILES MACRO_LIBS SITE
export DONT_USE_CELLS LOCAL_GATE_CELL LOCAL_GATE_MIN_BITS LOCAL_GATE_MAX_BITS LOCAL_GATE_EXCEPT HIST_BINS SYNTH_EFFORT RTL_FILES SDC_FILE SYNTH_DIR NETLIST
export MACRO_BAND PINLESS_GAP PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export RAIL_LAYERS MACRO_STRAP_LAYERS MESH_LAYERS MESH_FEED_LAYER SUPPLY_PIN_LAYER TAP_CELL TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_MAX_LENGTH SCAN_FLOP_MAP SCAN_EXCLUDE SCAN_CHAIN_PLAN
export PLACE_DENSITY PLACE_SEED SPARE_PERCENT SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH REGION_TREE_CELL REGION_TREE_MIN_LOADS CORE_RESET_SYNC

.PHONY: all synth floorplan place picture final-picture unit-sizes power-split model-compare equivalence early floorplan-check test clean FORCE

all: place picture

# A stage runs again only when the content of its inputs changes, because its stamp is rewritten only
# when the checksum over its files and settings differs from the one it holds. Its output depends on the
# stamp alone, whose own prerequisites build the inputs first, so that dates never start a stage.
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(LOCAL_GATE_CELL) $(LOCAL_GATE_MIN_BITS) $(LOCAL_GATE_MAX_BITS) $(LOCAL_GATE_EXCEPT) $(HIST_BINS) $(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) 2>&1 | tee $(LOG_DIR)/1_synth.log

# floorplan
floorplan: $(FLOORPLAN_DIR)/2_6_scan_swap.odb

PLAN_SETTINGS = $(CORE_SIZE) $(CLOCK_PIN_X) $(CORE_MARGIN) $(SCAN_FLOP_MAP) $(FIFO_COLUMN_WIDTH) $(TRACE_CHANNEL) $(MACRO_BAND) $(REGION_FILL) $(COUNTERS_FILL) $(PORTS_FILL) $(STREAM_CHANNEL)

# groups of cells for the regions, and their areas
$(FLOORPLAN_DIR)/groups.sha: FORCE $(NETLIST)
	$(call stamp,flow/floorplan.py flow/groups.tcl flow/netlist.tcl flow/load.tcl $(NETLIST) $(SDC_FILE),$(CLOCK_REGIONAL_GATES))

$(FLOORPLAN_DIR)/group_areas.txt: $(FLOORPLAN_DIR)/groups.sha
	python3 flow/floorplan.py groups --tcl $(GROUPS_TCL)
	IN_DB=$(NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) $(LAYOUT) flow/groups.tcl 2>&1 | tee $(LOG_DIR)/2_0_groups.log

# outline, regions, macro slots and pin spans
$(FLOORPLAN_DIR)/plan.sha: FORCE $(FLOORPLAN_DIR)/group_areas.txt
	$(call stamp,flow/floorplan.py $(SYNTH_DIR)/cells.rpt $(FLOORPLAN_DIR)/group_areas.txt,$(PLAN_SETTINGS))

$(FLOORPLAN_DIR)/plan.tcl: $(FLOORPLAN_DIR)/plan.sha
	python3 flow/floorplan.py plan --cells $(SYNTH_DIR)/cells.rpt --group-areas $(FLOORPLAN_DIR)/group_areas.txt \
	  --liberty $(filter %_SEQ_$(VT_NAME_$(firstword $(VT_FLAVOURS)))_SS_nldm_220123.lib,$(SLOW_LIB_FILES)) \
	  --macro-lef $(MACRO_LEFS) --core-size $(CORE_SIZE) --clock-pin-x $(CLOCK_PIN_X) \
	  --margin $(CORE_MARGIN) --twins $(SCAN_FLOP_MAP) --fifo-column-width $(FIFO_COLUMN_WIDTH) \
	  --channel $(TRACE_CHANNEL) --band $(MACRO_BAND) --region-fill $(REGION_FILL) --counters-fill $(COUNTERS_FILL) --ports-fill $(PORTS_FILL) --stream-channel $(STREAM_CHANNEL) \
	  --tcl $@ --json $(FLOORPLAN_DIR)/plan.json | tee $(LOG_DIR)/2_0_plan.log

# layout stages, each from the database of the one before
define layout_stage
$(2)/$(1).sha: FORCE $(4)
	$$(call stamp,$(3) $(4) flow/load.tcl $(SDC_FILE),$(5))

$(2)/$(1).odb: $(2)/$(1).sha
	IN_DB=$(firstword $(4)) OUT_DB=$$@ STAGE_DIR=$(2) $$(LAYOUT) $(3) 2>&1 | tee $$(LOG_DIR)/$(1).log
endef

$(eval $(call layout_stage,2_1_floorplan,$(FLOORPLAN_DIR),flow/floorplan.tcl,$(NETLIST) $(FLOORPLAN_DIR)/plan.tcl $(FLOORPLAN_DIR)/group_areas.txt,$(SITE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call layout_stage,2_2_pins,$(FLOORPLAN_DIR),flow/pins.tcl,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)))
$(eval $(call layout_stage,2_3_macros,$(FLOORPLAN_DIR),flow/macros.tcl,$(FLOORPLAN_DIR)/2_2_pins.odb,))
$(eval $(call layout_stage,2_4_blockages,$(FLOORPLAN_DIR),flow/blockages.tcl,$(FLOORPLAN_DIR)/2_3_macros.odb,$(MACRO_BAND) $(PINLESS_GAP)))
$(eval $(call layout_stage,2_5_power_grid,$(FLOORPLAN_DIR),flow/power_grid.tcl,$(FLOORPLAN_DIR)/2_4_blockages.odb,$(TAP_CELL) $(TAP_DISTANCE) $(RAIL_LAYERS) $(MACRO_STRAP_LAYERS) $(MESH_LAYERS) $(MESH_FEED_LAYER) $(SUPPLY_PIN_LAYER)))
$(eval $(call layout_stage,2_6_scan_swap,$(FLOORPLAN_DIR),flow/scan_swap.tcl,$(FLOORPLAN_DIR)/2_5_power_grid.odb,$(SCAN_FLOP_MAP) $(SCAN_EXCLUDE)))

# placement
place: $(PLACE_DIR)/3_5_detail_place.odb

$(eval $(call layout_stage,3_1_first_place,$(PLACE_DIR),flow/first_place.tcl,$(FLOORPLAN_DIR)/2_6_scan_swap.odb,$(PLACE_DENSITY) $(PLACE_SEED)))
$(eval $(call layout_stage,3_2_scan_stitch,$(PLACE_DIR),flow/scan_stitch.tcl,$(PLACE_DIR)/3_1_first_place.odb $(SCAN_CHAIN_PLAN) flow/netlist.tcl,$(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(SCAN_EXCLUDE) $(CLOCK_REGIONAL_GATES)))
$(eval $(call layout_stage,3_3_global_place,$(PLACE_DIR),flow/global_place.tcl,$(PLACE_DIR)/3_2_scan_stitch.odb flow/checks.tcl flow/region_trees.tcl flow/clock_tree.tcl,$(PLACE_DENSITY) $(PLACE_SEED) $(CORE_RESET_SYNC)))
$(eval $(call layout_stage,3_4_spare_cells,$(PLACE_DIR),flow/spare_cells.tcl,$(PLACE_DIR)/3_3_global_place.odb flow/checks.tcl flow/clock_tree.tcl,$(SPARE_PERCENT) $(SPARE_CELLS) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH)))
$(eval $(call layout_stage,3_5_detail_place,$(PLACE_DIR),flow/detail_place.tcl,$(PLACE_DIR)/3_4_spare_cells.odb flow/checks.tcl flow/region_trees.tcl flow/clock_tree.tcl,$(REGION_TREE_CELL) $(REGION_TREE_MIN_LOADS) $(CORE_RESET_SYNC)))

# pictures of the placed and the final design; the final one, 900 pixels wide, is doc/images/layout.png
picture: $(PLACE_DIR)/$(DESIGN).png


$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/3_5_detail_place.odb flow/picture.tcl
	IN_DEF=$(PLACE_DIR)/3_5_detail_place.def OUT_IMAGE=$@ $(VIEW) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

# checks on every landing
CI_CHECKS = lock,design,bench,coverage,mutants
CI_DB = $(PLACE_DIR)/3_3_global_place.odb

equivalence: $(CI_DB)
	$(EQUIVALENCE) --netlist $(PLACE_DIR)/3_3_global_place.v --stages $(SYNTH_DIR)/stages \
	  --work $(BUILD)/equivalence --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) --include rtl \
	  $(if $(HIST_BINS),--parameter HIST_BINS=$(HIST_BINS)) --rtl $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/equivalence.log

early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/3_3_global_place.def --out $(BUILD)/signoff/early

floorplan-check: $(CI_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/3_3_global_place.def --netlist $(NETLIST)

test:
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
	$(MAKE) $(CI_DB)
	$(MAKE) equivalence early floorplan-check check-drop-trigger check-drop-trigger-mutant check-port-runs \
	  check-port-runs-mutants check-port-runs-bounded

# clock tree, routing and the hand-off views, then the project's own checks on the final layout
include tools/route.mk

# the final ones, 900 pixels wide, are doc/images/layout.png and doc/images/clock_structure.png
UNITS_DIR = $(FINAL_DIR)/units
final-picture: $(FINAL_DIR)/$(DESIGN).png $(FINAL_DIR)/clock_structure.png

$(UNITS_DIR)/units.tsv: $(FINAL_DIR)/$(DESIGN).def flow/unit_map.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	IN_DEF=$< OUT_DIR=$(@D) $(VIEW) flow/unit_map.tcl 2>&1 | tee $(LOG_DIR)/unit_map.log

$(FINAL_DIR)/$(DESIGN).png $(FINAL_DIR)/clock_structure.png &: $(UNITS_DIR)/units.tsv flow/draw_layout.py
	$(or $(PYTHON_EXE),python3) flow/draw_layout.py --units $(UNITS_DIR) --width 900 \
	  --layout $(FINAL_DIR)/$(DESIGN).png --clock $(FINAL_DIR)/clock_structure.png 2>&1 | tee $(LOG_DIR)/final_picture.log

# registers, cells and area of each unit in the final layout
unit-sizes: $(UNITS_DIR)/unit_sizes.rst

$(UNITS_DIR)/unit_sizes.rst: $(UNITS_DIR)/units.tsv scripts/unit_sizes.py
	python3 scripts/unit_sizes.py $< > $@

# power of the sign-off run by unit and class, with the unit map of the same layout, against release 2.1
# as its own checkout signed it off; with the reference variables empty, this layout alone is split
POWER_TABLE = $(BUILD)/signoff/full/power/instances.tsv
POWER_REPORT = $(BUILD)/signoff/full/report.json
POWER_LABEL = release 3.0
POWER_REFERENCE_TABLE = $(RELEASES_DIR)/2.1/build/signoff/eco/power/instances.tsv
POWER_REFERENCE_UNITS = $(RELEASES_DIR)/2.1/build/eco/final/units/units.tsv
POWER_REFERENCE_REPORT = $(RELEASES_DIR)/2.1/build/signoff/eco/report.json
POWER_REFERENCE_LABEL = release 2.1
POWER_REFERENCE_FILES = $(POWER_REFERENCE_TABLE) $(POWER_REFERENCE_UNITS) $(POWER_REFERENCE_REPORT)
power_figure = $$(python3 -c 'import json; print(json.load(open("$(1)"))["figures"]["power_mw"])')

power-split: $(UNITS_DIR)/power_split.rst

$(UNITS_DIR)/power_split.sha: FORCE $(UNITS_DIR)/units.tsv
	@for file in $(POWER_TABLE) $(POWER_REPORT); do \
	  test -f $$file || { echo "power-split: $$file does not exist, run make signoff first" >&2; exit 1; }; \
	done
	@for file in $(POWER_REFERENCE_FILES); do \
	  test -f $$file || { echo "power-split: $$file does not exist, run make signoff-release-2.1 first" >&2; exit 1; }; \
	done
	$(call stamp,$(UNITS_DIR)/units.tsv $(POWER_TABLE) $(POWER_REPORT) $(POWER_REFERENCE_FILES),$(POWER_LABEL) $(POWER_REFERENCE_LABEL))

$(UNITS_DIR)/power_split.rst: $(UNITS_DIR)/power_split.sha scripts/power_split.py
	python3 scripts/power_split.py --power $(POWER_TABLE) --units $(UNITS_DIR)/units.tsv \
	  --limits signoff/$(DESIGN).limits.toml --figure $(call power_figure,$(POWER_REPORT)) --label "$(POWER_LABEL)" \
	  $(if $(strip $(POWER_REFERENCE_FILES)),--reference-power $(POWER_REFERENCE_TABLE) \
	  --reference-units $(POWER_REFERENCE_UNITS) --reference-figure $(call power_figure,$(POWER_REFERENCE_REPORT)) \
	  --reference-label "$(POWER_REFERENCE_LABEL)") > $@

SCAN_NETLIST = $(VIEWS_DIR)/$(DESIGN).v
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN).spef

include tools/checks.mk
include scripts/checks.mk
include scripts/proofs.mk
include scripts/timing_sim.mk

# a few arcs of the timing model at SS and FF against flat timing of the same layout
model-compare: $(foreach corner,SS FF,$(VIEWS_DIR)/model_compare_$(corner).txt)

$(VIEWS_DIR)/model_compare_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib scripts/compare_model.tcl scripts/model_tables.py
	COMPARE_CORNER=$* BUILD_DIR=$(BUILD) COMPARE_REPORT=$@ LIB_FILES="$(call lib_files,$*) $(MACRO_LIBS)" \
	  $(LAYOUT) scripts/compare_model.tcl 2>&1 | tee $(LOG_DIR)/model_compare_$*.log

# the ECO flow for a change on the routed layout, idle while eco/ holds no patch
include flow/eco.mk

# earlier releases, each rebuilt from its commit in a checkout of its own
include scripts/releases.mk

# every level from a clean checkout to GDS, the sign-off command on it, then the own checks
# The layout that the command reads must not be built again by the checks after it: its hashes are written
# before the command and after the checks, and the run fails if they differ. An ECO in eco/ is built and
# signed off after it by its own configuration.
SIGNED_FILES = $(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_DIR)/$(DESIGN).gds

.PHONY: signoff

signoff: gds views final-picture unit-sizes model-compare $(FROZEN_START)
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	sha256sum $(SIGNED_FILES) > $(BUILD)/signoff/signed_before.txt; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record --out $(BUILD)/signoff/full || status=$$?; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k reset-fall timing-sim || status=1; \
	$(MAKE) -k hold-buffers || status=1; \
	sha256sum $(SIGNED_FILES) > $(BUILD)/signoff/signed_after.txt; \
	cmp $(BUILD)/signoff/signed_before.txt $(BUILD)/signoff/signed_after.txt || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(LOG_DIR) $(BUILD)/equivalence
