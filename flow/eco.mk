# A functional ECO on the routed database. The RTL and test changes in eco/ are applied to a copy, whose
# synthesis is what the changed layout is proved against. Release 2.1 is made on the release 2.0 layout in
# its spare cells, in the metal layers only (commit 6f8557f, whose eco/ holds its patches).
# While eco/ holds no patch, every target here only says so.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell git ls-files rtl tb tests model design.json 2>/dev/null)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_SPEF = $(ECO_FINAL_DIR)/$(DESIGN).spef

# the change as connections of spare cells to nets of the release database
ECO_METAL_PATCH = eco/metal_patch.tcl
export ECO_METAL_PATCH

ECO_TARGETS = eco-source eco-synth eco-layout eco-gds eco-views eco-picture eco-slack eco-checks eco-unit-stream eco-new-run eco-new-run-mutant \
  eco-tests-on-base eco-timing-sim eco-reset-fall signoff-eco
.PHONY: $(ECO_TARGETS)

ifeq ($(ECO_PATCHES),)
$(ECO_TARGETS):
	@echo "eco: eco/ holds no patch, so there is no change to build"
else

# Patched copy of the sources, with a sign-off design file that points at it. The cases are made again
# from the patched generator in the copy, as the release's own are, so a patch holds only what was written
# and no generated case data.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.sha: FORCE
	@$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,)

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO_SRC) -p1 < $(patch) &&) true
	cd $(ECO_SRC) && python3 -m model.cases --out tests/cases > $(abspath $(ECO_DIR))/cases.log
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_SRC)/design.json > $@

$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

# Synthesis of the patched RTL with the release's settings. A reference run repeats the release synthesis,
# which must give the release netlist again, and records its choices, and the patched RTL is built like it.
ECO_REFERENCE_DIR = $(ECO_DIR)/reference

# Built with the default draw, the syndrome logic came out mapped so unlike the release's that the sign-off
# equivalence left one register undecided (184,410 conflicts against its 50,000). Draws 1, 2 and 4 each
# proved in full against the same layout, and the first is taken.
ECO_SYNTH_SEED = 1
export ECO_SYNTH_SEED
ECO_SYNTH_SETTINGS = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(HIST_BINS) $(SYNTH_EFFORT) $(ECO_SYNTH_SEED) \
  $(LOCAL_GATE_CELL) $(LOCAL_GATE_MIN_BITS) $(LOCAL_GATE_MAX_BITS) $(LOCAL_GATE_EXCEPT)

eco-synth: $(ECO_NETLIST)

$(ECO_REFERENCE_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth_eco.tcl,$(ECO_SYNTH_SETTINGS))

$(ECO_REFERENCE_DIR)/choices.txt: $(ECO_REFERENCE_DIR)/inputs.sha $(NETLIST)
	rm -rf $(@D)/stages
	ECO_SYNTH_MODE=reference SYNTH_DIR=$(@D) $(SYNTHESIZE_ECO) 2>&1 | tee $(LOG_DIR)/eco_1_reference.log
	cmp $(@D)/$(DESIGN).v $(NETLIST)

$(ECO_DIR)/synth/inputs.sha: FORCE $(ECO_DIR)/design.json $(ECO_REFERENCE_DIR)/choices.txt
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth_eco.tcl $(ECO_REFERENCE_DIR)/choices.txt,$(ECO_SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha $(ECO_REFERENCE_DIR)/choices.txt
	rm -rf $(@D)/stages
	ECO_SYNTH_MODE=patched ECO_SYNTH_CHOICES=$(ECO_REFERENCE_DIR)/choices.txt RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(@D) $(SYNTHESIZE_ECO) 2>&1 | tee $(LOG_DIR)/eco_1_synth.log

# Spares taken and nets rewired in the release database, with the touched nets' wiring removed. The
# touched nets are then routed in a session of their own, in which every other net is held as special
# wiring, and their wiring is spliced into the patched DEF, so that no other net changes.
eco-layout: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF)

