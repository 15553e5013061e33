# Prasiolite-RXDSP implementation flow

THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD ?= build
FLOW_DIR := $(CURDIR)/flow
# Stages named here run again even when their inputs are unchanged
FORCE ?=

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Sources
PACKAGES := rtl/rxdsp_pkg.sv rtl/rxdsp_tables_pkg.sv
TILE_RTL ?= $(PACKAGES) $(sort $(wildcard rtl/tile_*.sv)) rtl/lane_tile.sv
TOP_RTL ?= $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))

# Level settings
lane_tile_RTL = $(TILE_RTL)
lane_tile_BLACKBOXES =
lane_tile_SDC = flow/lane_tile_func.sdc
lane_tile_TOP_LAYER = M5
lane_tile_DENSITY = 0.62
lane_tile_PAD = 1
lane_tile_GPL_ARGS =
lane_tile_HOLD_BUFFERS = 40
lane_tile_HOLD_CELLS =
lane_tile_GRT_HOLD = 1
lane_tile_DPL_DISPLACEMENT = 100 40
lane_tile_CHAINS = clk 4
lane_tile_BLOCK_CHAINS =
lane_tile_MACRO_LEFS =
lane_tile_MACRO_LIBS_SS =
lane_tile_MACRO_LIBS_TT =
lane_tile_MACRO_LIBS_FF =

rxdsp_RTL = $(TOP_RTL)
rxdsp_BLACKBOXES = lane_tile fakeregfile_32x46
rxdsp_SDC = flow/rxdsp_func.sdc
rxdsp_TOP_LAYER = M7
# Timing-driven placement of the top diverges when it keeps the buffers of
# its trial repairs, so it keeps none. Repair after placement adds them.
rxdsp_DENSITY = 0.60
rxdsp_PAD = 1
rxdsp_GPL_ARGS = -keep_resize_below_overflow 0
# With the registers held in their regions the hold misses at the top are
# many and small (about 5,300 endpoints after the clock tree in run 017).
# A cap of 5% left 59 ps, and 15% ran out at 47 ps once the aclk tree was
# built below its tap and the branches balanced at 528 ps (run 019).
rxdsp_HOLD_BUFFERS = 25
# Hold repair at the top may also use the library's hold buffers, which the
# platform keeps out of repair with every other xp cell. Most of the top's
# hold misses are converter inputs at FF (about 87 ps each on 259 port
# registers in run 021), which a chain of ten BUFx2 covered; an HB4xp67
# gives about 41 ps at FF for 1.4 times a BUFx2's area, against 14 ps.
rxdsp_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
rxdsp_GRT_HOLD = 0
# Legalization may move a cell 35 um across, enough for a repair buffer over
# the middle of a tile to reach a channel, but not enough to leave a region
# for the next one (60 um or more), and any height. With 40 um of height
# it pushed 838 center cells across the tiles in run 017.
rxdsp_DPL_DISPLACEMENT = 35 110
rxdsp_CHAINS = clk 15 aclk 1
rxdsp_BLOCK_CHAINS = $(BUILD)/lane_tile/scan_chains.tsv
# The top is placed against the placed tile's views, and its clock tree and
# routing use the routed tile's
rxdsp_MACRO_LEFS = $(SRAM_LEF) $(BUILD)/lane_tile/place_views/lane_tile.lef
rxdsp_MACRO_LIBS_SS = $(SRAM_LIB) $(BUILD)/lane_tile/place_views/lane_tile_ss.lib
rxdsp_MACRO_LIBS_TT = $(SRAM_LIB) $(BUILD)/lane_tile/place_views/lane_tile_tt.lib
rxdsp_MACRO_LIBS_FF = $(SRAM_LIB) $(BUILD)/lane_tile/place_views/lane_tile_ff.lib
rxdsp_ROUTE_LIBS_SS = $(SRAM_LIB) $(BUILD)/lane_tile/views/lane_tile_ss.lib
rxdsp_ROUTE_LIBS_TT = $(SRAM_LIB) $(BUILD)/lane_tile/views/lane_tile_tt.lib
rxdsp_ROUTE_LIBS_FF = $(SRAM_LIB) $(BUILD)/lane_tile/views/lane_tile_ff.lib
lane_tile_ROUTE_LIBS_SS =
lane_tile_ROUTE_LIBS_TT =
lane_tile_ROUTE_LIBS_FF =

