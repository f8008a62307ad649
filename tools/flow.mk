# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# synthesis of an ECO's patched RTL, like a reference run of the release's
SYNTHESIZE_ECO = gatesyn tools/synth_eco.tcl

# floorplan, placement and the reports on them
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# layout pictures
VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# equivalence of a netlist of the flow with the RTL
EQUIVALENCE = python3 tools/eqcheck/run.py --threads $(THREADS)

# equivalence of two synthesized netlists of the design, register by register
EQUIVALENCE_NETLISTS = python3 tools/eqcheck/netlists.py --threads $(THREADS)
