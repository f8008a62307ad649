# four-state simulation: sources, cell libraries, top
simulate = poppy sim --seed 1 --threads $(THREADS) $(1) $(addprefix -v ,$(2)) --top $(3)

# netlist simulation with the kit's cells, their timing paths and checks off; the scan script fills in {files} and {top}
SIMULATE_NETLIST = poppy sim -nospecify --seed 1 --threads $(THREADS) -f {files} --top {top}

# netlist simulation with an SDF, filled in by the timing script; the registers without a reset start from random
# values as in silicon, and timing checks are reported but leave the registers alone, because the synchronizers
# take asynchronous data by design
SIMULATE_TIMING = poppy sim --seed 1 --threads 1 -initreg random:1 +no_notifier -sdf_port_wires +define+PORT_LATENCY \
  -f {files} --top {top} -sdf {delays}:{scope}={sdf} -tchk_report {report}
TIMING_ANNOTATED = ^\[sdf\] .* cells (?P<cells>[0-9]+)/[0-9]+ matched .* IOPATH (?P<paths_total>[0-9]+) \((?P<paths>[0-9]+) applied\); INTERCONNECT/PORT [0-9]+ \((?P<wires>[0-9]+) applied.* TIMINGCHECK (?P<checks_total>[0-9]+) \((?P<checks>[0-9]+) applied\)

# sequential equivalence of an RTL unit with a gate-level copy of a mutant of it
EQUIVALENCE_MUTANT = python3 tools/eqcheck/mutant.py

# the layout tool's line for the hold buffers that one repair inserted
HOLD_REPAIR_MESSAGE = (?:Inserted|the design rule repair inserted) (?P<count>[0-9]+) hold buffers