# Environment of every tool run for level $(1)
level_env = LEVEL=$(1) OUT=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) CLOCK_PERIOD_PS=909 \
  RTL_FILES="$($(1)_RTL)" BLACKBOXES="$($(1)_BLACKBOXES)" SDC=$($(1)_SDC) \
  TOP_LAYER=$($(1)_TOP_LAYER) PLACE_DENSITY=$($(1)_DENSITY) PLACE_PAD=$($(1)_PAD) GPL_ARGS="$($(1)_GPL_ARGS)" HOLD_BUFFERS=$($(1)_HOLD_BUFFERS) HOLD_CELLS="$($(1)_HOLD_CELLS)" GRT_HOLD=$($(1)_GRT_HOLD) DPL_DISPLACEMENT="$($(1)_DPL_DISPLACEMENT)" SCAN_CHAINS="$($(1)_CHAINS)" \
  BLOCK_CHAINS="$($(1)_BLOCK_CHAINS)" \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$(if $($(1)_MACRO_LIBS_SS),$(SRAM_LIB))" \
  MACRO_LIBS_SS="$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_TT="$($(1)_MACRO_LIBS_TT)" \
  MACRO_LIBS_FF="$($(1)_MACRO_LIBS_FF)"

OPENROAD = openroad -no_init -no_splash -exit
YOSYS = yosys -c

# A stage runs when the hash of its input files and the settings it reads
# differs from its stamp, so touching a file without changing it costs nothing.
# $(call stage,LEVEL,STAGE,INPUTS,COMMAND)
stage_settings = $(foreach name,$(stage_$(2)_settings),$(name)=$($(1)_$(name)))
stage_synth_settings = RTL BLACKBOXES
stage_floorplan_settings = MACRO_LEFS
stage_pdn_settings = MACRO_LEFS
stage_gplace_settings = SDC TOP_LAYER DENSITY PAD GPL_ARGS MACRO_LIBS_SS
stage_stitch_settings = CHAINS BLOCK_CHAINS
stage_place_settings = SDC TOP_LAYER MACRO_LIBS_SS DPL_DISPLACEMENT
stage_report_settings = SDC MACRO_LIBS_SS
stage_abstract_settings = SDC
stage_groute_settings = TOP_LAYER MACRO_LEFS
stage_image_settings =
stage_cts_settings = SDC TOP_LAYER HOLD_BUFFERS HOLD_CELLS ROUTE_LIBS_SS DPL_DISPLACEMENT
stage_grt_settings = SDC TOP_LAYER HOLD_BUFFERS HOLD_CELLS GRT_HOLD ROUTE_LIBS_SS DPL_DISPLACEMENT
stage_drt_settings = TOP_LAYER
stage_extract_settings =
stage_eco_round_settings = SDC TOP_LAYER HOLD_BUFFERS HOLD_CELLS ROUTE_LIBS_SS ROUTE_LIBS_FF DPL_DISPLACEMENT
stage_eco_settings = $(stage_eco_round_settings) ECO_REROUTE
stage_extract2_settings =
stage_eco2_settings = $(stage_eco_round_settings)
stage_extract3_settings =
stage_eco3_settings = $(stage_eco_round_settings)
stage_extract4_settings =
stage_eco4_settings = $(stage_eco_round_settings)
stage_extract5_settings =
stage_eco5_settings = $(stage_eco_round_settings)
stage_extract6_settings =
stage_eco6_settings = $(stage_eco_round_settings)
stage_extract7_settings =
stage_eco7_settings = $(stage_eco_round_settings)
stage_finish_settings = SDC ROUTE_LIBS_SS
stage_gds_settings = MACRO_LEFS
stage_image_final_settings =
stage_views_settings = SDC ROUTE_LIBS_SS ROUTE_LIBS_TT ROUTE_LIBS_FF
stage_early_views_settings = $(stage_views_settings)

