# Tool commands for the project's own checks

CHECK_THREADS ?= 4

# Equivalence of a netlist with the RTL
EQUIV_CHECK = tools/equivalence.sh
EQUIV_BUDGET_S ?= 1800

# Four-state simulation
SIMULATE = tools/simulate.sh
SIM_TIMEOUT_S ?= 900

# Two-state testbench build, from Verilator's options
BENCH_VERILATE ?= poppy verilate
BENCH_VERILATE_VERSION = poppy verilate --version
