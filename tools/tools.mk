# Tool command lines

# Synthesis
SYNTH_THREADS := 3
SYNTH = gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)

# Equivalence check, run from the folder above its job, with the threads written into it
EQUIV = eqcheck --config
EQUIV_LAYOUT = gatesyn tools/equiv_layout.tcl -threads $(SYNTH_THREADS)

# Place and route, with OpenROAD's command line
PNR = laypnr -no_init -exit

# Simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Registers that a functional ECO changes, by equivalence of the two syntheses
ECO_COMPARE = python3 tools/eco_compare.py --threads $(SYNTH_THREADS)

# Messages of the tools that the make recipes pick out of their logs
SYNTH_LOG_MESSAGES := FLOW-04[0-2]
PNR_LOG_MESSAGES := GRT-9038|DRT-0199|DRT-9903|LPN-0001\] (clock_tree|global_route|detailed_route|repair_timing)
PNR_ROUTE_LOG_MESSAGES := GRT-0(096|101)|DRT-9[0-9]+.*violations
