TIMING_DIR ?= $(BUILD)/timing_sim
TIMING_CORNERS = SS FF
TIMING_TESTS ?= trace reset_min reset_core histogram reset_lane reset_ctl drop_order drop_trigger
TIMING_JOBS ?= $(THREADS)

# testbench and the folder of its cases; the port testbench's runs follow the main ones
TIMING_BENCH ?= tb/falsterbo_lea_tb.sv
TIMING_CASES ?= tests/cases

# final layout, its hand-off netlist and the clock reports of the views
TIMING_DEF ?= $(FINAL_DEF)
TIMING_SPEF ?= $(FINAL_SPEF)
TIMING_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
TIMING_CLOCKS_DIR ?= $(VIEWS_DIR)

# SS takes the late delays with lane data at the end of their input delay window, FF the early ones at its start
TIMING_DELAYS_SS = max
TIMING_DELAYS_FF = min
TIMING_LANE_INPUT_SS = 0.400
TIMING_LANE_INPUT_FF = 0.060

# Timing checks may fail only at the first stages of the synchronizers and at the reset synchronizers, whose
# data are asynchronous to their clock.
TIMING_ASYNCHRONOUS = *.stage1* *_reset.meta* *_reset.rst*

# A reset assertion reaches the data inputs of the synchronously reset registers at any point of their cycle,
# so their checks may fail within one clk_ctl period of it. The reset holds for later edges. The control reset
# leaves the core running, so after it only the clk_ctl registers may fail, and the script traces each failing
# register's clock in the netlist to tell them apart.
TIMING_RESET_WINDOW = 1.778
TIMING_RESET_DOMAINS = rst_ctl_n=clk_ctl
TIMING_GENERATED = clk_ctl=u_clk_div

.PHONY: reset-fall timing-sim $(foreach corner,$(TIMING_CORNERS),timing-sim-$(corner))

timing-sim: $(foreach corner,$(TIMING_CORNERS),timing-sim-$(corner))

