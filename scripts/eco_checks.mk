# Own checks on the release 1.1 top

ECO_TOP_DIR ?= $(BUILD)/eco/imlay_frr
ECO_TOP_SETTINGS ?= flow/imlay_frr/settings.tcl
ECO_SIGNOFF_CONFIG ?= signoff/imlay_frr_eco.toml
ECO_IR_TOP_SIGNOFF ?= $(BUILD)/signoff/imlay_frr-eco_ir
ECO_CHECKS_OUT ?= $(CHECKS_OUT)/eco
ECO_IR_INPUTS = $(ECO_CHECKS_OUT)/checks/ir_inputs
# Release 1.0's targets run on the ECO'd top with outputs and documents of its own
ECO_AS_TOP = TOP_DIR=$(ECO_TOP_DIR) CHECKS_OUT=$(ECO_CHECKS_OUT) TOP_VARIANT=eco
ECO_ROUTED = $(addprefix $(ECO_TOP_DIR)/,6_final.v 6_final_SS.spef 6_final_FF.spef)
ECO_IR_FILES = $(foreach run,$(ECO_IR_TOP_SIGNOFF) $(IR_LANE_SIGNOFF),$(addprefix $(run)/,report.json ir/VDD.voltage.csv ir/VSS.voltage.csv))
ECO_FOUR_STATE_SPOILED = $(ECO_CHECKS_OUT)/checks/four_state_spoiled
ECO_OWN_CHECKS := eco-scan-shift eco-four-state eco-flat-timing eco-clock-report eco-budget-report \
  eco-cell-figures eco-ir-levels eco-boundary-check eco-splice-spoiled

.PHONY: eco-own-checks eco-scan-shift eco-four-state eco-flat-timing eco-clock-report eco-budget-report
.PHONY: eco-cell-figures eco-ir-levels eco-boundary-check eco-top-ir eco-ir-inputs eco-signoff-run
.PHONY: eco-four-state-spoiled eco-scan-shift-plain-flop eco-boundary-check-spoiled eco-splice-spoiled

# Stop with every missing input of an ECO target, since a top that is not there passes nothing
# $(1) target, $(2) files
define eco_need
missing=""; \
for file in $(2); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "FAIL $(1): missing$$missing"; exit 1; fi
endef

# Every own check on the ECO'd top, each one run even when an earlier one fails
eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco-own-checks: $$check on $(ECO_TOP_DIR)"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-own-checks: every own check passed on $(ECO_TOP_DIR)"

