# SIMULATOR OF THE OWN CHECKS
# Four-state and event-driven, on one thread so that two checks can run side by side.
OWN_SIMULATOR = tools/own_poppy_sim.sh

# RANDOM START
# The design instance runs in two states and starts from values drawn from
# the seed: every register, reset or not, and the SRAM models' arrays below
# it. The testbench stays in four states, and an unknown that it drives into
# the design reads as 0 there.
OWN_RANDOM_START = --two-state=random:$(1) --two-state-module $(TOP)
