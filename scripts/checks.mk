CHECKS_DIR = $(BUILD)/checks
STDCELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v)) $(STDCELL_DIR)/empty.v
MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))
CHECK_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS)
RESET_PORTS = rst_core_n rst_ctl_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n

# inputs, to be pointed at the final views once routing writes them
SCAN_NETLIST ?= $(PLACE_DIR)/3_5_detail_place.v
SCAN_CHAIN_LIST ?= $(BUILD)/cts/scan_chains.tsv
FINAL_DEF ?= $(BUILD)/final/$(DESIGN).def
FINAL_SPEF ?=
# spares that an ECO took, which the scan and clock checks hold as registers
TAKEN_SPARES ?=

.PHONY: checks check-xprop check-scan check-clocks check-gated-share check-gate-enables check-vt-mix check-views check-units checks-bad hold-buffers

checks: check-xprop check-scan check-clocks check-gated-share check-gate-enables check-vt-mix check-views check-units \
  check-unit-stream check-gate-bench check-gate-bench-bad check-drop-trigger check-drop-trigger-mutant \
  check-port-runs check-port-runs-mutants check-port-runs-bounded

# four-state reset simulation of the RTL
XPROP_SOURCES = $(RTL_FILES) $(MACRO_MODELS) tests/xprop/BUFx4_ASAP7_75t_L.sv tests/xprop/xprop_tb.sv
XPROP_CELLS = $(STDCELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-xprop:
	@mkdir -p $(CHECKS_DIR)
	$(call simulate,$(XPROP_SOURCES),$(XPROP_CELLS),xprop_tb) 2>&1 | tee $(CHECKS_DIR)/xprop.log
	grep -q '^xprop: PASS' $(CHECKS_DIR)/xprop.log

# scan shift through every chain
check-scan:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) --work $(CHECKS_DIR)/scan \
	  --cells $(CELL_MODELS) --liberty $(CHECK_LIBS) --models $(MACRO_MODELS) \
	  --simulator "$(SIMULATE_NETLIST)" --divided clk_ctl=2 --resets $(RESET_PORTS) \
	  $(if $(TAKEN_SPARES),--taken-spares $(TAKEN_SPARES)) \
	  2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# insertion delay and skew of every clock, and of clk_core per regional gate
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	IN_DEF=$(FINAL_DEF) IN_SPEF=$(FINAL_SPEF) REPORT=$(CHECKS_DIR)/clock_report.txt TAKEN_SPARES=$(TAKEN_SPARES) \
	  $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

check-gated-share: $(NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_gated_share.py $(NETLIST) --liberty $(CHECK_LIBS) --report $(CHECKS_DIR)/gated_share.txt

check-gate-enables: $(NETLIST)
	python3 scripts/check_gate_enables.py $(NETLIST) --liberty $(CHECK_LIBS)

check-vt-mix:
	python3 scripts/check_vt_mix.py $(FINAL_DEF)

# Hold buffers of the final layout by stage, path, unit and cause, with estimates of what the repair
# could leave out. It reads the stage databases, their logs and the unit map as they stand and builds none
# of them, so that it can run on the build folder of an earlier release.
HOLD_DIR = $(FINAL_DIR)/hold_buffers
HOLD_STAGES = 4_3_repair:$(CTS_DIR)/4_3_repair.odb 5_1_global_route:$(ROUTE_DIR)/5_1_global_route.odb \
  5_3_eco:$(ROUTE_DIR)/5_3_eco.odb
HOLD_CORNERS = FF SS TT
hold_stage_name = $(firstword $(subst :, ,$(1)))

# $(1) stage lists, $(2) report
hold_report = python3 scripts/hold_buffers.py $(1) --log-pattern '$(HOLD_REPAIR_MESSAGE)' \
  $(foreach corner,$(HOLD_CORNERS),--timing $(corner)=$(HOLD_DIR)/final_$(corner)) \
  --units $(UNITS_DIR)/units.tsv --margin $(HOLD_MARGIN) --out $(2)
hold_stage_lists = $(foreach stage,$(HOLD_STAGES),--stage $(call hold_stage_name,$(stage))=$(HOLD_DIR)/$(call hold_stage_name,$(stage)).cells.tsv \
  --log $(call hold_stage_name,$(stage))=$(LOG_DIR)/$(call hold_stage_name,$(stage)).log)

define hold_stage
	IN_DB=$(lastword $(subst :, ,$(1))) OUT_PREFIX=$(HOLD_DIR)/$(call hold_stage_name,$(1)) \
	  $(LAYOUT) scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_DIR)/$(call hold_stage_name,$(1)).log

