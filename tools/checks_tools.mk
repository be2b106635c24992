# The simulator and the layout tool's timer, as the project's own checks run them.
CHECK_SIMULATOR := tools/checks_sim.sh
CHECK_TIMER := tools/checks_layout.sh
