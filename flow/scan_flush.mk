# Scan shift simulation of the final netlists, tile first. Both levels run
# even when the tile fails, and either failure fails the target.
lane_tile_SCAN_NETLIST ?= $(BUILD)/lane_tile/final.v
rxdsp_SCAN_NETLIST ?= $(BUILD)/rxdsp/final.v

.PHONY: scan-flush
scan-flush:
	@status=0; \
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  tests/scan/run.sh lane_tile $(lane_tile_SCAN_NETLIST) || status=1; \
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  tests/scan/run.sh rxdsp $(rxdsp_SCAN_NETLIST) $(lane_tile_SCAN_NETLIST) || status=1; \
	exit $$status
