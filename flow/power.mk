# Release 1.2 power ECO

POWER_BUILD := $(BUILD)/power/imlay_frr
POWER_STAMPS := $(POWER_BUILD)/stamps
POWER_RUN := SETTINGS=flow/imlay_frr_power/settings.tcl BUILD=$(BUILD)/power ECO_SRC=$(POWER_SRC) LANE_VIEWS=$(LANE_VIEWS) \
  TMPDIR=/tmp flow/scripts/stage.sh $(POWER_BUILD)
POWER_COMMON := flow/imlay_frr_power/settings.tcl $(ECO_COMMON)
POWER_LOAD := $(POWER_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
POWER_START := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_SS.spef $(ECO_BUILD)/reports/scan_chains.txt

.PHONY: power-synth power-gates power-route power-repair power-trim power-final

# The twice-patched RTL synthesized as the flow synthesizes release 1.0, the netlist that equivalence reads
power-synth: power-src $(TOP_LANE_TARGET)
	@$(POWER_RUN) 1_synth "$(POWER_COMMON) flow/scripts/synth.tcl $$(find $(POWER_SRC)/rtl -name '*.sv' | sort) $(TOP_VIEWS)" \
	  "1_synth.v" yosys -c flow/scripts/synth.tcl

# The RAM clock gates and their pin-edge buffers on the routed release 1.1 top
power-gates: power-synth eco-final
	@mkdir -p $(POWER_BUILD)/reports
	@cp $(ECO_BUILD)/reports/scan_chains.txt $(POWER_BUILD)/reports/scan_chains.txt
	@$(POWER_RUN) eco_1_logic "$(POWER_LOAD) $(TOP_CLOCK) flow/imlay_frr_power/gates.tcl flow/imlay_frr_power/rehang.tcl $(POWER_START) $(POWER_STAMPS)/1_synth" \
	  "eco_1_logic.odb reports/eco_nets.txt reports/eco_instances.txt" \
	  env START_ODB=$(ECO_BUILD)/6_final.odb START_DIR=$(ECO_BUILD) $(TOP_OPENROAD) flow/imlay_frr_power/gates.tcl

# Detailed routing of the touched nets, by release 1.1's route stage
power-route: power-gates
	@$(POWER_RUN) eco_2_route "$(POWER_LOAD) flow/imlay_frr_eco/route.tcl flow/imlay_frr_eco/reroute.tcl \
	  flow/imlay_frr_eco/route_scratch.tcl $(POWER_STAMPS)/eco_1_logic" \
	  "eco_2_route.odb" $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/route.tcl

# Hold repair on the extracted wires, by release 1.1's repair stage
power-repair: power-route
	@$(POWER_RUN) eco_3_repair "$(POWER_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl \
	  flow/imlay_frr_eco/repair.tcl flow/imlay_frr_eco/reroute.tcl flow/imlay_frr_eco/route_scratch.tcl \
	  $(POWER_STAMPS)/eco_2_route" "eco_3_repair.odb" \
	  env "CORNERS=$(TOP_CORNERS)" ECO_HOLD=5 $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/repair.tcl

# Threshold swaps of the gates and pin-edge buffers whose RAM pins lie outside the lead range, judged flat on the extracted wires
power-trim: power-repair
	@$(POWER_RUN) eco_4_trim "$(POWER_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/scripts/extract.tcl flow/imlay_frr_power/trim.tcl \
	  flow/imlay_frr_power/trim_flat.tcl scripts/flat_load.tcl $(LANE_VIEWS)/6_final.v $(LANE_VIEWS)/6_final_SS.spef \
	  $(POWER_STAMPS)/eco_3_repair" "eco_4_trim.odb reports/power_trim.txt" \
	  env CORNER=SS $(TOP_OPENROAD) flow/imlay_frr_power/trim.tcl

# Fill, extraction and hand-off files, the merged GDS and the pictures
power-final: power-trim
	@$(POWER_RUN) 6_final "$(POWER_LOAD) flow/imlay_frr/shared_stage.tcl $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/final.tcl \
	  $(POWER_STAMPS)/eco_4_trim" "6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_SS.spef 6_final_TT.spef 6_final_FF.spef" \
	  env SHARED_STAGE=flow/scripts/final.tcl FINAL_SOURCE=eco_4_trim $(TOP_SHARED_MULTI)
	@for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner CLOCK_SOURCE=6_final PARASITICS=extracted $(POWER_RUN) 6_final_clock_$$corner \
	    "$(POWER_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/imlay_frr/clock_report.tcl flow/imlay_frr_power/clock_report.tcl \
	    $(POWER_STAMPS)/6_final" "reports/6_final_clock_$$corner.txt" $(TOP_OPENROAD) flow/imlay_frr_power/clock_report.tcl \
	    || exit 1; \
	done
	@$(POWER_RUN) 6_gds "$(POWER_COMMON) flow/imlay_frr/gds.tcl flow/imlay_frr/merge_gds.py flow/scripts/stream.py \
	  $(LANE_VIEWS)/6_final.gds $(POWER_STAMPS)/6_final" "6_final.gds" $(TOP_OPENROAD) flow/imlay_frr/gds.tcl
	@$(POWER_RUN) 6_image "$(POWER_LOAD) flow/imlay_frr/shared_stage.tcl flow/scripts/final_image.tcl $(POWER_STAMPS)/6_final" \
	  "imlay_frr_routed.png" env SHARED_STAGE=flow/scripts/final_image.tcl $(TOP_GUI) flow/imlay_frr/shared_stage.tcl
