# Release 1.1 drain ECO

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Copy the release 1.0 sources to $(1) and apply the patches $(2) in their order
# The copy is synchronized by content, so files the patches leave alone keep their dates.
define patched_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new $(1)
	@cp -r rtl tb $(1).new/
	@for patch in $(2); do \
	  patch -p1 -s -d $(1).new < $$patch || { echo "$@: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
	@echo "$@: $(1) holds the sources with $(notdir $(2))"
endef

.PHONY: eco-src

# Copy the release 1.0 sources and apply the ECO's patches
eco-src:
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# Bench of the patched copy, built and run by tb/bench.mk's recipe
ECO_BENCH := BENCH_DIR=$(BUILD)/eco/bench BENCH_DESIGN=designs/imlay_frr_eco.json \
  BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))"

.PHONY: eco-bench eco-test

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench $(ECO_BENCH)

eco-test: eco-src
	@$(MAKE) --no-print-directory test $(ECO_BENCH)

# Release 1.2 power ECO: release 1.1's copy with the counter RAMs' clock gates
POWER_SRC := $(BUILD)/power/src
POWER_PATCHES := $(ECO_PATCHES) eco/ram_gating.patch

.PHONY: power-src power-bench power-test

power-src:
	$(call patched_copy,$(POWER_SRC),$(POWER_PATCHES))

# Bench of the twice-patched copy, with the gate wrapper, its cell model and the RAM clock checker
POWER_BENCH_SOURCES := $(addprefix $(POWER_SRC)/,$(BENCH_RTL) rtl/common/frr_ram_clock_gate.sv \
  $(BENCH_MODELS) rtl/sim/ICGx2_ASAP7_75t_L.v tb/imlay_frr_tb.sv) tests/ram_clock_checker.sv
POWER_BENCH := BENCH_DIR=$(BUILD)/power/bench BENCH_DESIGN=designs/imlay_frr_power.json \
  BENCH_SOURCES="$(POWER_BENCH_SOURCES)"

power-bench: power-src
	@$(MAKE) --no-print-directory bench $(POWER_BENCH)

power-test: power-src
	@$(MAKE) --no-print-directory test $(POWER_BENCH)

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