endef

define hold_corner
	IN_DEF=$(FINAL_DEF) IN_SPEF=$(FINAL_SPEF) HOLD_LIB_FILES="$(call lib_files,$(1))" OUT_PREFIX=$(HOLD_DIR)/final_$(1) \
	  $(LAYOUT) scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_DIR)/final_$(1).log

endef

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	rm -f $(FINAL_DIR)/hold_buffers.rst
	$(foreach stage,$(HOLD_STAGES),$(call hold_stage,$(stage)))
	$(foreach corner,$(HOLD_CORNERS),$(call hold_corner,$(corner)))
	$(call hold_report,$(hold_stage_lists),$(FINAL_DIR)/hold_buffers.rst)

# outline, pin sides and supply layer of the abstract, and the empty macro cells of the GDS
VIEW_CHECK = $(or $(PYTHON_EXE),python3) scripts/check_views.py

check-views:
	$(VIEW_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef --gds $(VIEWS_DIR)/$(DESIGN).gds --empty $(MACROS) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

# unit testbenches of the steering, lane, locator and counters
UNIT_TESTS = counters:tests/unit/counters/files.f:tb_counters error_locator:tests/unit/error_locator/files.f:error_locator_tb \
  lane:tests/unit/lane/lane_tb.f:lane_tb steering:tests/unit/steering/files.f:steering_tb

check-units:
	@mkdir -p $(CHECKS_DIR)/unit
	$(foreach test,$(UNIT_TESTS),$(call simulate,-f $(word 2,$(subst :, ,$(test))),,$(word 3,$(subst :, ,$(test)))) \
	  2>&1 | tee $(CHECKS_DIR)/unit/$(word 1,$(subst :, ,$(test))).log && \
	  grep -q PASS $(CHECKS_DIR)/unit/$(word 1,$(subst :, ,$(test))).log && ) true

# unit bench of the reassembly, locator and stream out; $(1) source folder, $(2) scenario, $(3) log folder,
# $(4) ! where the scenario must fail
STREAM_UNIT_FILES = rtl/gf_pkg.sv rtl/gf_inverse.sv rtl/rs_position.sv rtl/rs_quadratic.sv rtl/rs_syndrome.sv \
  rtl/rs_solver.sv rtl/error_locator.sv rtl/gearbox.sv rtl/reassembly.sv rtl/stream_out.sv tests/unit/stream/stream_tb.sv
STREAM_SCENARIOS = directed wrap stale random

define stream_check
	$(call simulate,$(addprefix $(1)/,$(STREAM_UNIT_FILES)) +scenario=$(2),,stream_tb) > $(3)/stream_$(2).log 2>&1 || true
	grep -h '^RESULT' $(3)/stream_$(2).log
	$(4) grep -q 'failures=0 ' $(3)/stream_$(2).log

endef

.PHONY: check-unit-stream
check-unit-stream:
	@mkdir -p $(CHECKS_DIR)/unit
	$(foreach scenario,$(STREAM_SCENARIOS),$(call stream_check,.,$(scenario),$(CHECKS_DIR)/unit,))

# Each check must end in FAIL on its bad input. Exit 1 is a FAIL verdict, while 2 means
# the check could not run, which proves nothing about the check.
expect_fail = status=0; $(1) || status=$$?; test $$status -eq 1

checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call expect_fail,python3 scripts/check_gated_share.py tests/cases/checks_gated_share.v --liberty $(CHECK_LIBS))
	$(call expect_fail,python3 scripts/check_gate_enables.py tests/cases/checks_gate_enables.v --liberty $(CHECK_LIBS))
	$(call expect_fail,python3 scripts/check_vt_mix.py tests/cases/checks_vt_mix.def)
	$(call expect_fail,python3 scripts/check_floorplan.py --def $(FINAL_DEF) --only chains \
	  --taken-spares tests/cases/checks_taken_spares_bad.txt)
	$(call expect_fail,$(VIEW_CHECK) --lef tests/cases/checks_views.lef)
	$(call expect_fail,$(VIEW_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef --sdc constraints/func.sdc constraints/common.sdc)
	$(or $(PYTHON_EXE),python3) tests/cases/checks_views_gds.py $(CHECKS_DIR)/bad/views.gds
	$(call expect_fail,$(VIEW_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef --gds $(CHECKS_DIR)/bad/views.gds --empty $(MACROS))
	$(call expect_fail,IN_DEF=tests/cases/checks_clock_skew.def SDC_FILE=tests/cases/checks_clock_skew.sdc \
	  REPORT=$(CHECKS_DIR)/bad/clock_report.txt $(LAYOUT) scripts/clock_report.tcl)
	head -1 $(HOLD_DIR)/4_3_repair.cells.tsv > $(CHECKS_DIR)/bad/4_3_repair.cells.tsv
	$(call expect_fail,$(call hold_report,$(subst $(HOLD_DIR)/4_3_repair.cells.tsv,$(CHECKS_DIR)/bad/4_3_repair.cells.tsv,$(hold_stage_lists)),$(CHECKS_DIR)/bad/hold_buffers.rst))
	patch -s -o - rtl/axi_regs.sv tests/cases/checks_xprop_bvalid_reset.patch > $(CHECKS_DIR)/bad/axi_regs.sv
	$(call simulate,$(subst rtl/axi_regs.sv,$(CHECKS_DIR)/bad/axi_regs.sv,$(XPROP_SOURCES)),$(XPROP_CELLS),xprop_tb) \
	  > $(CHECKS_DIR)/bad/xprop.log 2>&1 || true
	grep 'xprop: FAIL' $(CHECKS_DIR)/bad/xprop.log

# Every regional gate enable against the lane-map decode, every cycle, in each run of the testbench. The
# check reads the enables inside the design, which the sign-off command's bench may not, so it runs here.
GATE_BENCH_DESIGN ?= design.json
GATE_BENCH ?= tb/falsterbo_lea_tb.sv
GATE_BENCH_RUNS = $(shell python3 -c 'import json; print(*[run.replace(" ", ",") for run in json.load(open("$(GATE_BENCH_DESIGN)"))["bench"]["plusargs"]])')
gate_bench_sources = +define+GATE_ENABLE_CHECK $(1) $(MACRO_MODELS) tb/BUFx4_ASAP7_75t_L.sv tb/ICGx1_ASAP7_75t_R.sv $(GATE_BENCH)
comma = ,

# $(1) log, $(2) RTL files, $(3) the run's plusargs joined by commas, $(4) ! where the run must fail
define gate_bench_run
	$(call simulate,$(call gate_bench_sources,$(2)) $(subst $(comma), ,$(3)),,falsterbo_lea_tb) > $(1).log 2>&1 || true
	tail -1 $(1).log
	$(4) grep -q '^BENCH PASS' $(1).log

endef

.PHONY: check-gate-bench check-gate-bench-bad
check-gate-bench:
	@mkdir -p $(CHECKS_DIR)/gate_bench
	$(foreach run,$(GATE_BENCH_RUNS),$(call gate_bench_run,$(CHECKS_DIR)/gate_bench/$(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(run)))),$(RTL_FILES),$(run),))