define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$({ sha256sum $(3) && echo '$(call stage_settings,$(1),$(2))'; } | sha256sum | cut -c1-64) && \
	stamp=$(BUILD)/$(1)/$(2).stamp && \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -z "$(filter $(2),$(FORCE))" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp && echo "$(1) $(2): running, log $(BUILD)/$(1)/$(2).log" && start=$$(date +%s) && \
	  { $(call level_env,$(1)) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; } && \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s" && echo $$hash > $$stamp; \
	fi
endef

COMMON_TCL := flow/platform.tcl

.PHONY: all place groute ci-place clean
all: place groute
place: lane_tile-place lane_tile-abstract rxdsp-place
groute: lane_tile-groute rxdsp-groute

# lane_tile
.PHONY: lane_tile-synth lane_tile-floorplan lane_tile-pdn lane_tile-gplace lane_tile-place lane_tile-groute lane_tile-abstract
lane_tile-synth:
	$(call stage,lane_tile,synth,flow/synth.tcl $(TILE_RTL),$(YOSYS) flow/synth.tcl)
lane_tile-floorplan: lane_tile-synth
	$(call stage,lane_tile,floorplan,$(COMMON_TCL) flow/floorplan.tcl flow/scan.tcl flow/lane_tile.floorplan.tcl $(BUILD)/lane_tile/synth.v,$(OPENROAD) flow/floorplan.tcl)
lane_tile-pdn: lane_tile-floorplan
	$(call stage,lane_tile,pdn,$(COMMON_TCL) flow/pdn.tcl flow/lane_tile.pdn.tcl $(BUILD)/lane_tile/floorplan.odb,$(OPENROAD) flow/pdn.tcl)
lane_tile-gplace: lane_tile-pdn
	$(call stage,lane_tile,gplace,$(COMMON_TCL) flow/gplace.tcl flow/lane_tile_func.sdc $(BUILD)/lane_tile/pdn.odb,$(OPENROAD) flow/gplace.tcl)
	$(call stage,lane_tile,stitch,$(COMMON_TCL) flow/stitch.tcl flow/scan.tcl $(BUILD)/lane_tile/gplace.odb,$(OPENROAD) flow/stitch.tcl)
lane_tile-place: lane_tile-gplace
	$(call stage,lane_tile,place,$(COMMON_TCL) flow/place.tcl flow/repair.tcl flow/lane_tile_func.sdc $(BUILD)/lane_tile/stitch.odb,$(OPENROAD) flow/place.tcl)
	$(call stage,lane_tile,report,$(COMMON_TCL) flow/report.tcl flow/lane_tile_func.sdc $(BUILD)/lane_tile/place.odb,STAGE=place $(OPENROAD) flow/report.tcl)
	$(call stage,lane_tile,image,flow/image.tcl $(BUILD)/lane_tile/place.odb,STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)
lane_tile-groute: lane_tile-place
	$(call stage,lane_tile,groute,$(COMMON_TCL) flow/groute.tcl $(BUILD)/lane_tile/place.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)
lane_tile-abstract: lane_tile-place
	$(call stage,lane_tile,abstract,$(COMMON_TCL) flow/abstract.tcl flow/lane_tile_func.sdc $(BUILD)/lane_tile/place.odb,\
	  STAGE=place VIEWS=$(BUILD)/lane_tile/place_views sh -c 'for corner in ss tt ff; do CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done')

# rxdsp
.PHONY: rxdsp-synth rxdsp-floorplan rxdsp-pdn rxdsp-gplace rxdsp-place rxdsp-groute
rxdsp-synth:
	$(call stage,rxdsp,synth,flow/synth.tcl $(TOP_RTL),$(YOSYS) flow/synth.tcl)
rxdsp-floorplan: rxdsp-synth lane_tile-abstract
	$(call stage,rxdsp,floorplan,$(COMMON_TCL) flow/floorplan.tcl flow/scan.tcl flow/rxdsp.floorplan.tcl flow/rxdsp.regions.tcl flow/rxdsp.repeaters.tcl $(rxdsp_SDC) $(BUILD)/rxdsp/synth.v $(rxdsp_MACRO_LEFS) $(rxdsp_MACRO_LIBS_SS),$(OPENROAD) flow/floorplan.tcl)
