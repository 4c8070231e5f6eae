# Simulator of the project's own checks

# Four-state simulation, compiled and run in one command
SIM_THREADS ?= 4
SIM ?= poppy sim
SIM_FLAGS ?= --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_TOP ?= --top

# Gate-level runs use the cells' function without their timing.
SIM_GATE_FLAGS ?= -nospecify
