# Release 1.2.1 reset ECO

RESET_BUILD := $(BUILD)/reset/imlay_frr
RESET_STAMPS := $(RESET_BUILD)/stamps
RESET_RUN := SETTINGS=flow/imlay_frr_reset/settings.tcl BUILD=$(BUILD)/reset ECO_SRC=$(RESET_SRC) LANE_VIEWS=$(LANE_VIEWS) \
  TMPDIR=/tmp flow/scripts/stage.sh $(RESET_BUILD)
RESET_COMMON := flow/imlay_frr_reset/settings.tcl $(POWER_COMMON)
RESET_LOAD := $(RESET_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
RESET_START := $(POWER_BUILD)/6_final.odb $(POWER_BUILD)/reports/scan_chains.txt

.PHONY: reset-synth reset-logic reset-route reset-repair reset-final

# The mended RTL synthesized as the flow synthesizes release 1.0, the netlist that equivalence reads
reset-synth: reset-src $(TOP_LANE_TARGET)
	@$(RESET_RUN) 1_synth "$(RESET_COMMON) flow/scripts/synth.tcl $$(find $(RESET_SRC)/rtl -name '*.sv' | sort) $(TOP_VIEWS)" \
	  "1_synth.v" yosys -c flow/scripts/synth.tcl

# The mends as cells on the routed release 1.2 top, placed, clocked, stitched and globally routed
reset-logic: reset-synth power-final
	@$(RESET_RUN) eco_1_logic "$(RESET_LOAD) flow/scripts/eco_cells.tcl flow/imlay_frr_reset/mends.tcl flow/imlay_frr_reset/logic.tcl $(RESET_START) \
	  $(RESET_STAMPS)/1_synth" "eco_1_logic.odb reports/scan_chains.txt reports/eco_nets.txt reports/eco_instances.txt" \
	  env START_ODB=$(POWER_BUILD)/6_final.odb $(TOP_OPENROAD) flow/imlay_frr_reset/logic.tcl

# Detailed routing of the touched nets, by release 1.1's route stage
reset-route: reset-logic
	@$(RESET_RUN) eco_2_route "$(RESET_LOAD) flow/imlay_frr_eco/route.tcl flow/imlay_frr_eco/reroute.tcl \
	  flow/imlay_frr_eco/route_scratch.tcl $(RESET_STAMPS)/eco_1_logic" \
	  "eco_2_route.odb" $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/route.tcl

# Hold repair on the extracted wires, by release 1.1's repair stage
reset-repair: reset-route
	@$(RESET_RUN) eco_3_repair "$(RESET_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl \
	  flow/imlay_frr_eco/repair.tcl flow/imlay_frr_eco/reroute.tcl flow/imlay_frr_eco/route_scratch.tcl \
	  $(RESET_STAMPS)/eco_2_route" "eco_3_repair.odb" \
	  env "CORNERS=$(TOP_CORNERS)" ECO_HOLD=5 $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/repair.tcl

# Fill, extraction and hand-off files, the merged GDS and the pictures
reset-final: reset-repair
	@$(RESET_RUN) 6_final "$(RESET_LOAD) flow/imlay_frr/shared_stage.tcl $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/final.tcl \
	  $(RESET_STAMPS)/eco_3_repair" "6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_SS.spef 6_final_TT.spef 6_final_FF.spef" \
	  env SHARED_STAGE=flow/scripts/final.tcl FINAL_SOURCE=eco_3_repair $(TOP_SHARED_MULTI)
	@for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner CLOCK_SOURCE=6_final PARASITICS=extracted $(RESET_RUN) 6_final_clock_$$corner \
	    "$(RESET_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/imlay_frr/clock_report.tcl flow/imlay_frr_power/clock_report.tcl \
	    $(RESET_STAMPS)/6_final" "reports/6_final_clock_$$corner.txt" $(TOP_OPENROAD) flow/imlay_frr_power/clock_report.tcl \
	    || exit 1; \
	done
	@$(RESET_RUN) 6_gds "$(RESET_COMMON) flow/imlay_frr/gds.tcl flow/imlay_frr/merge_gds.py flow/scripts/stream.py \
	  $(LANE_VIEWS)/6_final.gds $(RESET_STAMPS)/6_final" "6_final.gds" $(TOP_OPENROAD) flow/imlay_frr/gds.tcl
	@$(RESET_RUN) 6_image "$(RESET_LOAD) flow/imlay_frr/shared_stage.tcl flow/scripts/final_image.tcl $(RESET_STAMPS)/6_final" \
	  "imlay_frr_routed.png" env SHARED_STAGE=flow/scripts/final_image.tcl $(TOP_GUI) flow/imlay_frr/shared_stage.tcl
