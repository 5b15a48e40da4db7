# Top flow

TOP_BUILD := $(BUILD)/imlay_frr
TOP_STAMPS := $(TOP_BUILD)/stamps
LANE_VIEWS ?= $(BUILD)/frr_lane
TOP_RUN := SETTINGS=flow/imlay_frr/settings.tcl BUILD=$(BUILD) LANE_VIEWS=$(LANE_VIEWS) TMPDIR=/tmp \
  flow/scripts/stage.sh $(TOP_BUILD)
TOP_OPENROAD := openroad -exit -no_init -threads 4
TOP_SHARED := $(TOP_OPENROAD) flow/imlay_frr/shared_stage.tcl
TOP_GUI := env QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 4
# Detailed routing takes most of the top's time, so it alone runs on 8 threads.
TOP_ROUTE_OPENROAD := openroad -exit -no_init -threads 8
TOP_CORNERS := SS FF
TOP_SHARED_MULTI := env "CORNERS=$(TOP_CORNERS)" $(TOP_SHARED)

TOP_COMMON := flow/imlay_frr/settings.tcl flow/scripts/stage.sh flow/scripts/libraries.tcl
TOP_LOAD := $(TOP_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
TOP_SHARED_LOAD := $(TOP_LOAD) flow/imlay_frr/shared_stage.tcl
TOP_SDC := constraints/imlay_frr/func.sdc constraints/imlay_frr/shift.sdc
TOP_RTL = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_VIEWS = $(LANE_VIEWS)/frr_lane.lef $(LANE_VIEWS)/frr_lane_slow.lib $(LANE_VIEWS)/frr_lane_fast.lib
TOP_CLOCK := flow/scripts/figures.tcl flow/imlay_frr/clock_taps.tcl \
  $(LANE_VIEWS)/reports/views_clock_SS.txt $(LANE_VIEWS)/reports/views_clock_FF.txt

# The partition views come from the lane flow, unless LANE_VIEWS names another folder
ifeq ($(LANE_VIEWS),$(BUILD)/frr_lane)
TOP_LANE_TARGET := lane-abstract
endif

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-trim top-boundary top-final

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

# Port buffers, placement, scan chains, repair, timing at SS, congestion and the picture
top-place: top-floorplan
	@$(TOP_RUN) 3_1_global "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/global_place.tcl $(TOP_STAMPS)/2_5_grid" \
	  "3_1_global.odb" $(TOP_OPENROAD) flow/imlay_frr/global_place.tcl
	@$(TOP_RUN) 3_2_scan "$(TOP_SHARED_LOAD) flow/scripts/scan_stitch.tcl $(TOP_STAMPS)/3_1_global" \
	  "3_2_scan.odb" env SHARED_STAGE=flow/scripts/scan_stitch.tcl $(TOP_SHARED)
	@$(TOP_RUN) 3_3_place "$(TOP_LOAD) $(TOP_SDC) flow/imlay_frr/place.tcl $(TOP_STAMPS)/3_2_scan" \
	  "3_3_place.odb" $(TOP_OPENROAD) flow/imlay_frr/place.tcl
	@$(TOP_RUN) 3_4_report "$(TOP_LOAD) flow/imlay_frr/report.tcl flow/imlay_frr/outline.tcl $(TOP_STAMPS)/3_3_place" \
	  "imlay_frr_placed.png" $(TOP_GUI) flow/imlay_frr/report.tcl

# Clock report of one stage at both corners (stage, parasitics, stamp it follows)
define TOP_CLOCK_REPORT
	@for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner CLOCK_SOURCE=$(1) PARASITICS=$(2) $(TOP_RUN) $(1)_clock_$$corner \
	    "$(TOP_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/imlay_frr/clock_report.tcl $(TOP_STAMPS)/$(3)" \
	    "reports/$(1)_clock_$$corner.txt" $(TOP_OPENROAD) flow/imlay_frr/clock_report.tcl || exit 1; \
	done
endef

# Trunk, H-tree and tap trees, setup and hold repair at both corners, and the clock report
top-cts: top-place
	@$(TOP_RUN) 4_1_cts "$(TOP_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/imlay_frr/cts.tcl flow/imlay_frr/outline.tcl \
	  $(TOP_STAMPS)/3_3_place" "4_1_cts.odb" $(TOP_OPENROAD) flow/imlay_frr/cts.tcl
	@$(TOP_RUN) 4_2_repair "$(TOP_SHARED_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/cts_repair.tcl \
	  $(TOP_STAMPS)/4_1_cts" "4_cts.odb" env SHARED_STAGE=flow/scripts/cts_repair.tcl $(TOP_SHARED_MULTI)
	$(call TOP_CLOCK_REPORT,4_cts,placement,4_2_repair)

# Global route with repair, grid and antenna checks, its clock report, then detailed route
top-route: top-cts
	@$(TOP_RUN) 5_1_grt "$(TOP_SHARED_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/scripts/global_route.tcl flow/imlay_frr/tap_sizing.tcl \
	  $(TOP_STAMPS)/4_2_repair" "5_1_grt.odb" env SHARED_STAGE=flow/scripts/global_route.tcl $(TOP_SHARED_MULTI)
	$(call TOP_CLOCK_REPORT,5_1_grt,global,5_1_grt)
	@$(TOP_RUN) 5_2_route "$(TOP_LOAD) flow/scripts/route.tcl $(TOP_STAMPS)/5_1_grt" \
	  "5_2_route.odb" $(TOP_ROUTE_OPENROAD) flow/scripts/route.tcl

# The counter RAMs' taps sized again, then setup, hold, slew and capacitance repair, on the
# extracted wires, and routed again on 8 threads
# The margins (ps) are the ECO's ECO_SETUP and ECO_HOLD.
top-eco: top-route
	@$(TOP_RUN) 5_3_eco "$(TOP_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/scripts/eco.tcl flow/imlay_frr/eco_clock.tcl \
	  flow/imlay_frr/tap_sizing.tcl $(TOP_STAMPS)/5_2_route" "5_3_eco.odb" \
	  env "CORNERS=$(TOP_CORNERS)" ECO_SETUP=5 ECO_HOLD=5 ECO_CLOCK_SCRIPT=flow/imlay_frr/eco_clock.tcl \
	  $(TOP_ROUTE_OPENROAD) flow/scripts/eco.tcl

# The counter RAMs' tap chains trimmed toward the lead's centre by threshold swaps, with no new wires
top-trim: top-eco
	@$(TOP_RUN) 5_4_trim "$(TOP_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl flow/imlay_frr/clock_taps.tcl \
	  flow/imlay_frr/trim.tcl $(TOP_STAMPS)/5_3_eco" "5_4_trim.odb reports/trim.txt" \
	  env CORNER=SS $(TOP_OPENROAD) flow/imlay_frr/trim.tcl

# The registers behind the partitions' top-side inputs swapped to RVT, for the inputs' hold budget at FF
top-boundary: top-trim
	@$(TOP_RUN) 5_5_boundary "$(TOP_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl \
	  flow/imlay_frr/boundary_swap.tcl $(TOP_STAMPS)/5_4_trim" "5_5_boundary.odb reports/boundary_swaps.txt" \
	  env CORNER=SS $(TOP_OPENROAD) flow/imlay_frr/boundary_swap.tcl

# Fill, extraction and hand-off files, the extracted clock report, the merged GDS and the picture
top-final: top-boundary
	@$(TOP_RUN) 6_final "$(TOP_SHARED_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/final.tcl \
	  $(TOP_STAMPS)/5_5_boundary" "6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_SS.spef 6_final_TT.spef 6_final_FF.spef" \
	  env SHARED_STAGE=flow/scripts/final.tcl FINAL_SOURCE=5_5_boundary $(TOP_SHARED_MULTI)
	$(call TOP_CLOCK_REPORT,6_final,extracted,6_final)
	@$(TOP_RUN) 6_gds "$(TOP_COMMON) flow/imlay_frr/gds.tcl flow/imlay_frr/merge_gds.py flow/scripts/stream.py \
	  $(LANE_VIEWS)/6_final.gds $(TOP_STAMPS)/6_final" "6_final.gds" $(TOP_OPENROAD) flow/imlay_frr/gds.tcl
	@$(TOP_RUN) 6_image "$(TOP_SHARED_LOAD) flow/scripts/final_image.tcl $(TOP_STAMPS)/6_final" \
	  "imlay_frr_routed.png" env SHARED_STAGE=flow/scripts/final_image.tcl $(TOP_GUI) flow/imlay_frr/shared_stage.tcl
