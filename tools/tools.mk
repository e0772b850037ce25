# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl with the settings in its environment
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Floorplan to placement: laypnr runs each flow/ script as OpenROAD Tcl
PNR := laypnr
# Its own commands that the flow needs stand in pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence: eqcheck against gatesyn's reference of the RTL
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh
GATESIM_RUN = tools/gatesim.sh

# Testbench runs of their own, such as the elastic-buffer measurement
BENCH_RUN = tools/bench_sim.sh

# Workload run with an activity dump, for the flow's power report
POWER_SIM_RUN = tools/power_sim.sh