ECO_TOUCHED = $(ECO_ROUTE_DIR)/reports/7_1_touched_nets.txt
ECO_TAKEN_SPARES = $(ECO_ROUTE_DIR)/reports/7_1_taken_spares.txt

$(eval $(call route_stage,7_1_metal,$(ECO_ROUTE_DIR)/7_1_metal.odb,flow/eco_metal.tcl,$(FINAL_DB) $(ECO_METAL_PATCH),))

$(ECO_ROUTE_DIR)/7_1_metal.def $(ECO_TOUCHED) $(ECO_TAKEN_SPARES): $(ECO_ROUTE_DIR)/7_1_metal.odb ;

$(ECO_ROUTE_DIR)/7_2_route.sha: FORCE $(ECO_ROUTE_DIR)/7_1_metal.def
	$(call stamp,$(ECO_ROUTE_DIR)/7_1_metal.def $(ECO_TOUCHED) flow/eco_route_held.tcl,$(ROUTE_SEED) $(DETAIL_ROUTE_TOOL_ARGS) $(THREADS))

$(ECO_ROUTE_DIR)/7_2_route.def: $(ECO_ROUTE_DIR)/7_2_route.sha
	IN_DEF=$(ECO_ROUTE_DIR)/7_1_metal.def TOUCHED_NETS=$(ECO_TOUCHED) REPORTS=$(ECO_ROUTE_DIR)/reports OUT_DEF=$@ \
	  $(ROUTE_LAYOUT) flow/eco_route_held.tcl 2>&1 | tee $(ROUTE_LOGS)/7_2_route.log

$(ECO_ROUTE_DIR)/7_3_metal.sha: FORCE $(ECO_ROUTE_DIR)/7_2_route.def
	$(call stamp,$(ECO_ROUTE_DIR)/7_1_metal.def $(ECO_ROUTE_DIR)/7_2_route.def $(ECO_TOUCHED) flow/eco_splice.py flow/eco_read_def.tcl,)

$(ECO_ROUTE_DIR)/7_3_metal.odb: $(ECO_ROUTE_DIR)/7_3_metal.sha
	python3 flow/eco_splice.py --patched $(ECO_ROUTE_DIR)/7_1_metal.def --routed $(ECO_ROUTE_DIR)/7_2_route.def \
	  --touched $(ECO_TOUCHED) --out $(ECO_ROUTE_DIR)/7_3_metal.def
	IN_DEF=$(ECO_ROUTE_DIR)/7_3_metal.def OUT_DB=$@ $(ROUTE_LAYOUT) flow/eco_read_def.tcl 2>&1 | tee $(ROUTE_LOGS)/7_3_metal.log

$(ECO_ROUTE_DIR)/7_3_metal.def: $(ECO_ROUTE_DIR)/7_3_metal.odb ;

$(ECO_ROUTE_DIR)/7_3_metal.spef.sha: FORCE $(ECO_ROUTE_DIR)/7_3_metal.def
	$(call stamp,$(ECO_ROUTE_DIR)/7_3_metal.def flow/extract.tcl,)

$(ECO_ROUTE_DIR)/7_3_metal.spef: $(ECO_ROUTE_DIR)/7_3_metal.spef.sha
	IN_DEF=$(ECO_ROUTE_DIR)/7_3_metal.def OUT_SPEF=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(ROUTE_LOGS)/eco_7_3_extract.log

# the release's timing ECO is left out: it would add cells
$(eval $(call route_stage,7_4_final,$(ECO_FINAL_DB),flow/final.tcl,$(ECO_ROUTE_DIR)/7_3_metal.odb $(ECO_ROUTE_DIR)/7_3_metal.spef,))

$(ECO_FINAL_DEF): $(ECO_FINAL_DB) ;

$(ECO_FINAL_SPEF): $(ECO_ROUTE_DIR)/7_3_metal.spef $(ECO_FINAL_DB)
	cp $< $@