# Shift through every chain of the ECO'd top, with the chain lengths of its own report
eco-scan-shift:
	@$(call eco_need,eco-scan-shift,$(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/reports/scan_chains.txt)
	LANE_DIR=$(CHECK_LANE_DIR) TOP_DIR=$(ECO_TOP_DIR) TOP_SETTINGS=$(ECO_TOP_SETTINGS) \
	  SIM_DIR=$(ECO_CHECKS_OUT)/checks/scan_shift_imlay_frr python3 scripts/scan_shift.py imlay_frr

# Patched RTL and the ECO's synthesized top
eco-four-state: eco-src
	RTL_DIR=$(ECO_SRC)/rtl BENCH=$(ECO_SRC)/tb/four_state_tb.sv LANE_DIR=$(CHECK_LANE_DIR) TOP_DIR=$(ECO_TOP_DIR) \
	  SIM_DIR=$(ECO_CHECKS_OUT)/checks/four_state scripts/four_state.sh "rtl synth"

# Take the reset off the drain mask in a copy of the patched RTL
eco-four-state-spoiled: eco-src
	@rm -rf $(ECO_FOUR_STATE_SPOILED)
	@mkdir -p $(ECO_FOUR_STATE_SPOILED)
	cp -r $(ECO_SRC)/rtl/common $(ECO_SRC)/rtl/lane $(ECO_SRC)/rtl/top $(ECO_FOUR_STATE_SPOILED)/
	sed -i "s/drain_mask  <= '0;/drain_mask  <= drain_mask;/" $(ECO_FOUR_STATE_SPOILED)/top/frr_command_engine.sv
	@if cmp -s $(ECO_SRC)/rtl/top/frr_command_engine.sv $(ECO_FOUR_STATE_SPOILED)/top/frr_command_engine.sv; then \
	  echo "eco-four-state-spoiled: the reset to remove was not found"; exit 1; \
	fi
	@if RTL_DIR=$(ECO_FOUR_STATE_SPOILED) BENCH=$(ECO_SRC)/tb/four_state_tb.sv SIM_DIR=$(ECO_FOUR_STATE_SPOILED)/work \
	  scripts/four_state.sh rtl > $(ECO_FOUR_STATE_SPOILED)/check.log 2>&1; then \
	  echo "eco-four-state-spoiled: the spoiled RTL passed"; exit 1; \
	elif grep '^FAIL four-state: .*unknown control samples' $(ECO_FOUR_STATE_SPOILED)/check.log; then \
	  grep -m 2 '^  unknown' $(ECO_FOUR_STATE_SPOILED)/check.log; \
	  echo "eco-four-state-spoiled: the spoiled RTL failed as it must"; \
	else \
	  grep '^FAIL' $(ECO_FOUR_STATE_SPOILED)/check.log; echo "eco-four-state-spoiled: failed for another reason"; exit 1; \
	fi

# Read back one net of the route stage's first round from its router DEF as written,
# then with a point moved off its path's axis and with a via swapped for one of other layers
ECO_SPLICE_SPOILED = $(ECO_CHECKS_OUT)/checks/splice_spoiled
ECO_ROUTE_WORK = $(ECO_TOP_DIR)/eco_route_work
eco-splice-spoiled:
	@$(call eco_need,eco-splice-spoiled,$(ECO_TOP_DIR)/eco_2_route.odb $(ECO_ROUTE_WORK)/round1.out.def $(ECO_ROUTE_WORK)/round1.routed)
	@rm -rf $(ECO_SPLICE_SPOILED)
	@mkdir -p $(ECO_SPLICE_SPOILED)
	@for plant in none point via; do \
	  log=$(ECO_SPLICE_SPOILED)/$$plant.log; \
	  ECO_ROUTE_DB=$(ECO_TOP_DIR)/eco_2_route.odb ECO_ROUTE_WORK=$(ECO_ROUTE_WORK) SPOILED_DIR=$(ECO_SPLICE_SPOILED) \
	    PLANT=$$plant openroad -exit -no_init -threads 1 scripts/eco_splice_spoiled.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^Planted\|^STOPPED\|^READ\|^Error\|^eco_splice_spoiled' $$log; \
	  if [ $$plant = none ]; then \
	    if [ $$status -ne 0 ] || ! grep -q '^READ ' $$log; then \
	      echo "FAIL eco-splice-spoiled: the router's DEF as written was not read back"; exit 1; \
	    fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "FAIL eco-splice-spoiled: the $$plant plant was read back"; exit 1; \
	  elif ! grep -Eq '^STOPPED ([^ ]+): .*\1' $$log; then \
	    echo "FAIL eco-splice-spoiled: the $$plant plant stopped without naming its net"; exit 1; \
	  fi; \
	done
	@echo "eco-splice-spoiled: both plants stopped the read-back, naming the net, and the DEF as written was read back"

# One plain flop in the ECO'd top netlist
eco-scan-shift-plain-flop:
	@$(call eco_need,eco-scan-shift-plain-flop,$(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/reports/scan_chains.txt)
	@$(MAKE) --no-print-directory scan-shift-plain-flop $(ECO_AS_TOP) TOP_SETTINGS=$(ECO_TOP_SETTINGS)

# Lane 0's liveness bit 5 crossed to lane 3's register in the ECO'd top netlist
eco-boundary-check-spoiled:
	@$(call eco_need,eco-boundary-check-spoiled,$(ECO_TOP_DIR)/6_final.v)
	@$(MAKE) --no-print-directory boundary-check-spoiled $(ECO_AS_TOP)

eco-flat-timing:
	@$(call eco_need,eco-flat-timing,$(ECO_ROUTED))
	@$(MAKE) --no-print-directory flat-timing $(ECO_AS_TOP)

eco-clock-report:
	@$(call eco_need,eco-clock-report,$(ECO_ROUTED))
	@$(MAKE) --no-print-directory clock-report $(ECO_AS_TOP)

eco-budget-report:
	@$(call eco_need,eco-budget-report,$(ECO_ROUTED))
	@$(MAKE) --no-print-directory budget-report $(ECO_AS_TOP)

eco-cell-figures:
	@$(call eco_need,eco-cell-figures,$(ECO_TOP_DIR)/6_final.odb)
	@$(MAKE) --no-print-directory cell-figures $(ECO_AS_TOP)

eco-boundary-check:
	@$(call eco_need,eco-boundary-check,$(ECO_TOP_DIR)/6_final.v)
	@$(MAKE) --no-print-directory boundary-check $(ECO_AS_TOP)

# Sign-off's IR analysis of the ECO'd top alone, ahead of its whole run, as for release 1.0
eco-top-ir:
	@$(call eco_need,eco-top-ir,$(ECO_SIGNOFF_CONFIG))
	signoff run $(ECO_SIGNOFF_CONFIG) --only ir -j $(SIGNOFF_CORES) --out $(ECO_IR_TOP_SIGNOFF)
	@$(MAKE) --no-print-directory eco-ir-inputs

eco-ir-inputs:
	@$(call eco_need,eco-ir-inputs,$(ECO_IR_FILES))
	@$(MAKE) --no-print-directory ir-inputs IR_TOP_SIGNOFF=$(ECO_IR_TOP_SIGNOFF) IR_INPUTS=$(ECO_IR_INPUTS)

# The ECO'd top's drop at each partition's supply pins and the partition's own
eco-ir-levels:
	@$(call eco_need,eco-ir-levels,$(ECO_IR_FILES))
	@$(MAKE) --no-print-directory ir-levels $(ECO_AS_TOP) IR_TOP_SIGNOFF=$(ECO_IR_TOP_SIGNOFF) IR_INPUTS=$(ECO_IR_INPUTS)

# Sign-off of the ECO'd top under its own configuration
eco-signoff-run:
	@$(call eco_need,eco-signoff-run,$(ECO_SIGNOFF_CONFIG))
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS)
