# Hand-off views

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_KEEP := handoff
HANDOFF_KEEP_BYTES := 2097152
# Sign-off keeps its reports under the repository's build link, whatever BUILD names.
HANDOFF_SIGNOFF := build/signoff/frr_lane build/signoff/imlay_frr build/signoff/imlay_frr-eco build/signoff/imlay_frr-power \
  build/signoff/imlay_frr-reset

# List the lane views as copy:source:stage
HANDOFF_LANE = \
  frr_lane/frr_lane.lef:$(LANE_BUILD)/frr_lane.lef:4_abstract_slow \
  frr_lane/frr_lane_slow.lib:$(LANE_BUILD)/frr_lane_slow.lib:4_abstract_slow \
  frr_lane/frr_lane_typical.lib:$(LANE_BUILD)/frr_lane_typical.lib:4_abstract_typical \
  frr_lane/frr_lane_fast.lib:$(LANE_BUILD)/frr_lane_fast.lib:4_abstract_fast \
  frr_lane/frr_lane.gds:$(LANE_BUILD)/6_final.gds:6_gds \
  frr_lane/frr_lane.v:$(LANE_BUILD)/6_final.v:6_final \
  frr_lane/frr_lane_SS.spef:$(LANE_BUILD)/6_final_SS.spef:6_final \
  frr_lane/frr_lane_TT.spef:$(LANE_BUILD)/6_final_TT.spef:6_final \
  frr_lane/frr_lane_FF.spef:$(LANE_BUILD)/6_final_FF.spef:6_final \
  frr_lane/frr_lane_func.sdc:$(LANE_BUILD)/6_final.sdc:6_final \
  frr_lane/frr_lane_shift.sdc:constraints/frr_lane/shift.sdc:checkout

# List the top views, with the GDS merged with the lane's
HANDOFF_TOP = \
  imlay_frr/imlay_frr.gds:$(TOP_BUILD)/6_final.gds:6_gds \
  imlay_frr/imlay_frr.v:$(TOP_BUILD)/6_final.v:6_final \
  imlay_frr/imlay_frr_SS.spef:$(TOP_BUILD)/6_final_SS.spef:6_final \
  imlay_frr/imlay_frr_TT.spef:$(TOP_BUILD)/6_final_TT.spef:6_final \
  imlay_frr/imlay_frr_FF.spef:$(TOP_BUILD)/6_final_FF.spef:6_final \
  imlay_frr/imlay_frr_func.sdc:$(TOP_BUILD)/6_final.sdc:6_final \
  imlay_frr/imlay_frr_shift.sdc:constraints/imlay_frr/shift.sdc:checkout

# List the drain ECO's top views, beside release 1.0's
HANDOFF_ECO = \
  imlay_frr_eco/imlay_frr_eco.gds:$(ECO_BUILD)/6_final.gds:6_gds \
  imlay_frr_eco/imlay_frr_eco.v:$(ECO_BUILD)/6_final.v:6_final \
  imlay_frr_eco/imlay_frr_eco_SS.spef:$(ECO_BUILD)/6_final_SS.spef:6_final \
  imlay_frr_eco/imlay_frr_eco_TT.spef:$(ECO_BUILD)/6_final_TT.spef:6_final \
  imlay_frr_eco/imlay_frr_eco_FF.spef:$(ECO_BUILD)/6_final_FF.spef:6_final \
  imlay_frr_eco/imlay_frr_eco_func.sdc:$(ECO_BUILD)/6_final.sdc:6_final \
  imlay_frr_eco/imlay_frr_eco_shift.sdc:constraints/imlay_frr/shift.sdc:checkout

