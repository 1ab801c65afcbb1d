# -----------------------------------------------------------------------------
# checks_tools.mk    Simulator commands of the project checks
# -----------------------------------------------------------------------------

# Four-state event simulation, compiled and run at once
SIMULATE_4STATE := poppy sim --threads 3 -nospecify

# Netlists carry no time unit, and without the override the simulator counts
# its time options in femtoseconds. Every time given to it is in picoseconds.
SIMULATE_NETLIST := poppy sim --threads 3 -nospecify --timescale-override 1ns/1ps

# The simulator's option that defines a macro for the bench, put before each
# name
SIMULATE_DEFINE := -D