# lane 3's flush_active stuck at 1 where the lane map reads it, a mutant that the release 1.0 draw left alive
check-gate-bench-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	patch -s -o - rtl/falsterbo_lea.sv tests/cases/checks_gate_flush_lane3.patch > $(CHECKS_DIR)/bad/falsterbo_lea.sv
	$(call gate_bench_run,$(CHECKS_DIR)/bad/gate_bench,$(subst rtl/falsterbo_lea.sv,$(CHECKS_DIR)/bad/falsterbo_lea.sv,$(RTL_FILES)),+test=trace_idle,!)

# The bench allows twelve runs, so the run of the stream drop trigger is an extra bench of the sign-off
# configuration, which the command runs only for coverage and mutants. It is judged here with the simulator.
DROP_TRIGGER_RUN = +test=drop_trigger

.PHONY: check-drop-trigger check-drop-trigger-mutant
check-drop-trigger:
	@mkdir -p $(CHECKS_DIR)/gate_bench
	$(call gate_bench_run,$(CHECKS_DIR)/gate_bench/drop_trigger,$(RTL_FILES),$(DROP_TRIGGER_RUN),)

# a mutant of the trigger that ignores the up direction's drops must fail that run
check-drop-trigger-mutant:
	@mkdir -p $(CHECKS_DIR)/bad
	patch -s -o - rtl/trace_trigger.sv tests/cases/mutant_drop_trigger_up.patch > $(CHECKS_DIR)/bad/trace_trigger.sv
	$(call gate_bench_run,$(CHECKS_DIR)/bad/drop_trigger,$(subst rtl/trace_trigger.sv,$(CHECKS_DIR)/bad/trace_trigger.sv,$(RTL_FILES)),$(DROP_TRIGGER_RUN),!)

