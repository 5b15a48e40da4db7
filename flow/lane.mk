# Lane flow

LANE_BUILD := $(BUILD)/frr_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RUN := SETTINGS=flow/frr_lane/settings.tcl BUILD=$(BUILD) TMPDIR=/tmp flow/scripts/stage.sh $(LANE_BUILD)
LANE_OPENROAD := openroad -exit -no_init -threads 8
LANE_GUI := env QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 8

LANE_COMMON := flow/frr_lane/settings.tcl flow/scripts/stage.sh flow/scripts/libraries.tcl
LANE_LOAD := $(LANE_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
LANE_SDC := constraints/frr_lane/func.sdc constraints/frr_lane/shift.sdc
LANE_CORNERS := SS FF
LANE_MULTI := env "CORNERS=$(LANE_CORNERS)" $(LANE_OPENROAD)
LANE_RTL = $(sort $(wildcard rtl/lane/*.sv)) rtl/common/frr_clock_gate.sv

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract lane-cts lane-route lane-final lane-views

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
# They come from the routed database once it is newer than the placement.
define LANE_VIEWS_RECIPE
	@if [ -f $(LANE_STAMPS)/6_final ] && [ $(LANE_STAMPS)/6_final -nt $(LANE_STAMPS)/3_3_place ]; then \
	  view_source=6_final; else view_source=3_3_place; fi; \
	echo "views from $$view_source"; \
	CORNER=SS VIEW_SOURCE=$$view_source $(LANE_RUN) 4_abstract_slow \
	  "$(LANE_LOAD) $(LANE_SDC) flow/scripts/abstract.tcl flow/scripts/figures.tcl $(LANE_STAMPS)/$$view_source" \
	  "frr_lane.lef frr_lane_slow.lib" $(LANE_OPENROAD) flow/scripts/abstract.tcl && \
	CORNER=FF VIEW_SOURCE=$$view_source $(LANE_RUN) 4_abstract_fast \
	  "$(LANE_LOAD) $(LANE_SDC) flow/scripts/abstract.tcl flow/scripts/figures.tcl $(LANE_STAMPS)/$$view_source" \
	  "frr_lane_fast.lib" $(LANE_OPENROAD) flow/scripts/abstract.tcl && \
	CORNER=TT VIEW_SOURCE=$$view_source $(LANE_RUN) 4_abstract_typical \
	  "$(LANE_LOAD) $(LANE_SDC) flow/scripts/abstract.tcl flow/scripts/figures.tcl $(LANE_STAMPS)/$$view_source" \
	  "frr_lane_typical.lib" $(LANE_OPENROAD) flow/scripts/abstract.tcl
endef

lane-abstract: lane-place
	$(LANE_VIEWS_RECIPE)

# Clock tree and memory clock taps, setup and hold repair at both corners, then memory clock sizing on routed wires
lane-cts: lane-place
	@$(LANE_RUN) 4_1_cts "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/cts.tcl $(LANE_STAMPS)/3_3_place" \
	  "4_1_cts.odb" $(LANE_OPENROAD) flow/scripts/cts.tcl
	@$(LANE_RUN) 4_2_repair "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/cts_repair.tcl $(LANE_STAMPS)/4_1_cts" \
	  "4_cts.odb" $(LANE_MULTI) flow/scripts/cts_repair.tcl
	@$(LANE_RUN) 4_3_memory "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/memory_clock.tcl \
	  flow/scripts/memory_sizing.tcl $(LANE_STAMPS)/4_2_repair" \
	  "4_3_memory.odb" $(LANE_MULTI) flow/scripts/memory_clock.tcl

# Global route with repair and antenna check, detailed route, an ECO on the extracted wires
# that also sizes the memory clock taps, and the memory clock trim
lane-route: lane-cts
	@$(LANE_RUN) 5_1_grt "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/global_route.tcl \
	  flow/scripts/memory_sizing.tcl $(LANE_STAMPS)/4_3_memory" \
	  "5_1_grt.odb" $(LANE_MULTI) flow/scripts/global_route.tcl
	@$(LANE_RUN) 5_2_route "$(LANE_LOAD) flow/scripts/route.tcl $(LANE_STAMPS)/5_1_grt" \
	  "5_2_route.odb" $(LANE_OPENROAD) flow/scripts/route.tcl
	@$(LANE_RUN) 5_3_eco "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/eco.tcl flow/frr_lane/eco_clock.tcl flow/scripts/memory_sizing.tcl \
	  $(LANE_STAMPS)/5_2_route" "5_3_eco.odb" \
	  env ECO_CLOCK_SCRIPT=flow/frr_lane/eco_clock.tcl $(LANE_MULTI) flow/scripts/eco.tcl
	@$(LANE_RUN) 5_4_trim "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl flow/frr_lane/trim.tcl \
	  $(LANE_STAMPS)/5_3_eco" "5_4_trim.odb reports/trim.txt" \
	  env CORNER=SS $(LANE_OPENROAD) flow/frr_lane/trim.tcl

# Fill, extraction and hand-off files, the GDS and the picture
lane-final: lane-route
	@$(LANE_RUN) 6_final "$(LANE_LOAD) $(LANE_SDC) flow/scripts/figures.tcl flow/scripts/final.tcl $(LANE_STAMPS)/5_4_trim" \
	  "6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_SS.spef 6_final_TT.spef 6_final_FF.spef" \
	  env FINAL_SOURCE=5_4_trim $(LANE_MULTI) flow/scripts/final.tcl
	@$(LANE_RUN) 6_gds "$(LANE_COMMON) flow/scripts/gds.tcl flow/scripts/stream.py $(LANE_STAMPS)/6_final" \
	  "6_final.gds" $(LANE_OPENROAD) flow/scripts/gds.tcl
	@$(LANE_RUN) 6_image "$(LANE_LOAD) flow/scripts/final_image.tcl $(LANE_STAMPS)/6_final" \
	  "frr_lane_routed.png" $(LANE_GUI) flow/scripts/final_image.tcl

# Views for the top from the routed lane
lane-views: lane-final
	$(LANE_VIEWS_RECIPE)
