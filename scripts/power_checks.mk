# Own checks on the release 1.2 top

POWER_TOP_DIR ?= $(BUILD)/power/imlay_frr
POWER_TOP_SETTINGS ?= flow/imlay_frr/settings.tcl
POWER_SIGNOFF_CONFIG ?= signoff/imlay_frr_power.toml
POWER_IR_TOP_SIGNOFF ?= $(BUILD)/signoff/imlay_frr-power_ir
POWER_CHECKS_OUT ?= $(CHECKS_OUT)/power
POWER_IR_INPUTS = $(POWER_CHECKS_OUT)/checks/ir_inputs
# Release 1.0's targets run on the release 1.2 top with outputs and documents of its own
POWER_AS_TOP = TOP_DIR=$(POWER_TOP_DIR) CHECKS_OUT=$(POWER_CHECKS_OUT) TOP_VARIANT=power
POWER_ROUTED = $(addprefix $(POWER_TOP_DIR)/,6_final.v 6_final_SS.spef 6_final_FF.spef)
POWER_IR_FILES = $(foreach run,$(POWER_IR_TOP_SIGNOFF) $(IR_LANE_SIGNOFF),$(addprefix $(run)/,report.json ir/VDD.voltage.csv ir/VSS.voltage.csv))
POWER_FOUR_STATE_SPOILED = $(POWER_CHECKS_OUT)/checks/four_state_spoiled
POWER_OWN_CHECKS := power-scan-shift power-four-state power-flat-timing power-clock-report power-clock-gates \
  power-budget-report power-cell-figures power-ir-levels power-boundary-check

.PHONY: power-own-checks power-scan-shift power-four-state power-flat-timing power-clock-report power-clock-gates
.PHONY: power-budget-report power-cell-figures power-ir-levels power-boundary-check power-top-ir power-ir-inputs
.PHONY: power-signoff-run power-four-state-spoiled power-scan-shift-plain-flop power-boundary-check-spoiled
.PHONY: power-flat-timing-spoiled power-clock-report-spoiled power-budget-report-spoiled power-cell-figures-spoiled
.PHONY: power-ir-levels-spoiled power-clock-gates-spoiled power-splice-spoiled

# Every own check on the release 1.2 top, each one run even when an earlier one fails
power-own-checks:
	@failed=""; \
	for check in $(POWER_OWN_CHECKS); do \
	  echo "power-own-checks: $$check on $(POWER_TOP_DIR)"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "power-own-checks: failed:$$failed"; exit 1; fi; \
	echo "power-own-checks: every own check passed on $(POWER_TOP_DIR)"

# Shift through every chain of the release 1.2 top, with the chain lengths of its own report
power-scan-shift:
	@$(call eco_need,power-scan-shift,$(POWER_TOP_DIR)/6_final.v $(POWER_TOP_DIR)/reports/scan_chains.txt)
	LANE_DIR=$(CHECK_LANE_DIR) TOP_DIR=$(POWER_TOP_DIR) TOP_SETTINGS=$(POWER_TOP_SETTINGS) \
	  SIM_DIR=$(POWER_CHECKS_OUT)/checks/scan_shift_imlay_frr python3 scripts/scan_shift.py imlay_frr

# Twice-patched RTL and the release 1.2 synthesized top
# Run the RTL view from inside the copy, because the script takes its simulation models from
# rtl/sim of its working folder and only the copy's hold the gate cell's model.
power-four-state: power-src
	cd $(POWER_SRC) && RTL_DIR=rtl BENCH=tb/four_state_tb.sv SIM_DIR=$(abspath $(POWER_CHECKS_OUT)/checks/four_state) \
	  $(CURDIR)/scripts/four_state.sh rtl
	RTL_DIR=$(POWER_SRC)/rtl BENCH=$(POWER_SRC)/tb/four_state_tb.sv LANE_DIR=$(CHECK_LANE_DIR) TOP_DIR=$(POWER_TOP_DIR) \
	  SIM_DIR=$(POWER_CHECKS_OUT)/checks/four_state scripts/four_state.sh synth

