# Own checks on the release 1.2.1 top

RESET_TOP_DIR ?= $(RESET_BUILD)
RESET_SIGNOFF_CONFIG ?= signoff/imlay_frr_reset.toml
RESET_IR_TOP_SIGNOFF ?= $(BUILD)/signoff/imlay_frr-reset_ir
RESET_CHECKS_OUT ?= $(CHECKS_OUT)/reset

# Release 1.2's targets run on the release 1.2.1 top, with outputs and documents of its own
RESET_AS_TOP = TOP_DIR=$(RESET_TOP_DIR) CHECKS_OUT=$(RESET_CHECKS_OUT) TOP_VARIANT=reset
RESET_AS_POWER = POWER_TOP_DIR=$(RESET_TOP_DIR) POWER_CHECKS_OUT=$(RESET_CHECKS_OUT) POWER_AS_TOP="$(RESET_AS_TOP)" \
  POWER_SIGNOFF_CONFIG=$(RESET_SIGNOFF_CONFIG) POWER_IR_TOP_SIGNOFF=$(RESET_IR_TOP_SIGNOFF)
# The four-state targets take their RTL from power-src, which then makes the release 1.2.1 copy.
RESET_AS_SOURCES = POWER_SRC=$(RESET_SRC) POWER_PATCHES="$(RESET_PATCHES)"

RESET_OWN_CHECKS := reset-scan-shift reset-four-state reset-flat-timing reset-clock-report reset-clock-gates \
  reset-budget-report reset-cell-figures reset-ir-levels reset-boundary-check
RESET_SPOILED := reset-scan-shift-plain-flop reset-four-state-spoiled reset-flat-timing-spoiled \
  reset-clock-report-spoiled reset-clock-gates-spoiled reset-budget-report-spoiled reset-cell-figures-spoiled \
  reset-ir-levels-spoiled reset-boundary-check-spoiled

.PHONY: reset-own-checks reset-spoiled $(RESET_OWN_CHECKS) $(RESET_SPOILED)
.PHONY: reset-top-ir reset-ir-inputs reset-signoff-run

# Every own check on the release 1.2.1 top, each one run even when an earlier one fails
reset-own-checks:
	@failed=""; \
	for check in $(RESET_OWN_CHECKS); do \
	  echo "reset-own-checks: $$check on $(RESET_TOP_DIR)"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-own-checks: failed:$$failed"; exit 1; fi; \
	echo "reset-own-checks: every own check passed on $(RESET_TOP_DIR)"

# Every planted fault of the own checks, each of which must fail its check
reset-spoiled:
	@failed=""; \
	for check in $(RESET_SPOILED); do \
	  echo "reset-spoiled: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-spoiled: failed:$$failed"; exit 1; fi; \
	echo "reset-spoiled: every planted fault failed its check"

# Each own check and planted fault of release 1.2, on the release 1.2.1 top
$(RESET_OWN_CHECKS) $(RESET_SPOILED) reset-ir-inputs:
	@$(MAKE) --no-print-directory $(patsubst reset-%,power-%,$@) $(RESET_AS_POWER) \
	  $(if $(findstring four-state,$@),$(RESET_AS_SOURCES))

# Sign-off's IR analysis of the release 1.2.1 top alone, ahead of its whole run
reset-top-ir:
	@$(MAKE) --no-print-directory power-top-ir $(RESET_AS_POWER)

# Sign-off of the release 1.2.1 top under its own configuration
reset-signoff-run:
	@$(MAKE) --no-print-directory power-signoff-run $(RESET_AS_POWER) POWER_SIGNOFF_ARGS="$(RESET_SIGNOFF_ARGS)"
