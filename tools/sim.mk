# Simulator command for the project's own checks. The scripts fill in {files}, {top} and {plusargs}.
SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
export SIM_COMMAND = $(SIM_TOOL) sim -f {files} --top {top} --seed $(SIM_SEED) -nospecify --threads $(SIM_THREADS) {plusargs}