eco-gds: $(ECO_FINAL_DIR)/$(DESIGN).gds

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DEF) flow/gds_merge.py
	$(MERGE_GDS) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty $(MACROS) --out $@ 2>&1 | tee $(ROUTE_LOGS)/eco_gds.log

# hand-off views of the changed layout, as the release views are built
ECO_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).lib $(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_VIEWS_DIR)/$(DESIGN).gds \
  $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_clocks_$(corner).txt)

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_DIR)/$(DESIGN)_%.lib: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) flow/views.tcl $(ROUTE_CONSTRAINTS)
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DB=$(ECO_FINAL_DB) IN_SPEF=$(ECO_FINAL_SPEF) VIEW_CORNER=$* VIEW_FIRST=$(VIEW_FIRST) \
	  VIEW_LIB_FILES="$(call lib_files,$*)" VIEWS_DIR=$(@D) MODEL_SDC_DIR=$(ECO_FINAL_DIR)/model_constraints_$* \
	  $(ROUTE_LAYOUT) flow/views.tcl 2>&1 | tee $(ROUTE_LOGS)/eco_7_views_$*.log

$(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).v: $(ECO_VIEWS_DIR)/$(DESIGN)_$(VIEW_FIRST).lib ;

$(ECO_VIEWS_DIR)/$(DESIGN)_%.spef: $(ECO_FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(DESIGN)_%.sdc: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) flow/write_sdc.tcl $(ROUTE_CONSTRAINTS)
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DB=$(ECO_FINAL_DB) IN_SPEF=$(ECO_FINAL_SPEF) MODE_SDC=constraints/$*.sdc OUT_SDC=$@ \
	  $(ROUTE_LAYOUT) flow/write_sdc.tcl 2>&1 | tee $(ROUTE_LOGS)/eco_7_sdc_$*.log

$(ECO_VIEWS_DIR)/$(DESIGN)_clocks_%.txt: $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) scripts/clock_report.tcl
	@mkdir -p $(@D) $(ROUTE_LOGS)
	IN_DEF=$(ECO_FINAL_DEF) IN_SPEF=$(ECO_FINAL_SPEF) CLOCK_CORNER=$* \
	  CLOCK_LIB_FILES="$(call lib_files,$*)" REPORT=$@ $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(ROUTE_LOGS)/eco_7_clocks_$*.log

# picture of the spares taken and the nets routed again, over the release layout, 900 pixels wide;
# doc/images/eco_2_1.png is a copy
ECO_UNITS_DIR = $(ECO_FINAL_DIR)/units

$(ECO_UNITS_DIR)/units.tsv: $(ECO_FINAL_DEF) flow/unit_map.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	IN_DEF=$< OUT_DIR=$(@D) $(VIEW) flow/unit_map.tcl 2>&1 | tee $(LOG_DIR)/eco_unit_map.log

eco-picture: $(ECO_FINAL_DIR)/eco_changes.png

$(ECO_FINAL_DIR)/eco_changes.png: $(ECO_UNITS_DIR)/units.tsv $(ECO_TAKEN_SPARES) $(ECO_TOUCHED) flow/draw_eco.py
	$(or $(PYTHON_EXE),python3) flow/draw_eco.py --units $(ECO_UNITS_DIR) --taken $(ECO_TAKEN_SPARES) \
	  --def $(ECO_FINAL_DEF) --touched $(ECO_TOUCHED) --width 900 --out $@ 2>&1 | tee $(LOG_DIR)/eco_picture.log

# the own checks on the ECO layout, with the release's scripts and the ECO's netlists and sources
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_DIR)/checks SCAN_NETLIST=$(ECO_VIEWS_DIR)/$(DESIGN).v FINAL_DEF=$(ECO_FINAL_DEF) \
  FINAL_SPEF=$(ECO_FINAL_SPEF) VIEWS_DIR=$(ECO_VIEWS_DIR) TAKEN_SPARES=$(ECO_TAKEN_SPARES)