rxdsp-pdn: rxdsp-floorplan
	$(call stage,rxdsp,pdn,$(COMMON_TCL) flow/pdn.tcl flow/rxdsp.pdn.tcl $(BUILD)/rxdsp/floorplan.odb,$(OPENROAD) flow/pdn.tcl)
rxdsp-gplace: rxdsp-pdn
	$(call stage,rxdsp,gplace,$(COMMON_TCL) flow/gplace.tcl flow/rxdsp.regions.tcl flow/rxdsp_func.sdc $(BUILD)/rxdsp/pdn.odb,$(OPENROAD) flow/gplace.tcl)
	$(call stage,rxdsp,stitch,$(COMMON_TCL) flow/stitch.tcl flow/scan.tcl flow/rxdsp.scan.tcl flow/rxdsp.regions.tcl flow/rxdsp.repeaters.tcl $(BUILD)/rxdsp/gplace.odb $(rxdsp_BLOCK_CHAINS),$(OPENROAD) flow/stitch.tcl)
rxdsp-place: rxdsp-gplace
	$(call stage,rxdsp,place,$(COMMON_TCL) flow/place.tcl flow/repair.tcl flow/rxdsp_func.sdc $(BUILD)/rxdsp/stitch.odb,$(OPENROAD) flow/place.tcl)
	$(call stage,rxdsp,report,$(COMMON_TCL) flow/report.tcl flow/rxdsp_func.sdc $(BUILD)/rxdsp/place.odb,STAGE=place $(OPENROAD) flow/report.tcl)
	$(call stage,rxdsp,image,flow/image.tcl $(BUILD)/rxdsp/place.odb,STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)

rxdsp-groute: rxdsp-place
	$(call stage,rxdsp,groute,$(COMMON_TCL) flow/groute.tcl $(BUILD)/rxdsp/place.odb,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)

# Clock tree to GDS and views, the same for both levels
route_env = MACRO_LIBS_SS="$($(1)_ROUTE_LIBS_SS)" MACRO_LIBS_TT="$($(1)_ROUTE_LIBS_TT)" MACRO_LIBS_FF="$($(1)_ROUTE_LIBS_FF)"
ASAP7_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
lane_tile_GDS = $(ASAP7_GDS)
rxdsp_GDS = $(ASAP7_GDS) $(BUILD)/lane_tile/final.gds
lane_tile_ROUTE_DEPS =
rxdsp_ROUTE_DEPS = lane_tile-views lane_tile-gds
# Scripts that the clock-tree stage sources for a level
lane_tile_CTS_SCRIPTS =
rxdsp_CTS_SCRIPTS = flow/rxdsp.clock.tcl flow/rxdsp.regions.tcl
# and the global-route stage
lane_tile_GRT_SCRIPTS =
rxdsp_GRT_SCRIPTS = flow/rxdsp.route_blockages.tcl flow/rxdsp.repeaters.tcl
# A level's own route ECO script, which sources the shared one
lane_tile_ECO_SCRIPTS =
rxdsp_ECO_SCRIPTS = flow/rxdsp.route_eco.tcl
# Nets that the first route ECO round routes again: those it changed, or
# every signal net from its guide. The top's rebuilt routes of runs 040 to
# 042 stalled at 9,000 to 12,000 violations when only the changed nets were
# routed again.
lane_tile_ECO_REROUTE = changed
rxdsp_ECO_REROUTE = all
# Later ECO rounds, for a level that names their scripts: the shared stage
# again, in the folder ecoN/, on the previous round's route (as ecoN/drt.odb),
# an extraction of it and the previous round's router report. The first
# script named is the one that runs.
lane_tile_ECO2_SCRIPTS =
rxdsp_ECO2_SCRIPTS = flow/rxdsp.route_eco2.tcl
lane_tile_ECO3_SCRIPTS =
rxdsp_ECO3_SCRIPTS = flow/rxdsp.route_eco3.tcl flow/rxdsp.route_eco2.tcl
lane_tile_ECO4_SCRIPTS =
rxdsp_ECO4_SCRIPTS = flow/rxdsp.route_eco4.tcl flow/rxdsp.route_eco3.tcl flow/rxdsp.route_eco2.tcl
lane_tile_ECO5_SCRIPTS =
rxdsp_ECO5_SCRIPTS = flow/rxdsp.route_eco5.tcl $(rxdsp_ECO4_SCRIPTS)
lane_tile_ECO6_SCRIPTS =
rxdsp_ECO6_SCRIPTS = flow/rxdsp.route_eco6.tcl $(rxdsp_ECO5_SCRIPTS)
lane_tile_ECO7_SCRIPTS =
rxdsp_ECO7_SCRIPTS = flow/rxdsp.route_eco7.tcl $(rxdsp_ECO6_SCRIPTS)
last_eco = $(lastword $(if $($(1)_ECO2_SCRIPTS),2) $(if $($(1)_ECO3_SCRIPTS),3) $(if $($(1)_ECO4_SCRIPTS),4) $(if $($(1)_ECO5_SCRIPTS),5) $(if $($(1)_ECO6_SCRIPTS),6) $(if $($(1)_ECO7_SCRIPTS),7))
routed = $(if $(call last_eco,$(1)),$(BUILD)/$(1)/eco$(call last_eco,$(1))/route.odb,$(BUILD)/$(1)/route.odb)
# $(call eco_inputs,PREVIOUS_FOLDER,FOLDER): the previous round's route and
# report, the detailed route's report if that round passed the route
# through unchanged
eco_inputs = mkdir -p $(2)/reports && cp $(1)/route.odb $(2)/drt.odb && \
  if cmp -s $(1)/route.odb $(1)/drt.odb; then report=drt_drc.rpt; else report=eco_drc.rpt; fi && \
  cp $(1)/reports/$$report $(2)/reports/drt_drc.rpt
