# Release 1.1 drain ECO

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Copy the release 1.0 sources and apply the ECO's patches
# The copy is synchronized by content, so files the patches leave alone keep their dates.
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC).new < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_SRC) holds the sources with $(notdir $(ECO_PATCHES))"

# Bench of the patched copy, built and run by tb/bench.mk's recipe
ECO_BENCH := BENCH_DIR=$(BUILD)/eco/bench BENCH_DESIGN=designs/imlay_frr_eco.json \
  BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))"

.PHONY: eco-bench eco-test

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench $(ECO_BENCH)

eco-test: eco-src
	@$(MAKE) --no-print-directory test $(ECO_BENCH)

# The ECO's build folder, beside release 1.0's levels
ECO_BUILD := $(BUILD)/eco/imlay_frr
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RUN := SETTINGS=flow/imlay_frr_eco/settings.tcl BUILD=$(BUILD)/eco ECO_SRC=$(ECO_SRC) LANE_VIEWS=$(LANE_VIEWS) \
  TMPDIR=/tmp flow/scripts/stage.sh $(ECO_BUILD)
ECO_COMMON := flow/imlay_frr_eco/settings.tcl $(TOP_COMMON)
ECO_LOAD := $(ECO_COMMON) flow/scripts/load.tcl flow/scripts/checks.tcl
ECO_START := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/reports/scan_chains.txt

.PHONY: eco-synth eco-logic eco-route eco-repair eco-final

# The patched RTL synthesized as the flow synthesizes release 1.0, the netlist that equivalence reads
eco-synth: eco-src $(TOP_LANE_TARGET)
	@$(ECO_RUN) 1_synth "$(ECO_COMMON) flow/scripts/synth.tcl $$(find $(ECO_SRC)/rtl -name '*.sv' | sort) $(TOP_VIEWS)" \
	  "1_synth.v" yosys -c flow/scripts/synth.tcl

# The patch as cells on the routed release 1.0 top, placed, clocked, stitched and globally routed
eco-logic: eco-synth top-final
	@$(ECO_RUN) eco_1_logic "$(ECO_LOAD) flow/imlay_frr_eco/logic.tcl $(ECO_START) $(ECO_STAMPS)/1_synth" \
	  "eco_1_logic.odb reports/scan_chains.txt reports/eco_nets.txt" \
	  env START_ODB=$(TOP_BUILD)/6_final.odb $(TOP_OPENROAD) flow/imlay_frr_eco/logic.tcl

# Detailed routing of the touched nets
eco-route: eco-logic
	@$(ECO_RUN) eco_2_route "$(ECO_LOAD) flow/imlay_frr_eco/route.tcl flow/imlay_frr_eco/reroute.tcl \
	  flow/imlay_frr_eco/route_scratch.tcl $(ECO_STAMPS)/eco_1_logic" \
	  "eco_2_route.odb" $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/route.tcl

# Hold repair on the extracted wires, adding buffers alone
# The margin (ps) is that of release 1.0's routed ECO stage.
eco-repair: eco-route
	@$(ECO_RUN) eco_3_repair "$(ECO_LOAD) $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/extract.tcl \
	  flow/imlay_frr_eco/repair.tcl flow/imlay_frr_eco/reroute.tcl flow/imlay_frr_eco/route_scratch.tcl \
	  $(ECO_STAMPS)/eco_2_route" "eco_3_repair.odb" \
	  env "CORNERS=$(TOP_CORNERS)" ECO_HOLD=5 $(TOP_ROUTE_OPENROAD) flow/imlay_frr_eco/repair.tcl

# Fill, extraction and hand-off files, the merged GDS and the picture, as for release 1.0
eco-final: eco-repair
	@$(ECO_RUN) 6_final "$(ECO_LOAD) flow/imlay_frr/shared_stage.tcl $(TOP_SDC) flow/scripts/figures.tcl flow/scripts/final.tcl \
	  $(ECO_STAMPS)/eco_3_repair" "6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_SS.spef 6_final_TT.spef 6_final_FF.spef" \
	  env SHARED_STAGE=flow/scripts/final.tcl FINAL_SOURCE=eco_3_repair $(TOP_SHARED_MULTI)
	@for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner CLOCK_SOURCE=6_final PARASITICS=extracted $(ECO_RUN) 6_final_clock_$$corner \
	    "$(ECO_LOAD) $(TOP_SDC) $(TOP_CLOCK) flow/imlay_frr/clock_report.tcl flow/imlay_frr_eco/clock_report.tcl \
	    $(ECO_STAMPS)/6_final" "reports/6_final_clock_$$corner.txt" $(TOP_OPENROAD) flow/imlay_frr_eco/clock_report.tcl \
	    || exit 1; \
	done
	@$(ECO_RUN) 6_gds "$(ECO_COMMON) flow/imlay_frr/gds.tcl flow/imlay_frr/merge_gds.py flow/scripts/stream.py \
	  $(LANE_VIEWS)/6_final.gds $(ECO_STAMPS)/6_final" "6_final.gds" $(TOP_OPENROAD) flow/imlay_frr/gds.tcl
	@$(ECO_RUN) 6_image "$(ECO_LOAD) flow/imlay_frr/shared_stage.tcl flow/scripts/final_image.tcl $(ECO_STAMPS)/6_final" \
	  "imlay_frr_routed.png" env SHARED_STAGE=flow/scripts/final_image.tcl $(TOP_GUI) flow/imlay_frr/shared_stage.tcl
	@$(ECO_RUN) 6_eco_image "$(ECO_LOAD) flow/imlay_frr_eco/image.tcl $(ECO_STAMPS)/6_final" \
	  "imlay_frr_eco_cells.png" $(TOP_GUI) flow/imlay_frr_eco/image.tcl
