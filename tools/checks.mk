# Simulator command lines of the project's own checks; the rules are in scripts/checks.mk

CHECK_SIMULATOR ?= poppy
CHECK_THREADS ?= 2

# RTL in four states, every register unknown at the start: $(call CHECK_SIMULATE,FILE_LIST,TOP)
CHECK_SIMULATE = $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps -f $(1) --top $(2)

# A netlist with the kit's cell models, their timing paths and checks off, and the bench
# includes from one folder: $(call CHECK_SIMULATE_NETLIST,FILE_LIST,TOP,INCLUDE_FOLDER)
CHECK_SIMULATE_NETLIST = $(call CHECK_SIMULATE,$(1),$(2)) -nospecify -I $(3)

.PHONY: check-tools
check-tools:
	@command -v $(CHECK_SIMULATOR) > /dev/null || { echo "FAIL  missing simulator $(CHECK_SIMULATOR)"; exit 1; }

# Flat timing of the top and its partitions in the layout tool's timer
CHECK_TIMER ?= $(LAYOUT_EXE)
CHECK_TIME = $(CHECK_TIMER) -exit