eco2_inputs = $(call eco_inputs,$(BUILD)/$(1),$(BUILD)/$(1)/eco2)
STD_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
GDS_TOOLS = $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt

define back_end
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-image $(1)-views
$(1)-cts: $(1)-place $($(1)_ROUTE_DEPS)
	$$(call stage,$(1),cts,$(COMMON_TCL) flow/cts.tcl flow/repair.tcl $$($(1)_CTS_SCRIPTS) $$($(1)_SDC) $(BUILD)/$(1)/place.odb $$($(1)_ROUTE_LIBS_SS),$$(call route_env,$(1)) $(OPENROAD) flow/cts.tcl)
$(1)-grt: $(1)-cts
	$$(call stage,$(1),grt,$(COMMON_TCL) flow/route_global.tcl flow/repair.tcl $$($(1)_GRT_SCRIPTS) $$($(1)_SDC) $(BUILD)/$(1)/cts.odb,$$(call route_env,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_global.tcl)
$(1)-route: $(1)-grt
	$$(call stage,$(1),drt,$(COMMON_TCL) flow/route_detail.tcl $(BUILD)/$(1)/grt.odb,$$(call route_env,$(1)) $(OPENROAD) flow/route_detail.tcl)
	$$(call stage,$(1),extract,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/drt.odb,$(OPENROAD) flow/extract.tcl)
	$$(call stage,$(1),eco,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO_SCRIPTS) $(BUILD)/$(1)/drt.odb $(BUILD)/$(1)/drt.spef,$$(call route_env,$(1)) ECO_REROUTE=$$($(1)_ECO_REROUTE) $(OPENROAD) $$(firstword $$($(1)_ECO_SCRIPTS) flow/route_eco.tcl))
	$$(if $$($(1)_ECO2_SCRIPTS),$$(call stage,$(1),extract2,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/drt.odb $(BUILD)/$(1)/reports/eco_drc.rpt,\
	  $$(call eco2_inputs,$(1)) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco2 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO2_SCRIPTS),$$(call stage,$(1),eco2,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO2_SCRIPTS) $(BUILD)/$(1)/eco2/drt.odb $(BUILD)/$(1)/eco2/drt.spef $(BUILD)/$(1)/eco2/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco2 $(OPENROAD) $$($(1)_ECO2_SCRIPTS)))
	$$(if $$($(1)_ECO3_SCRIPTS),$$(call stage,$(1),extract3,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/eco2/route.odb $(BUILD)/$(1)/eco2/drt.odb $(BUILD)/$(1)/eco2/reports/eco_drc.rpt,\
	  $$(call eco_inputs,$(BUILD)/$(1)/eco2,$(BUILD)/$(1)/eco3) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco3 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO3_SCRIPTS),$$(call stage,$(1),eco3,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO3_SCRIPTS) $(BUILD)/$(1)/eco3/drt.odb $(BUILD)/$(1)/eco3/drt.spef $(BUILD)/$(1)/eco3/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco3 $(OPENROAD) $$(firstword $$($(1)_ECO3_SCRIPTS))))
	$$(if $$($(1)_ECO4_SCRIPTS),$$(call stage,$(1),extract4,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/eco3/route.odb $(BUILD)/$(1)/eco3/drt.odb $(BUILD)/$(1)/eco3/reports/eco_drc.rpt,\
	  $$(call eco_inputs,$(BUILD)/$(1)/eco3,$(BUILD)/$(1)/eco4) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco4 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO4_SCRIPTS),$$(call stage,$(1),eco4,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO4_SCRIPTS) $(BUILD)/$(1)/eco4/drt.odb $(BUILD)/$(1)/eco4/drt.spef $(BUILD)/$(1)/eco4/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco4 $(OPENROAD) $$(firstword $$($(1)_ECO4_SCRIPTS))))
	$$(if $$($(1)_ECO5_SCRIPTS),$$(call stage,$(1),extract5,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/eco4/route.odb $(BUILD)/$(1)/eco4/drt.odb $(BUILD)/$(1)/eco4/reports/eco_drc.rpt,\
	  $$(call eco_inputs,$(BUILD)/$(1)/eco4,$(BUILD)/$(1)/eco5) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco5 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO5_SCRIPTS),$$(call stage,$(1),eco5,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO5_SCRIPTS) $(BUILD)/$(1)/eco5/drt.odb $(BUILD)/$(1)/eco5/drt.spef $(BUILD)/$(1)/eco5/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco5 $(OPENROAD) $$(firstword $$($(1)_ECO5_SCRIPTS))))
	$$(if $$($(1)_ECO6_SCRIPTS),$$(call stage,$(1),extract6,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/eco5/route.odb $(BUILD)/$(1)/eco5/drt.odb $(BUILD)/$(1)/eco5/reports/eco_drc.rpt,\
	  $$(call eco_inputs,$(BUILD)/$(1)/eco5,$(BUILD)/$(1)/eco6) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco6 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO6_SCRIPTS),$$(call stage,$(1),eco6,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO6_SCRIPTS) $(BUILD)/$(1)/eco6/drt.odb $(BUILD)/$(1)/eco6/drt.spef $(BUILD)/$(1)/eco6/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco6 $(OPENROAD) $$(firstword $$($(1)_ECO6_SCRIPTS))))
	$$(if $$($(1)_ECO7_SCRIPTS),$$(call stage,$(1),extract7,$(COMMON_TCL) flow/extract.tcl $(BUILD)/$(1)/eco6/route.odb $(BUILD)/$(1)/eco6/drt.odb $(BUILD)/$(1)/eco6/reports/eco_drc.rpt,\
	  $$(call eco_inputs,$(BUILD)/$(1)/eco6,$(BUILD)/$(1)/eco7) && $$(call level_env,$(1)) OUT=$(BUILD)/$(1)/eco7 $(OPENROAD) flow/extract.tcl))
	$$(if $$($(1)_ECO7_SCRIPTS),$$(call stage,$(1),eco7,$(COMMON_TCL) flow/route_eco.tcl flow/clock_balance.tcl flow/cts.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_ECO7_SCRIPTS) $(BUILD)/$(1)/eco7/drt.odb $(BUILD)/$(1)/eco7/drt.spef $(BUILD)/$(1)/eco7/reports/drt_drc.rpt,\
	  $$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco7 $(OPENROAD) $$(firstword $$($(1)_ECO7_SCRIPTS))))
