# Flat timing of rxdsp with its lane tiles, at SS and FF in both modes

FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_THREADS ?= 1
flat_timing_env = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIB)" \
  JOBS=$(FLAT_TIMING_JOBS) THREADS=$(FLAT_TIMING_THREADS)

.PHONY: flat-timing flat-timing-tile flat-timing-dev flat-timing-bad
flat-timing:
	$(flat_timing_env) flow/flat_timing.sh

# The tile alone on its own final netlist and parasitics
flat-timing-tile:
	$(flat_timing_env) DESIGN=lane_tile OUT=$(BUILD)/flat_timing/lane_tile flow/flat_timing.sh

# Netlists of the placed databases, without parasitics, to work on the script
flat-timing-dev:
	$(flat_timing_env) DEV=1 flow/flat_timing.sh

flat-timing-bad:
	BUILD=$(BUILD) tests/cases/flat_timing_bad/run_bad.sh
