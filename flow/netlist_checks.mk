# Sustained workload and its power on the final netlists, and the hand-off
# Liberty against flat timing. None of them runs in CI.

WORKLOAD_THREADS ?= 4
workload_top_netlist ?= $(BUILD)/rxdsp/final.v
workload_tile_netlist ?= $(BUILD)/lane_tile/final.v

.PHONY: workload-gates workload-power workload-bad liberty-check liberty-check-bad
workload-gates:
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(WORKLOAD_THREADS) \
	  tests/workload_gates/run.sh $(workload_top_netlist) $(workload_tile_netlist)

workload-power:
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIB)" \
	  TOP_NETLIST=$(workload_top_netlist) TILE_NETLIST=$(workload_tile_netlist) tests/workload_gates/power.sh

workload-bad:
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(WORKLOAD_THREADS) tests/cases/workload_bad/run_bad.sh

liberty-check: rxdsp-early-views
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(SRAM_LIB)" flow/liberty_check.sh

liberty-check-bad:
	BUILD=$(BUILD) tests/cases/liberty_bad/run_bad.sh