# Take the reset off the drain mask in a copy of the twice-patched RTL, models included
power-four-state-spoiled: power-src
	@rm -rf $(POWER_FOUR_STATE_SPOILED)
	@mkdir -p $(POWER_FOUR_STATE_SPOILED)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_FOUR_STATE_SPOILED)/
	sed -i "s/drain_mask  <= '0;/drain_mask  <= drain_mask;/" $(POWER_FOUR_STATE_SPOILED)/rtl/top/frr_command_engine.sv
	@if cmp -s $(POWER_SRC)/rtl/top/frr_command_engine.sv $(POWER_FOUR_STATE_SPOILED)/rtl/top/frr_command_engine.sv; then \
	  echo "power-four-state-spoiled: the reset to remove was not found"; exit 1; \
	fi
	@if (cd $(POWER_FOUR_STATE_SPOILED) && RTL_DIR=rtl BENCH=tb/four_state_tb.sv SIM_DIR=work \
	  $(CURDIR)/scripts/four_state.sh rtl) > $(POWER_FOUR_STATE_SPOILED)/check.log 2>&1; then \
	  echo "power-four-state-spoiled: the spoiled RTL passed"; exit 1; \
	elif grep '^FAIL four-state: .*unknown control samples' $(POWER_FOUR_STATE_SPOILED)/check.log; then \
	  grep -m 2 '^  unknown' $(POWER_FOUR_STATE_SPOILED)/check.log; \
	  echo "power-four-state-spoiled: the spoiled RTL failed as it must"; \
	else \
	  grep '^FAIL' $(POWER_FOUR_STATE_SPOILED)/check.log; echo "power-four-state-spoiled: failed for another reason"; exit 1; \
	fi

# One plain flop in the release 1.2 top netlist
power-scan-shift-plain-flop:
	@$(call eco_need,power-scan-shift-plain-flop,$(POWER_TOP_DIR)/6_final.v $(POWER_TOP_DIR)/reports/scan_chains.txt)
	@$(MAKE) --no-print-directory scan-shift-plain-flop $(POWER_AS_TOP) TOP_SETTINGS=$(POWER_TOP_SETTINGS)

power-flat-timing:
	@$(call eco_need,power-flat-timing,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory flat-timing $(POWER_AS_TOP)

power-clock-report:
	@$(call eco_need,power-clock-report,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory clock-report $(POWER_AS_TOP)

# The gates' section of the final stage's clock reports, at SS and FF
# The final stage stops on a gate that is missing or wired otherwise, so a section
# that is cut short or absent means the report was not written by this top's stage.
power-clock-gates:
	@$(call eco_need,power-clock-gates,$(POWER_TOP_DIR)/reports/6_final_clock_SS.txt $(POWER_TOP_DIR)/reports/6_final_clock_FF.txt)
	@for corner in SS FF; do \
	  report=$(POWER_TOP_DIR)/reports/6_final_clock_$$corner.txt; \
	  summary=$$(grep -A 100 "^Counter RAM clock gates ($$corner)" $$report | grep '^  [0-9]* gates; '); \
	  if [ -z "$$summary" ]; then \
	    echo "FAIL power-clock-gates: $$report has no section on the counter RAM clock gates"; exit 1; \
	  fi; \
	  echo "power-clock-gates: $$corner:$${summary#  }"; \
	  case "$$summary" in "  16 gates; "*) ;; *) echo "FAIL power-clock-gates: not 16 gates at $$corner"; exit 1 ;; esac; \
	done
	@echo "PASS power-clock-gates"