# List the power ECO's top views, beside release 1.1's
HANDOFF_POWER = \
  imlay_frr_power/imlay_frr_power.gds:$(POWER_BUILD)/6_final.gds:6_gds \
  imlay_frr_power/imlay_frr_power.v:$(POWER_BUILD)/6_final.v:6_final \
  imlay_frr_power/imlay_frr_power_SS.spef:$(POWER_BUILD)/6_final_SS.spef:6_final \
  imlay_frr_power/imlay_frr_power_TT.spef:$(POWER_BUILD)/6_final_TT.spef:6_final \
  imlay_frr_power/imlay_frr_power_FF.spef:$(POWER_BUILD)/6_final_FF.spef:6_final \
  imlay_frr_power/imlay_frr_power_func.sdc:$(POWER_BUILD)/6_final.sdc:6_final \
  imlay_frr_power/imlay_frr_power_shift.sdc:constraints/imlay_frr/shift.sdc:checkout

# List revision B's lane views, beside release 1.0.1's
HANDOFF_LANE_B = \
  frr_lane_b/frr_lane.lef:$(LANE_B_BUILD)/frr_lane.lef:4_abstract_slow \
  frr_lane_b/frr_lane_slow.lib:$(LANE_B_BUILD)/frr_lane_slow.lib:4_abstract_slow \
  frr_lane_b/frr_lane_typical.lib:$(LANE_B_BUILD)/frr_lane_typical.lib:4_abstract_typical \
  frr_lane_b/frr_lane_fast.lib:$(LANE_B_BUILD)/frr_lane_fast.lib:4_abstract_fast \
  frr_lane_b/frr_lane.gds:$(LANE_B_BUILD)/6_final.gds:6_gds \
  frr_lane_b/frr_lane.v:$(LANE_B_BUILD)/6_final.v:6_final \
  frr_lane_b/frr_lane_SS.spef:$(LANE_B_BUILD)/6_final_SS.spef:6_final \
  frr_lane_b/frr_lane_TT.spef:$(LANE_B_BUILD)/6_final_TT.spef:6_final \
  frr_lane_b/frr_lane_FF.spef:$(LANE_B_BUILD)/6_final_FF.spef:6_final \
  frr_lane_b/frr_lane_func.sdc:$(LANE_B_BUILD)/6_final.sdc:6_final \
  frr_lane_b/frr_lane_shift.sdc:constraints/frr_lane/shift.sdc:checkout

# List the release 1.3 top's views, with the GDS merged with revision B's
HANDOFF_TOP13 = \
  imlay_frr_lane_b/imlay_frr_lane_b.gds:$(TOP13_BUILD)/6_final.gds:6_gds \
  imlay_frr_lane_b/imlay_frr_lane_b.v:$(TOP13_BUILD)/6_final.v:6_final \
  imlay_frr_lane_b/imlay_frr_lane_b_SS.spef:$(TOP13_BUILD)/6_final_SS.spef:6_final \
  imlay_frr_lane_b/imlay_frr_lane_b_TT.spef:$(TOP13_BUILD)/6_final_TT.spef:6_final \
  imlay_frr_lane_b/imlay_frr_lane_b_FF.spef:$(TOP13_BUILD)/6_final_FF.spef:6_final \
  imlay_frr_lane_b/imlay_frr_lane_b_func.sdc:$(TOP13_BUILD)/6_final.sdc:6_final \
  imlay_frr_lane_b/imlay_frr_lane_b_shift.sdc:constraints/imlay_frr/shift.sdc:checkout

# List the release 1.2.1 top's views
HANDOFF_RESET = \
  imlay_frr_reset/imlay_frr_reset.gds:$(RESET_BUILD)/6_final.gds:6_gds \
  imlay_frr_reset/imlay_frr_reset.v:$(RESET_BUILD)/6_final.v:6_final \
  imlay_frr_reset/imlay_frr_reset_SS.spef:$(RESET_BUILD)/6_final_SS.spef:6_final \
  imlay_frr_reset/imlay_frr_reset_TT.spef:$(RESET_BUILD)/6_final_TT.spef:6_final \
  imlay_frr_reset/imlay_frr_reset_FF.spef:$(RESET_BUILD)/6_final_FF.spef:6_final \
  imlay_frr_reset/imlay_frr_reset_func.sdc:$(RESET_BUILD)/6_final.sdc:6_final \
  imlay_frr_reset/imlay_frr_reset_shift.sdc:constraints/imlay_frr/shift.sdc:checkout

