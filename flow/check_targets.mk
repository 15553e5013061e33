# Targets of the specification that the signoff command does not measure,
# checked on the final databases, netlists and signoff reports

TARGETS_OUT ?= $(BUILD)/targets
TARGETS_THREADS ?= 2
TARGETS_LEVELS := lane_tile rxdsp
TARGETS_MODES ?= func shift
TARGETS_CORNERS ?= ss ff

lane_tile_TARGETS_FLOORPLAN ?= $(BUILD)/lane_tile/floorplan.odb
rxdsp_TARGETS_FLOORPLAN ?= $(BUILD)/rxdsp/floorplan.odb
lane_tile_TARGETS_DB ?= $(BUILD)/lane_tile/final.odb
rxdsp_TARGETS_DB ?= $(BUILD)/rxdsp/final.odb
lane_tile_TARGETS_NETLIST ?= $(BUILD)/lane_tile/final.v
rxdsp_TARGETS_NETLIST ?= $(BUILD)/rxdsp/final.v
lane_tile_TARGETS_REPORT ?= $(BUILD)/signoff/lane_tile/report.json
rxdsp_TARGETS_REPORT ?= $(BUILD)/signoff/rxdsp/report.json
# $(call targets_spef,LEVEL,CORNER)
targets_spef = $(BUILD)/$(1)/final_$(2).spef

targets_check = flow/targets/run_check.sh $(TARGETS_OUT) $(1) env
targets_openroad = $(OPENROAD) -threads $(TARGETS_THREADS)
targets_netlists = TARGETS_OUT=$(TARGETS_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  TILE_NETLIST=$(lane_tile_TARGETS_NETLIST) TOP_NETLIST=$(rxdsp_TARGETS_NETLIST)

# Every check runs, and any that fails or cannot run fails the target
.PHONY: check-targets
check-targets:
	@mkdir -p $(TARGETS_OUT)
	@rm -f $(TARGETS_OUT)/summary.txt
	@status=0; \
	$(foreach level,$(TARGETS_LEVELS), \
	  $(call targets_check,utilization_$(level)) LEVEL=$(level) DB=$($(level)_TARGETS_FLOORPLAN) \
	    $(targets_openroad) flow/targets/utilization.tcl || status=1; \
	  $(call targets_check,slvt_$(level)) LEVEL=$(level) DB=$($(level)_TARGETS_DB) \
	    $(targets_openroad) flow/targets/slvt.tcl || status=1; \
	  $(call targets_check,pins_$(level)) LEVEL=$(level) DB=$($(level)_TARGETS_DB) \
	    $(targets_openroad) flow/targets/pin_sides.tcl || status=1;) \
	$(call targets_check,channels) DB=$(rxdsp_TARGETS_DB) $(targets_openroad) flow/targets/channels.tcl || status=1; \
	$(call targets_check,outline) DB=$(rxdsp_TARGETS_DB) $(targets_openroad) flow/targets/outline.tcl || status=1; \
	$(call targets_check,ir_drop) TILE_REPORT=$(lane_tile_TARGETS_REPORT) TOP_REPORT=$(rxdsp_TARGETS_REPORT) \
	  $(PYTHON_EXE) flow/targets/ir_drop.py || status=1; \
	$(call targets_check,phase_loop) $(targets_netlists) $(PYTHON_EXE) flow/targets/phase_loop.py || status=1; \
	$(call targets_check,lane_paths) $(targets_netlists) $(PYTHON_EXE) flow/targets/lane_paths.py || status=1; \
	$(call targets_check,clock_gates) $(targets_netlists) $(PYTHON_EXE) flow/targets/clock_gates.py || status=1; \
	$(foreach level,$(TARGETS_LEVELS),$(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS), \
	  $(call targets_check,clock_slew_$(level)_$(mode)_$(corner)) $(call level_env,$(level)) \
	    THREADS=$(TARGETS_THREADS) MODE=$(mode) CORNER=$(corner) SDC=flow/$(level)_$(mode).sdc \
	    DB=$($(level)_TARGETS_DB) SPEF=$(call targets_spef,$(level),$(corner)) \
	    $(targets_openroad) flow/targets/clock_slew.tcl || status=1;))) \
	failed=$$(grep -c '^FAIL ' $(TARGETS_OUT)/summary.txt); \
	echo "check-targets: $$(grep -cE '^(PASS|FAIL) ' $(TARGETS_OUT)/summary.txt) items, $$failed failed" \
	  | tee -a $(TARGETS_OUT)/summary.txt; \
	exit $$status

# The checks against bad copies of the placed databases and netlists
.PHONY: check-targets-bad
check-targets-bad:
	BUILD=$(BUILD) TARGETS_OUT=$(TARGETS_OUT) tests/cases/targets_bad/run_bad.sh