$(1)-final: $(1)-route
	$$(call stage,$(1),finish,$(COMMON_TCL) flow/finish.tcl $$($(1)_SDC) $$(call routed,$(1)),$$(call route_env,$(1)) ROUTED=$$(call routed,$(1)) $(OPENROAD) flow/finish.tcl)
$(1)-gds: $(1)-final
	$$(call stage,$(1),gds,flow/gds.sh $(BUILD)/$(1)/final.def $$($(1)_GDS) $(GDS_TOOLS),\
	  GDS_FILES="$$($(1)_GDS)" LEFS="$(STD_LEFS) $$($(1)_MACRO_LEFS)" PYTHON_EXE=$(PYTHON_EXE) flow/gds.sh)
$(1)-image: $(1)-final
	$$(call stage,$(1),image_final,flow/image.tcl $(BUILD)/$(1)/final.odb,STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)
$(1)-views: $(1)-final
	$$(call stage,$(1),views,$(COMMON_TCL) flow/abstract.tcl $$($(1)_SDC) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_ss.spef,\
	  $$(call route_env,$(1)) STAGE=final VIEWS=$(BUILD)/$(1)/views sh -c 'for corner in ss tt ff; do CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done')
endef
$(eval $(call back_end,lane_tile))
$(eval $(call back_end,rxdsp))