# Add the budget and clock reports
HANDOFF_DOCS := \
  doc/budgets.rst:doc/budgets.rst:checkout \
  doc/clock_report.rst:doc/clock_report.rst:checkout \
  doc/budgets_eco.rst:doc/budgets_eco.rst:checkout \
  doc/clock_report_eco.rst:doc/clock_report_eco.rst:checkout \
  doc/budgets_power.rst:doc/budgets_power.rst:checkout \
  doc/clock_report_power.rst:doc/clock_report_power.rst:checkout \
  doc/budgets_reset.rst:doc/budgets_reset.rst:checkout \
  doc/clock_report_reset.rst:doc/clock_report_reset.rst:checkout
HANDOFF_DOCS13 := \
  doc/budgets_top13.rst:doc/budgets_top13.rst:checkout \
  doc/clock_report_top13.rst:doc/clock_report_top13.rst:checkout

# The declared releases' views. Release 1.3 is not declared, so revision B's and its top's views
# (HANDOFF_LANE_B, HANDOFF_TOP13, HANDOFF_DOCS13) stay out of the manifest.
HANDOFF_VIEWS = $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_ECO) $(HANDOFF_POWER) $(HANDOFF_RESET) $(HANDOFF_DOCS)

# No stage writes the shift mode's constraints, so the constraints file itself is handed over.
HANDOFF_NOTES := \
  --note "func SDC: written by each level's 6_final stage on the routed database, with propagated clocks and port delays on reference pins" \
  --note "shift SDC: the level's constraints file itself, since no stage writes that mode" \
  --note "shift SDC: it sources the sign-off's sdc.tcl and must be read on the routed database after set ::clock_tree_built 1"

HANDOFF_MANIFEST = python3 scripts/manifest.py --build $(BUILD) $(addprefix --signoff ,$(HANDOFF_SIGNOFF))

.PHONY: handoff handoff-spoiled

# Copy the views of the builds as they stand, without building, and write the manifest
handoff:
	@$(HANDOFF_MANIFEST) --out $(HANDOFF_DIR) --keep $(HANDOFF_KEEP) --keep-bytes $(HANDOFF_KEEP_BYTES) \
	  $(HANDOFF_NOTES) $(HANDOFF_VIEWS)

# A missing lane view must stop the manifest before it writes anything
HANDOFF_SPOILED = $(HANDOFF_DIR)/spoiled
handoff-spoiled:
	@rm -rf $(HANDOFF_SPOILED)
	@log=$$($(HANDOFF_MANIFEST) --out $(HANDOFF_SPOILED) \
	  $(subst $(LANE_BUILD)/frr_lane_typical.lib,$(LANE_BUILD)/frr_lane_typical_missing.lib,$(HANDOFF_VIEWS)) 2>&1); \
	status=$$?; \
	echo "$$log" | grep '^FAIL'; \
	if [ $$status -eq 0 ]; then \
	  echo "handoff-spoiled: the manifest passed a missing view"; exit 1; \
	elif [ -e $(HANDOFF_SPOILED) ]; then \
	  echo "handoff-spoiled: the manifest failed but wrote $(HANDOFF_SPOILED)"; exit 1; \
	elif echo "$$log" | grep -q '^FAIL manifest: frr_lane/frr_lane_typical.lib: missing .*frr_lane_typical_missing.lib'; then \
	  echo "handoff-spoiled: the missing view failed the manifest as it must"; \
	else \
	  echo "handoff-spoiled: failed for another reason"; exit 1; \
	fi