eco-checks: $(ECO_NETLIST) $(ECO_VIEWS) $(ECO_UNITS_DIR)/units.tsv
	$(MAKE) $(ECO_CHECK_SETTINGS) check-scan check-clocks check-vt-mix check-views check-units
	$(MAKE) $(ECO_CHECK_SETTINGS) RTL_FILES="$(ECO_RTL_FILES)" check-xprop
	$(MAKE) $(ECO_CHECK_SETTINGS) RTL_FILES="$(ECO_RTL_FILES)" GATE_BENCH=$(ECO_SRC)/tb/falsterbo_lea_tb.sv \
	  GATE_BENCH_DESIGN=$(ECO_DIR)/design.json check-gate-bench
	python3 scripts/check_gated_share.py $(ECO_NETLIST) --liberty $(CHECK_LIBS) --report $(ECO_DIR)/checks/gated_share.txt
	python3 scripts/check_gate_enables.py $(ECO_NETLIST) --liberty $(CHECK_LIBS)
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --netlist $(ECO_NETLIST) --taken-spares $(ECO_TAKEN_SPARES)
	python3 scripts/unit_sizes.py $(ECO_UNITS_DIR)/units.tsv --taken-spares $(ECO_TAKEN_SPARES) > $(ECO_DIR)/checks/unit_sizes.rst
	$(MAKE) eco-unit-stream
	$(MAKE) eco-new-run eco-new-run-mutant

# setup and hold slack of the paths through the taken spares, on the changed layout
eco-slack: $(ECO_DIR)/slack_eco.txt

$(ECO_DIR)/slack_eco.txt: $(ECO_FINAL_DB) $(ECO_FINAL_SPEF) $(ECO_TAKEN_SPARES) flow/eco_slack.tcl
	IN_DB=$(ECO_FINAL_DB) IN_SPEF=$(ECO_FINAL_SPEF) TAKEN_SPARES=$(ECO_TAKEN_SPARES) REPORT=$@ \
	  LAYOUT_NAME="after the change" $(ROUTE_LAYOUT) flow/eco_slack.tcl 2>&1 | tee $(LOG_DIR)/eco_slack_eco.log

# The ECO's tests on the RTL before the change, with only the test patch applied, must fail.
ECO_TEST_DIR = $(BUILD)/eco_tests

# The bench allows twelve runs, and the sign-off command runs an extra bench only in its coverage and mutant
# checks, so the change's own run is judged here with the simulator. On the release RTL the twelve locked
# runs of the patched bench must pass and the new run must fail at its read-back and trigger checks.
ECO_NEW_RUN = +test=drop_trigger
ECO_NEW_RUN_FAILS = 'ERROR.CONTROL.with' 'expected.every.ring.+frozen'

eco-tests-on-base: GATE_BENCH = $(ECO_TEST_DIR)/src/tb/falsterbo_lea_tb.sv
eco-tests-on-base:
	rm -rf $(ECO_TEST_DIR)
	mkdir -p $(ECO_TEST_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TEST_DIR)/src
	patch -s -d $(ECO_TEST_DIR)/src -p1 < eco/test.patch
	cd $(ECO_TEST_DIR)/src && python3 -m model.cases --out tests/cases > $(abspath $(ECO_TEST_DIR))/cases.log
	python3 scripts/eco_design.py design.json $(ECO_TEST_DIR)/src $(ECO_TEST_DIR)/src/design.json > $(ECO_TEST_DIR)/design.json
	signoff run signoff/$(DESIGN)_eco.toml -D source=eco_tests --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/eco_tests 2>&1 | tee $(LOG_DIR)/eco_tests_on_release.log
	grep -q '^PASS  bench' $(LOG_DIR)/eco_tests_on_release.log
	$(call gate_bench_run,$(ECO_TEST_DIR)/new_run_on_release,$(RTL_FILES),$(ECO_NEW_RUN)$(comma)+cases=$(ECO_TEST_DIR)/src/tests/cases,!)
	$(foreach pattern,$(ECO_NEW_RUN_FAILS),grep -E -c $(pattern) $(ECO_TEST_DIR)/new_run_on_release.log &&) true