# Stage targets by level and stage name
lane_tile: lane_tile-place
rxdsp: rxdsp-place
synth: lane_tile-synth rxdsp-synth
floorplan: lane_tile-floorplan rxdsp-floorplan

# Floorplan and scan targets on each level's newest placed database
.PHONY: check-floorplan
check_floorplan = db=$$(ls -t $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/stitch.odb 2>/dev/null | head -1) && \
  echo "$(1): $${db:-no placed database}" && \
  $(call level_env,$(1)) DB=$${db:-$(BUILD)/$(1)/place.odb} $(OPENROAD) flow/check_floorplan.tcl
check-floorplan:
	@status=0; \
	{ $(call check_floorplan,lane_tile); } || status=1; \
	{ $(call check_floorplan,rxdsp); } || status=1; \
	exit $$status

# CI: both levels through global placement and scan stitching, each held
# strictly to its constraints
.PHONY: ci ci-signoff ci-early ci-floorplan ci-model
ci_report = $(call level_env,$(1)) STAGE=stitch STRICT=1 $(OPENROAD) flow/report.tcl > $(BUILD)/$(1)/ci_report.log 2>&1 && \
  grep -h "^level=" $(BUILD)/$(1)/ci_report.log || { tail -30 $(BUILD)/$(1)/ci_report.log; echo "ci-place: $(1) failed"; false; }
ci-place: lane_tile-gplace rxdsp-gplace
	@status=0; \
	{ $(call ci_report,lane_tile); } || status=1; \
	{ $(call ci_report,rxdsp); } || status=1; \
	exit $$status

SIGNOFF = signoff run
ci-signoff:
	$(SIGNOFF) signoff/rxdsp.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-rxdsp

# Constraints and taps of the placed tile, and of the top's netlist
ci-early: ci-place rxdsp-synth
	@status=0; \
	$(SIGNOFF) signoff/lane_tile.toml --early $(BUILD)/lane_tile/stitch.odb --out $(BUILD)/signoff/ci-lane_tile-early || status=1; \
	$(SIGNOFF) signoff/rxdsp.toml --early $(BUILD)/rxdsp/synth.v --out $(BUILD)/signoff/ci-rxdsp-early || status=1; \
	exit $$status

# Floorplan and scan targets on both levels' stitched databases, and the
# check's bad copies of each
ci_floorplan = $(call level_env,$(1)) DB=$(BUILD)/$(1)/stitch.odb $(OPENROAD) flow/check_floorplan.tcl || \
  { echo "ci-floorplan: $(1) failed"; false; }
ci-floorplan: ci-place
	@status=0; \
	{ $(call ci_floorplan,lane_tile); } || status=1; \
	{ $(call ci_floorplan,rxdsp); } || status=1; \
	BUILD=$(BUILD) tests/cases/floorplan/run_bad.sh || status=1; \
	exit $$status

