# Lane flow

LANE_BUILD := $(BUILD)/frr_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RUN := SETTINGS=flow/frr_lane/settings.tcl BUILD=$(BUILD) TMPDIR=/tmp flow/scripts/stage.sh $(LANE_BUILD)
LANE_OPENROAD := openroad -exit -no_init -threads 8
LANE_GUI := env QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 8

LANE_COMMON := flow/frr_lane/settings.tcl flow/scripts/stage.sh flow/scripts/libraries.tcl
LANE_LOAD := $(LANE_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
LANE_SDC := constraints/frr_lane/func.sdc constraints/frr_lane/shift.sdc
LANE_RTL = $(sort $(wildcard rtl/lane/*.sv)) rtl/common/frr_clock_gate.sv

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract

# Synthesis
lane-synth:
	@$(LANE_RUN) 1_synth "$(LANE_COMMON) flow/scripts/synth.tcl $(LANE_RTL)" "1_synth.v" \
	  yosys -c flow/scripts/synth.tcl

# Floorplan, scan swap, macros, pins and power grid
lane-floorplan: lane-synth
	@$(LANE_RUN) 2_1_floorplan "$(LANE_LOAD) $(LANE_SDC) flow/scripts/floorplan.tcl $(LANE_STAMPS)/1_synth" \
	  "2_1_floorplan.odb" $(LANE_OPENROAD) flow/scripts/floorplan.tcl
	@$(LANE_RUN) 2_2_scan "$(LANE_LOAD) flow/scripts/scan_swap.tcl $(LANE_STAMPS)/2_1_floorplan" \
	  "2_2_scan.odb" $(LANE_OPENROAD) flow/scripts/scan_swap.tcl
	@$(LANE_RUN) 2_3_macros "$(LANE_LOAD) flow/scripts/macros.tcl flow/frr_lane/macros.tcl $(LANE_STAMPS)/2_2_scan" \
	  "2_3_macros.odb" $(LANE_OPENROAD) flow/scripts/macros.tcl
	@$(LANE_RUN) 2_4_pins "$(LANE_LOAD) flow/scripts/pins.tcl flow/frr_lane/pins.tcl $(LANE_STAMPS)/2_3_macros" \
	  "2_4_pins.odb" $(LANE_OPENROAD) flow/scripts/pins.tcl
	@$(LANE_RUN) 2_5_grid "$(LANE_LOAD) flow/scripts/grid.tcl flow/frr_lane/grid.tcl $(LANE_STAMPS)/2_4_pins" \
	  "2_5_grid.odb" $(LANE_OPENROAD) flow/scripts/grid.tcl

# Global placement and scan stitching
lane-gpl: lane-floorplan
	@$(LANE_RUN) 3_1_global "$(LANE_LOAD) $(LANE_SDC) flow/scripts/global_place.tcl $(LANE_STAMPS)/2_5_grid" \
	  "3_1_global.odb" $(LANE_OPENROAD) flow/scripts/global_place.tcl
	@$(LANE_RUN) 3_2_scan "$(LANE_LOAD) flow/scripts/scan_stitch.tcl $(LANE_STAMPS)/3_1_global" \
	  "3_2_scan.odb" $(LANE_OPENROAD) flow/scripts/scan_stitch.tcl

# Repair, detailed placement, timing and congestion reports and the picture
lane-place: lane-gpl
	@$(LANE_RUN) 3_3_place "$(LANE_LOAD) $(LANE_SDC) flow/scripts/place.tcl $(LANE_STAMPS)/3_2_scan" \
	  "3_3_place.odb" $(LANE_OPENROAD) flow/scripts/place.tcl
	@$(LANE_RUN) 3_4_report "$(LANE_LOAD) flow/scripts/report.tcl $(LANE_STAMPS)/3_3_place" \
	  "frr_lane_placed.png" $(LANE_GUI) flow/scripts/report.tcl

# Abstract and timing views for the top, one session a corner
lane-abstract: lane-place
	@CORNER=SS $(LANE_RUN) 4_abstract_slow "$(LANE_LOAD) $(LANE_SDC) flow/scripts/abstract.tcl $(LANE_STAMPS)/3_3_place" \
	  "frr_lane.lef frr_lane_slow.lib" $(LANE_OPENROAD) flow/scripts/abstract.tcl
	@CORNER=FF $(LANE_RUN) 4_abstract_fast "$(LANE_LOAD) $(LANE_SDC) flow/scripts/abstract.tcl $(LANE_STAMPS)/3_3_place" \
	  "frr_lane_fast.lib" $(LANE_OPENROAD) flow/scripts/abstract.tcl
