# Tool command lines

# Synthesis
SYNTH_THREADS := 3
SYNTH = gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)

# Equivalence check, run from the folder above its job, with the threads that synthesis wrote into it
EQUIV = eqcheck --config

# Place and route, with OpenROAD's command line
PNR = laypnr -no_init -exit

# Simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate
