# Top flow

TOP_BUILD := $(BUILD)/imlay_frr
TOP_STAMPS := $(TOP_BUILD)/stamps
LANE_VIEWS ?= $(BUILD)/frr_lane
TOP_RUN := SETTINGS=flow/imlay_frr/settings.tcl BUILD=$(BUILD) LANE_VIEWS=$(LANE_VIEWS) TMPDIR=/tmp \
  flow/scripts/stage.sh $(TOP_BUILD)
TOP_OPENROAD := openroad -exit -no_init -threads 4
TOP_SHARED := $(TOP_OPENROAD) flow/imlay_frr/shared_stage.tcl
TOP_GUI := env QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 4

TOP_COMMON := flow/imlay_frr/settings.tcl flow/scripts/stage.sh flow/scripts/libraries.tcl
TOP_LOAD := $(TOP_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
TOP_SHARED_LOAD := $(TOP_LOAD) flow/imlay_frr/shared_stage.tcl
TOP_SDC := constraints/imlay_frr/func.sdc constraints/imlay_frr/shift.sdc
TOP_RTL = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_VIEWS = $(LANE_VIEWS)/frr_lane.lef $(LANE_VIEWS)/frr_lane_slow.lib $(LANE_VIEWS)/frr_lane_fast.lib

# The partition views come from the lane flow, unless LANE_VIEWS names another folder
ifeq ($(LANE_VIEWS),$(BUILD)/frr_lane)
TOP_LANE_TARGET := lane-abstract
endif

.PHONY: top-synth top-floorplan top-place

# Synthesis, with each mode's constraints read against the netlist
top-synth: $(TOP_LANE_TARGET)
	@$(TOP_RUN) 1_synth "$(TOP_COMMON) flow/scripts/synth.tcl $(TOP_RTL) $(TOP_VIEWS)" "1_synth.v" \
	  yosys -c flow/scripts/synth.tcl
	@$(TOP_RUN) 1_func "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/check_mode.tcl $(TOP_STAMPS)/1_synth" "1_synth.v" \
	  env MODE=func $(TOP_OPENROAD) flow/imlay_frr/check_mode.tcl
	@$(TOP_RUN) 1_shift "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/check_mode.tcl $(TOP_STAMPS)/1_synth" "1_synth.v" \
	  env MODE=shift $(TOP_OPENROAD) flow/imlay_frr/check_mode.tcl

# Outline, scan swap, partitions and RAMs, pins, power grid and bumps
top-floorplan: top-synth
	@$(TOP_RUN) 2_1_floorplan "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/floorplan.tcl $(TOP_STAMPS)/1_func" \
	  "2_1_floorplan.odb" $(TOP_OPENROAD) flow/imlay_frr/floorplan.tcl
	@$(TOP_RUN) 2_2_scan "$(TOP_SHARED_LOAD) flow/scripts/scan_swap.tcl $(TOP_STAMPS)/2_1_floorplan" \
	  "2_2_scan.odb" env SHARED_STAGE=flow/scripts/scan_swap.tcl $(TOP_SHARED)
	@$(TOP_RUN) 2_3_macros "$(TOP_SHARED_LOAD) flow/scripts/macros.tcl flow/imlay_frr/macros.tcl \
	  flow/imlay_frr/outline.tcl $(TOP_STAMPS)/2_2_scan" \
	  "2_3_macros.odb" env SHARED_STAGE=flow/scripts/macros.tcl $(TOP_SHARED)
	@$(TOP_RUN) 2_4_pins "$(TOP_SHARED_LOAD) flow/scripts/pins.tcl flow/imlay_frr/pins.tcl \
	  flow/imlay_frr/outline.tcl $(TOP_STAMPS)/2_3_macros" \
	  "2_4_pins.odb" env SHARED_STAGE=flow/scripts/pins.tcl $(TOP_SHARED)
	@$(TOP_RUN) 2_5_grid "$(TOP_SHARED_LOAD) flow/scripts/grid.tcl flow/imlay_frr/grid.tcl $(TOP_STAMPS)/2_4_pins" \
	  "2_5_grid.odb" env SHARED_STAGE=flow/scripts/grid.tcl $(TOP_SHARED)
	@$(TOP_RUN) 2_6_bumps "$(TOP_LOAD) flow/imlay_frr/bumps.tcl flow/imlay_frr/outline.tcl $(TOP_STAMPS)/2_5_grid" \
	  "power_sources.toml" $(TOP_OPENROAD) flow/imlay_frr/bumps.tcl

# Port buffers, placement, repair, timing at SS, congestion and the picture
top-place: top-floorplan
	@$(TOP_RUN) 3_1_global "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/global_place.tcl $(TOP_STAMPS)/2_5_grid" \
	  "3_1_global.odb" $(TOP_OPENROAD) flow/imlay_frr/global_place.tcl
	@$(TOP_RUN) 3_3_place "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/place.tcl $(TOP_STAMPS)/3_1_global" \
	  "3_3_place.odb" $(TOP_OPENROAD) flow/imlay_frr/place.tcl
	@$(TOP_RUN) 3_4_report "$(TOP_LOAD) flow/imlay_frr/report.tcl flow/imlay_frr/outline.tcl $(TOP_STAMPS)/3_3_place" \
	  "imlay_frr_placed.png" $(TOP_GUI) flow/imlay_frr/report.tcl