# Runs of the port testbench, which sees the design at its ports only: single stream drops placed to the cycle
# against the trace windows on the 3+1 and the 1+3 link, a pair of good markers in one window after a dropped
# candidate on every lane, and a control reset swept across the core cycle that executes a command. The sign-off
# command takes them as an extra bench, for coverage and mutants. The reset sweep shows its fault only in the
# timing simulations, where these runs run again on the hand-off netlist.
PORT_BENCH = tb/falsterbo_lea_port_tb.sv
PORT_DROP_RUNS = drop_cycle drop_cycle_turned
PORT_RUNS = $(PORT_DROP_RUNS) marker_pair

# lane turns and markers checked codeword by codeword against the reference model: good markers in a leaving
# lane's last slot, a stale marker before a retraining gap, a candidate across a gap, damaged transition markers,
# a lock on the last slot of a leaving lane that a lane reset left unlocked, a stale marker at offset 0 after a
# lane reset, damaged transition markers on every lane of a gaining direction, a round of damaged alignment
# markers in a skewed direction, short pauses after the markers of a candidate at offset 0, and damaged
# transition markers of a direction that a lane joins while it is still in the other direction's map
PORT_MODEL_RUNS = leave_slot stale_relock late_lock damaged_transition leave_lock stale_window damaged_gain \
  damaged_round offset0_pause turn_repeats
PORT_RUNS += $(PORT_MODEL_RUNS) ctl_reset_sweep
port_bench_sources = $(1) $(MACRO_MODELS) tb/BUFx4_ASAP7_75t_L.sv tb/ICGx1_ASAP7_75t_R.sv $(PORT_BENCH)

# $(1) log, $(2) RTL files, $(3) run, $(4) FAIL where the run must end in BENCH FAIL, $(5) further plusargs
define port_run
	$(call simulate,$(call port_bench_sources,$(2)) +test=$(3) $(5),,falsterbo_lea_port_tb) > $(1).log 2>&1 || true
	tail -1 $(1).log
	grep -q '^BENCH $(or $(4),PASS)' $(1).log

endef

# $(1) mutant, a patch in tests/cases, $(2) the RTL file that it changes
define port_drop_mutant
	patch -s -o - rtl/$(2) tests/cases/$(1).patch > $(CHECKS_DIR)/bad/port/$(1).sv
	$(foreach run,$(PORT_DROP_RUNS),$(call port_run,$(CHECKS_DIR)/bad/port/$(1)_$(run),$(subst rtl/$(2),$(CHECKS_DIR)/bad/port/$(1).sv,$(RTL_FILES)),$(run),FAIL))
endef

# the drop event without one of its terms, and the drop's freeze request a cycle late
PORT_DROP_MUTANTS = mutant_drop_result:stream_out.sv mutant_drop_first_beat:stream_out.sv \
  mutant_drop_discarding:stream_out.sv mutant_drop_request_late:trace_trigger.sv
LANE2_MUTANT_FILES = $(subst rtl/falsterbo_lea.sv,$(CHECKS_DIR)/bad/port/falsterbo_lea.sv,$(subst \
  rtl/lane_front_end.sv,$(CHECKS_DIR)/bad/port/lane_front_end.sv,$(RTL_FILES)))

.PHONY: check-port-runs check-port-runs-mutants check-port-runs-bounded
check-port-runs:
	@mkdir -p $(CHECKS_DIR)/port
	$(foreach run,$(PORT_RUNS),$(call port_run,$(CHECKS_DIR)/port/$(run),$(RTL_FILES),$(run),))