# the new run on the patched RTL, which must pass
eco-new-run: GATE_BENCH = $(ECO_SRC)/tb/falsterbo_lea_tb.sv
eco-new-run: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_DIR)/checks
	$(call gate_bench_run,$(ECO_DIR)/checks/new_run,$(ECO_RTL_FILES),$(ECO_NEW_RUN)$(comma)+cases=$(ECO_SRC)/tests/cases,)

# a mutant of the new logic, which ignores the up direction's drops, must fail the new run
ECO_NEW_RUN_MUTANT = tests/cases/mutant_drop_trigger_up.patch

eco-new-run-mutant: GATE_BENCH = $(ECO_SRC)/tb/falsterbo_lea_tb.sv
eco-new-run-mutant: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_DIR)/checks/mutant
	patch -s -o - $(ECO_SRC)/rtl/trace_trigger.sv $(ECO_SRC)/$(ECO_NEW_RUN_MUTANT) > $(ECO_DIR)/checks/mutant/trace_trigger.sv
	$(call gate_bench_run,$(ECO_DIR)/checks/mutant/new_run,$(subst $(ECO_SRC)/rtl/trace_trigger.sv,$(ECO_DIR)/checks/mutant/trace_trigger.sv,$(ECO_RTL_FILES)),$(ECO_NEW_RUN)$(comma)+cases=$(ECO_SRC)/tests/cases,!)

eco-unit-stream: $(ECO_DIR)/design.json
	$(foreach scenario,$(STREAM_SCENARIOS),$(call stream_check,$(ECO_SRC),$(scenario),$(ECO_DIR),))

# the patched testbench on the ECO's hand-off netlist with its layout's delays, by the release's timing rules
ECO_TIMING_INPUTS = $(ECO_DIR)/design.json $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) $(ECO_VIEWS_DIR)/$(DESIGN).v \
  $(foreach corner,$(TIMING_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_clocks_$(corner).txt)

eco-timing-sim: $(ECO_TIMING_INPUTS)
	$(MAKE) TIMING_DEF=$(ECO_FINAL_DEF) TIMING_SPEF=$(ECO_FINAL_SPEF) TIMING_NETLIST=$(ECO_VIEWS_DIR)/$(DESIGN).v \
	  TIMING_CLOCKS_DIR=$(ECO_VIEWS_DIR) TIMING_DIR=$(ECO_DIR)/timing_sim TIMING_BENCH=$(ECO_SRC)/tb/falsterbo_lea_tb.sv \
	  TIMING_CASES=$(ECO_SRC)/tests/cases TIMING_TESTS="$(TIMING_TESTS) $(patsubst +test=%,%,$(ECO_NEW_RUN))" timing-sim

eco-reset-fall: $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF)
	$(MAKE) TIMING_DEF=$(ECO_FINAL_DEF) TIMING_SPEF=$(ECO_FINAL_SPEF) TIMING_DIR=$(ECO_DIR)/timing_sim reset-fall

# sign-off of the changed layout by the change's own configuration, and the own checks on it
# as for the release, the layout that the command reads is hashed before it and after the own checks
ECO_SIGNED_FILES = $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) $(ECO_FINAL_DIR)/$(DESIGN).gds

signoff-eco: eco-source eco-synth eco-gds eco-views eco-picture eco-slack
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	sha256sum $(ECO_SIGNED_FILES) > $(BUILD)/signoff/eco_signed_before.txt; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --record --out $(BUILD)/signoff/eco || status=$$?; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-reset-fall eco-timing-sim || status=1; \
	$(MAKE) eco-tests-on-base || status=1; \
	sha256sum $(ECO_SIGNED_FILES) > $(BUILD)/signoff/eco_signed_after.txt; \
	cmp $(BUILD)/signoff/eco_signed_before.txt $(BUILD)/signoff/eco_signed_after.txt || status=1; \
	exit $$status
endif
