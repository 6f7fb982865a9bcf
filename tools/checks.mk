# Simulator commands of the project's own checks

SIM_TOOL ?= poppy
SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(OWN_THREADS)