# Each drop mutant must fail both drop runs and the candidate survivor in lane 2's front end alone the marker run.
# A lane map that releases a set of repeats alone while a lane is out of the map must fail both runs of damaged
# transition markers, and one that takes every lane's lock in place of its lock since it was mapped the run of a
# lane that joins while it is still in the other direction's map. A front end that takes a single-marker lock at
# offset 0 of the first window after a gap must fail the stale window run, and one that takes a third marker's
# lock there the pause run.
check-port-runs-mutants:
	@mkdir -p $(CHECKS_DIR)/bad/port
	$(foreach mutant,$(PORT_DROP_MUTANTS),$(call port_drop_mutant,$(word 1,$(subst :, ,$(mutant))),$(word 2,$(subst :, ,$(mutant)))))
	patch -s -o - rtl/lane_front_end.sv tests/cases/mutant_front_end_candidate_lane2.patch > $(CHECKS_DIR)/bad/port/lane_front_end.sv
	patch -s -o - rtl/falsterbo_lea.sv tests/cases/mutant_front_end_candidate_lane2_select.patch \
	  > $(CHECKS_DIR)/bad/port/falsterbo_lea.sv
	$(call port_run,$(CHECKS_DIR)/bad/port/front_end_candidate_lane2,$(LANE2_MUTANT_FILES),marker_pair,FAIL)
	patch -s -o - rtl/lane_map.sv tests/cases/mutant_lane_map_free_lane.patch > $(CHECKS_DIR)/bad/port/lane_map.sv
	$(foreach run,damaged_transition damaged_gain,$(call port_run,$(CHECKS_DIR)/bad/port/lane_map_free_lane_$(run),$(subst \
	  rtl/lane_map.sv,$(CHECKS_DIR)/bad/port/lane_map.sv,$(RTL_FILES)),$(run),FAIL))
	patch -s -o - rtl/lane_map.sv tests/cases/mutant_lane_map_locked_only.patch > $(CHECKS_DIR)/bad/port/lane_map.sv
	$(call port_run,$(CHECKS_DIR)/bad/port/lane_map_locked_only_turn_repeats,$(subst \
	  rtl/lane_map.sv,$(CHECKS_DIR)/bad/port/lane_map.sv,$(RTL_FILES)),turn_repeats,FAIL)
	patch -s -o - rtl/lane_front_end.sv tests/cases/mutant_front_end_gap_single.patch > $(CHECKS_DIR)/bad/port/lane_front_end.sv
	$(call port_run,$(CHECKS_DIR)/bad/port/front_end_gap_single_stale_window,$(subst \
	  rtl/lane_front_end.sv,$(CHECKS_DIR)/bad/port/lane_front_end.sv,$(RTL_FILES)),stale_window,FAIL)
	patch -s -o - rtl/lane_front_end.sv tests/cases/mutant_front_end_gap_third.patch > $(CHECKS_DIR)/bad/port/lane_front_end.sv
	$(call port_run,$(CHECKS_DIR)/bad/port/front_end_gap_third_offset0_pause,$(subst \
	  rtl/lane_front_end.sv,$(CHECKS_DIR)/bad/port/lane_front_end.sv,$(RTL_FILES)),offset0_pause,FAIL)

# The drop runs with +bounded, which starts both directions in the bounds that the timing simulations fall back on
# once arrivals leave the calibration. Those bounds allow a freeze request one cycle late, so two mutants pass them
# and are left out: mutant_drop_first_beat, whose request comes with the second beat, in both runs, and
# mutant_drop_request_late in drop_cycle_turned.
PORT_BOUNDED_MUTANTS = mutant_drop_result:stream_out.sv:drop_cycle mutant_drop_result:stream_out.sv:drop_cycle_turned \
  mutant_drop_discarding:stream_out.sv:drop_cycle mutant_drop_discarding:stream_out.sv:drop_cycle_turned \
  mutant_drop_request_late:trace_trigger.sv:drop_cycle

# $(1) mutant, $(2) the RTL file that it changes, $(3) run
define port_bounded_mutant
	patch -s -o - rtl/$(2) tests/cases/$(1).patch > $(CHECKS_DIR)/bad/port_bounded/$(1).sv
	$(call port_run,$(CHECKS_DIR)/bad/port_bounded/$(1)_$(3),$(subst rtl/$(2),$(CHECKS_DIR)/bad/port_bounded/$(1).sv,$(RTL_FILES)),$(3),FAIL,+bounded)
endef

check-port-runs-bounded:
	@mkdir -p $(CHECKS_DIR)/port_bounded $(CHECKS_DIR)/bad/port_bounded
	$(foreach run,$(PORT_DROP_RUNS),$(call port_run,$(CHECKS_DIR)/port_bounded/$(run),$(RTL_FILES),$(run),,+bounded))
	$(foreach mutant,$(PORT_BOUNDED_MUTANTS),$(call port_bounded_mutant,$(word 1,$(subst :, ,$(mutant))),$(word \
	  2,$(subst :, ,$(mutant))),$(word 3,$(subst :, ,$(mutant)))))