# The strict report's bad copies of the top's constraints and database
.PHONY: report-bad
report-bad: rxdsp-gplace
	@$(call level_env,rxdsp) BUILD=$(BUILD) tests/cases/report_bad/run_bad.sh

# Four-state simulation of the control outputs after each reset, and its bad input
.PHONY: reset-sim
reset-sim:
	tests/reset/run.sh
	tests/reset/run_bad.sh

ci-model:
	python3 -m pytest -q model

# Every step runs, and any failure fails the target
ci:
	@status=0; failed=; \
	for step in ci-signoff ci-place ci-early ci-floorplan report-bad ci-model reset-sim eco-guides-bad eco-slew-bad; do \
	  echo "== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	  echo "== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci: failed:$$failed"; else echo "ci: passed"; fi; \
	exit $$status

# The second route ECO round's guide check on a net with split guides, on
# the tile's stitched database
.PHONY: eco-guides-bad
eco-guides-bad: lane_tile-gplace
	BUILD=$(BUILD) tests/cases/eco_guides/run_bad.sh

# The third route ECO round's slew report parser on a good report and two bad ones
.PHONY: eco-slew-bad
eco-slew-bad:
	tests/cases/eco_slew/run_bad.sh

# Early views of the top for min analysis: each view with its clock-to-output
# arcs moved to the earliest arrival at each output (flow/early_view.tcl)
.PHONY: rxdsp-early-views
rxdsp-early-views: rxdsp-views
	$(call stage,rxdsp,early_views,$(COMMON_TCL) flow/abstract.tcl flow/early_view.tcl $(rxdsp_SDC) $(BUILD)/rxdsp/final.odb $(foreach corner,ss tt ff,$(BUILD)/rxdsp/final_$(corner).spef $(BUILD)/rxdsp/views/rxdsp_$(corner).lib),\
	  $(call route_env,rxdsp) STAGE=final VIEWS=$(BUILD)/rxdsp/views sh -c 'for corner in ss tt ff; do CORNER=$$corner $(OPENROAD) flow/early_view.tcl || exit 1; done')

# Hand-off views of the top, with the tile's netlist and parasitics that its
# netlist and SPEF refer to
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: rxdsp-gds rxdsp-views rxdsp-early-views lane_tile-final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/rxdsp/final.gds $(HANDOFF)/rxdsp.gds
	cp $(BUILD)/rxdsp/views/rxdsp.lef $(HANDOFF)/rxdsp.lef
	for corner in ss ff; do \
	  cp $(BUILD)/rxdsp/views/rxdsp_$$corner.lib $(BUILD)/rxdsp/views/rxdsp_$${corner}_early.lib $(HANDOFF)/ || exit 1; \
	done
	cat $(BUILD)/lane_tile/final.v $(BUILD)/rxdsp/final.v > $(HANDOFF)/rxdsp.v
	for corner in ss ff; do \
	  cp $(BUILD)/rxdsp/final_$$corner.spef $(HANDOFF)/rxdsp_$$corner.spef && \
	  cp $(BUILD)/lane_tile/final_$$corner.spef $(HANDOFF)/lane_tile_$$corner.spef || exit 1; \
	done
	cp flow/rxdsp_func.sdc flow/rxdsp_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# Every level to GDS, the sign-off command on each, and the project's own
# checks. Every step runs, and any failure fails the target.
OWN_CHECKS = scan-flush flat-timing check-targets reset-sim liberty-check
.PHONY: signoff
signoff:
	@status=0; failed=; \
	for step in lane_tile-gds lane_tile-views rxdsp-gds rxdsp-views handoff; do \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	for level in lane_tile rxdsp; do \
	  $(SIGNOFF) signoff/$$level.toml --record -j 8 --out $(BUILD)/signoff/$$level || { status=1; failed="$$failed signoff-$$level"; }; \
	done; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; else echo "signoff: passed"; fi; \
	exit $$status

-include flow/scan_flush.mk flow/flat_timing.mk flow/check_targets.mk flow/netlist_checks.mk

clean:
	rm -rf $(BUILD)/lane_tile $(BUILD)/rxdsp $(HANDOFF)