$(TIMING_DIR)/$(DESIGN)_%.sdf: $(TIMING_DEF) $(TIMING_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	IN_DEF=$(TIMING_DEF) IN_SPEF=$(TIMING_SPEF) OUT_SDF=$@ SDF_CORNER=$* SDF_LIB_FILES="$(call lib_files,$*)" \
	  $(LAYOUT) scripts/write_sdf.tcl 2>&1 | tee $(LOG_DIR)/sdf_$*.log

$(TIMING_DIR)/cells.v: $(TIMING_NETLIST) scripts/timing_cells.py
	@mkdir -p $(@D)
	python3 scripts/timing_cells.py $(TIMING_NETLIST) --cells $(CELL_MODELS) --out $@

# $(1) corner, $(2) its SDF, $(3) the register patterns whose timing checks may fail
timing_args = --netlist $(TIMING_NETLIST) --sdf $(2) --corner $(1) --delays $(TIMING_DELAYS_$(1)) \
  --clock-report $(TIMING_CLOCKS_DIR)/$(DESIGN)_clocks_$(1).txt --lane-input $(TIMING_LANE_INPUT_$(1)) \
  --cells $(TIMING_DIR)/cells.v --models $(MACRO_MODELS) --bench $(TIMING_BENCH) --tests $(TIMING_TESTS) \
  --simulator "$(SIMULATE_TIMING)" --annotated '$(TIMING_ANNOTATED)' --asynchronous '$(3)' \
  --reset-window $(TIMING_RESET_WINDOW) --reset-domains $(TIMING_RESET_DOMAINS) --generated $(TIMING_GENERATED) \
  --liberty $(CHECK_LIBS) --plusargs +cases=$(TIMING_CASES) \
  --jobs $(TIMING_JOBS) --work $(TIMING_DIR)/$(1)

# The port runs start even when a run of the main testbench fails, and the target fails if either part does.
$(foreach corner,$(TIMING_CORNERS),timing-sim-$(corner)): timing-sim-%: $(TIMING_DIR)/$(DESIGN)_%.sdf $(TIMING_DIR)/cells.v
	status=0; \
	python3 scripts/timing_sim.py $(call timing_args,$*,$<,$(TIMING_ASYNCHRONOUS)) 2>&1 | tee $(LOG_DIR)/timing_sim_$*.log \
	  || status=1; \
	python3 scripts/timing_sim.py $(subst $(TIMING_DIR)/$*,$(TIMING_DIR)/port_$*,$(subst --bench $(TIMING_BENCH) --tests $(TIMING_TESTS),--bench $(PORT_BENCH) --top falsterbo_lea_port_tb --tests $(PORT_RUNS),$(call timing_args,$*,$<,$(TIMING_ASYNCHRONOUS)))) \
	  2>&1 | tee $(LOG_DIR)/timing_sim_port_$*.log || status=1; \
	exit $$status

# The SS logs judged again must fail with the reset synchronizers as the only asynchronous registers, against
# the FF file, whose path count differs, and with a check of a counters register added just after the control
# reset of the reset_ctl run.
BAD_CTL_DIR = $(TIMING_DIR)/bad_ctl_reset
bad_ctl_args = $(subst --tests $(TIMING_TESTS),--tests reset_ctl,$(subst $(TIMING_DIR)/SS,$(BAD_CTL_DIR),$(call \
  timing_args,SS,$(TIMING_DIR)/$(DESIGN)_SS.sdf,$(TIMING_ASYNCHRONOUS))))

.PHONY: timing-sim-bad
timing-sim-bad:
	$(call expect_fail,python3 scripts/timing_sim.py $(call timing_args,SS,$(TIMING_DIR)/$(DESIGN)_SS.sdf,*_reset.*) \
	  --judge-only > $(TIMING_DIR)/bad_patterns.txt)
	grep -q 'timing check at .*stage1' $(TIMING_DIR)/bad_patterns.txt
	$(call expect_fail,python3 scripts/timing_sim.py $(call timing_args,SS,$(TIMING_DIR)/$(DESIGN)_FF.sdf,$(TIMING_ASYNCHRONOUS)) \
	  --judge-only > $(TIMING_DIR)/bad_sdf.txt)
	grep -q 'paths annotated' $(TIMING_DIR)/bad_sdf.txt
	mkdir -p $(BAD_CTL_DIR)
	cp $(TIMING_DIR)/SS/reset_ctl.log $(TIMING_DIR)/SS/reset_ctl.status $(TIMING_DIR)/SS/reset_ctl_checks.tsv $(BAD_CTL_DIR)
	register=$$(grep -o -m1 '\\u_counters\.[^ ]*\$$_[A-Z0-9_]*_ ' $(TIMING_NETLIST) | tr -d '\\ '); \
	  test -n "$$register" && \
	  awk -v register="$$register" '/^reset: rst_ctl_n asserted at/ { at = $$5 } \
	    END { printf "%d\tfalsterbo_lea_tb.dut.%s\tbad\t$$setup\t%d\t%d\t20\t10\n", at * 1000 + 100, register, \
	    at * 1000 + 110, at * 1000 + 100 }' $(BAD_CTL_DIR)/reset_ctl.log >> $(BAD_CTL_DIR)/reset_ctl_checks.tsv
	$(call expect_fail,python3 scripts/timing_sim.py $(bad_ctl_args) --judge-only > $(TIMING_DIR)/bad_ctl_reset.txt)
	grep -q 'timing check at u_counters\..*after rst_ctl_n (clk_core)' $(TIMING_DIR)/bad_ctl_reset.txt
	$(call expect_fail,IN_DEF=$(TIMING_DEF) IN_SPEF=$(TIMING_SPEF) SDF_CORNER=SS SDF_LIB_FILES="$(call lib_files,SS)" \
	  REPORT=$(TIMING_DIR)/bad_reset_fall.txt RESET_FALL_BOUND=0.3 RESET_FALL_STREAM_BOUND=0.2 \
	  $(LAYOUT) scripts/reset_fall.tcl > $(TIMING_DIR)/bad_reset_fall.log 2>&1)
	grep -q 'over the bound' $(TIMING_DIR)/bad_reset_fall.log

# Latest fall of each reset-gated output at SS, held to the interface's bounds: for the stream valid outputs
# the 888.89 ps bound of the reset inputs less the 445 ps output delay, for the register port 0.8 ns.
RESET_FALL_STREAM_BOUND = 0.4438
RESET_FALL_BOUND = 0.8

reset-fall: $(TIMING_DIR)/reset_fall_SS.txt

$(TIMING_DIR)/reset_fall_%.txt: $(TIMING_DEF) $(TIMING_SPEF) scripts/reset_fall.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	IN_DEF=$(TIMING_DEF) IN_SPEF=$(TIMING_SPEF) SDF_CORNER=$* SDF_LIB_FILES="$(call lib_files,$*)" REPORT=$@ \
	  RESET_FALL_BOUND=$(RESET_FALL_BOUND) RESET_FALL_STREAM_BOUND=$(RESET_FALL_STREAM_BOUND) \
	  $(LAYOUT) scripts/reset_fall.tcl 2>&1 | tee $(LOG_DIR)/reset_fall_$*.log