power-budget-report:
	@$(call eco_need,power-budget-report,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory budget-report $(POWER_AS_TOP)

power-cell-figures:
	@$(call eco_need,power-cell-figures,$(POWER_TOP_DIR)/6_final.odb)
	@$(MAKE) --no-print-directory cell-figures $(POWER_AS_TOP)

power-boundary-check:
	@$(call eco_need,power-boundary-check,$(POWER_TOP_DIR)/6_final.v)
	@$(MAKE) --no-print-directory boundary-check $(POWER_AS_TOP)

# Release 1.0's planted faults on the release 1.2 top
power-flat-timing-spoiled:
	@$(call eco_need,power-flat-timing-spoiled,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory flat-timing-spoiled $(POWER_AS_TOP)

power-clock-report-spoiled:
	@$(call eco_need,power-clock-report-spoiled,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory clock-report-spoiled $(POWER_AS_TOP)

power-budget-report-spoiled:
	@$(call eco_need,power-budget-report-spoiled,$(POWER_ROUTED))
	@$(MAKE) --no-print-directory budget-report-spoiled $(POWER_AS_TOP)

power-cell-figures-spoiled:
	@$(call eco_need,power-cell-figures-spoiled,$(POWER_TOP_DIR)/6_final.odb)
	@$(MAKE) --no-print-directory cell-figures-spoiled $(POWER_AS_TOP)

power-boundary-check-spoiled:
	@$(call eco_need,power-boundary-check-spoiled,$(POWER_TOP_DIR)/6_final.v)
	@$(MAKE) --no-print-directory boundary-check-spoiled $(POWER_AS_TOP)

power-ir-levels-spoiled:
	@$(call eco_need,power-ir-levels-spoiled,$(POWER_IR_FILES))
	@$(MAKE) --no-print-directory ir-levels-spoiled $(POWER_AS_TOP) IR_TOP_SIGNOFF=$(POWER_IR_TOP_SIGNOFF) \
	  IR_INPUTS=$(POWER_IR_INPUTS)

# The gates' section must stop the clock report of the release 1.1 top, which has no gates
POWER_GATES_SPOILED = $(POWER_CHECKS_OUT)/checks/clock_gates_spoiled
power-clock-gates-spoiled:
	@$(call eco_need,power-clock-gates-spoiled,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_SS.spef)
	@rm -rf $(POWER_GATES_SPOILED)
	@mkdir -p $(POWER_GATES_SPOILED)/imlay_frr
	ln -s $(abspath $(ECO_BUILD)/6_final.odb) $(abspath $(ECO_BUILD)/6_final_SS.spef) $(POWER_GATES_SPOILED)/imlay_frr/
	@if CORNER=SS CLOCK_SOURCE=6_final PARASITICS=extracted SETTINGS=flow/imlay_frr_power/settings.tcl \
	  BUILD=$(POWER_GATES_SPOILED) ECO_SRC=$(ECO_SRC) LANE_VIEWS=$(LANE_VIEWS) $(TOP_OPENROAD) \
	  flow/imlay_frr_power/clock_report.tcl > $(POWER_GATES_SPOILED)/clock_report.log 2>&1; then \
	  echo "power-clock-gates-spoiled: the release 1.1 top passed"; exit 1; \
	elif grep 'clock report: 0 counter RAM clock gates in 6_final, not 16' $(POWER_GATES_SPOILED)/clock_report.log; then \
	  echo "power-clock-gates-spoiled: the release 1.1 top failed as it must"; \
	else \
	  grep -i 'error' $(POWER_GATES_SPOILED)/clock_report.log; echo "power-clock-gates-spoiled: failed for another reason"; exit 1; \
	fi

# The route read-back's plants, on the release 1.2 route stage's work folder
power-splice-spoiled:
	@$(MAKE) --no-print-directory eco-splice-spoiled ECO_TOP_DIR=$(POWER_TOP_DIR) ECO_CHECKS_OUT=$(POWER_CHECKS_OUT)

# Sign-off's IR analysis of the release 1.2 top alone, ahead of its whole run
power-top-ir:
	@$(call eco_need,power-top-ir,$(POWER_SIGNOFF_CONFIG))
	signoff run $(POWER_SIGNOFF_CONFIG) --only ir -j $(SIGNOFF_CORES) --out $(POWER_IR_TOP_SIGNOFF)
	@$(MAKE) --no-print-directory power-ir-inputs

power-ir-inputs:
	@$(call eco_need,power-ir-inputs,$(POWER_IR_FILES))
	@$(MAKE) --no-print-directory ir-inputs IR_TOP_SIGNOFF=$(POWER_IR_TOP_SIGNOFF) IR_INPUTS=$(POWER_IR_INPUTS)

# The release 1.2 top's drop at each partition's supply pins and the partition's own
power-ir-levels:
	@$(call eco_need,power-ir-levels,$(POWER_IR_FILES))
	@$(MAKE) --no-print-directory ir-levels $(POWER_AS_TOP) IR_TOP_SIGNOFF=$(POWER_IR_TOP_SIGNOFF) IR_INPUTS=$(POWER_IR_INPUTS)

# Sign-off of the release 1.2 top under its own configuration
power-signoff-run:
	@$(call eco_need,power-signoff-run,$(POWER_SIGNOFF_CONFIG))
	signoff run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(POWER_SIGNOFF_ARGS)
