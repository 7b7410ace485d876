# Simulator of the checks
CHECK_SIM := tools/check_sim.sh
