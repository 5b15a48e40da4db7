# Checks across both levels

FIGURES_TOP_DIR = $(or $(TOP_DIR),$(BUILD)/imlay_frr)
FIGURES_LANE_DIR = $(or $(LANE_DIR),$(BUILD)/frr_lane)
# Reports and spoiled copies go below CHECKS_OUT, so a build that is only read can stay untouched.
CHECKS_OUT ?= $(BUILD)
FLAT_OUT = $(CHECKS_OUT)/flat
BUDGET_OUT = $(CHECKS_OUT)/budgets
FIGURES_SPOILED = $(CHECKS_OUT)/checks/figures_spoiled
# The top's IR comes from a run of sign-off's ir check alone, made ahead of the top's whole run,
# so that the whole run's planted faults read a finished IR run
IR_TOP_SIGNOFF ?= $(BUILD)/signoff/imlay_frr_ir
IR_LANE_SIGNOFF ?= $(BUILD)/signoff/frr_lane
IR_INPUTS = $(BUILD)/checks/ir_inputs
CHECK_ENV = BUILD=$(BUILD) TOP_DIR=$(FIGURES_TOP_DIR) LANE_DIR=$(FIGURES_LANE_DIR) $(if $(TOP_VARIANT),TOP_VARIANT=$(TOP_VARIANT))
CHECK_STA := sta -no_init -no_splash -threads 2 -exit
CHECK_ODB := openroad -python -exit

# Run a list of MODE:CORNER runs of one script two at a time, logging each, and fail if any failed
# $(1) script, $(2) out folder, $(3) runs
define run_pairs
failed=0; \
set -- $(3); \
while [ $$# -gt 0 ]; do \
  pids=""; \
  for run in $$1 $$2; do \
    mode=$${run%%:*}; corner=$${run##*:}; \
    echo "$(notdir $(1)): $$mode at $$corner, log $(2)/$(basename $(notdir $(1)))_$${mode}_$$corner.log"; \
    env $(CHECK_ENV) OUT_DIR=$(2) CORNER=$$corner MODE=$$mode $(CHECK_STA) $(1) \
      > $(2)/$(basename $(notdir $(1)))_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || failed=1; done; \
  shift 2; \
done; \
grep -h '^PASS\|^FAIL' $(addprefix $(2)/$(basename $(notdir $(1)))_,$(addsuffix .log,$(subst :,_,$(3))))
endef

.PHONY: own-checks flat-timing clock-report cell-figures budget-report ir-levels boundary-check top-ir ir-inputs
.PHONY: flat-timing-spoiled clock-report-spoiled cell-figures-spoiled budget-report-spoiled ir-levels-spoiled
.PHONY: boundary-check-spoiled

own-checks: flat-timing clock-report cell-figures budget-report ir-levels boundary-check

# Flat timing in both modes, setup at SS and hold at SS and FF, and its document
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(call run_pairs,scripts/flat_timing.tcl,$(FLAT_OUT),func:SS shift:SS func:FF shift:FF); \
	env $(CHECK_ENV) OUT_DIR=$(FLAT_OUT) STEP=document $(CHECK_STA) scripts/flat_timing.tcl || failed=1; \
	exit $$failed

# Insertion, skew, partition latency and counter RAM lead at SS and FF, and its document
clock-report:
	@mkdir -p $(FLAT_OUT)
	@$(call run_pairs,scripts/clock_report.tcl,$(FLAT_OUT),func:SS func:FF); \
	env $(CHECK_ENV) OUT_DIR=$(FLAT_OUT) STEP=document $(CHECK_STA) scripts/clock_report.tcl || failed=1; \
	exit $$failed

# Each partition copy's context against the partition's budgets, setup at SS and hold at FF
budget-report:
	@mkdir -p $(BUDGET_OUT)
	@$(call run_pairs,scripts/budget_report.tcl,$(BUDGET_OUT),func:SS shift:SS func:FF shift:FF); \
	env $(CHECK_ENV) OUT_DIR=$(BUDGET_OUT) STEP=document $(CHECK_STA) scripts/budget_report.tcl || failed=1; \
	exit $$failed

# Sign-off's IR analysis of the top alone, into its own folder
top-ir:
	signoff run signoff/imlay_frr.toml --only ir -j $(SIGNOFF_CORES) --out $(IR_TOP_SIGNOFF)
	@$(MAKE) --no-print-directory ir-inputs

# Copy both IR runs' reports and voltage files into a folder of the project's own
# Sign-off's copies of the project for its planted faults leave the files of its own
# runs out, apart from their reports, so the IR sum and its fault read these copies.
ir-inputs:
	@mkdir -p $(IR_INPUTS)/top/ir $(IR_INPUTS)/lane/ir
	cp $(IR_TOP_SIGNOFF)/report.json $(IR_INPUTS)/top/
	cp $(IR_TOP_SIGNOFF)/ir/VDD.voltage.csv $(IR_TOP_SIGNOFF)/ir/VSS.voltage.csv $(IR_INPUTS)/top/ir/
	cp $(IR_LANE_SIGNOFF)/report.json $(IR_INPUTS)/lane/
	cp $(IR_LANE_SIGNOFF)/ir/VDD.voltage.csv $(IR_LANE_SIGNOFF)/ir/VSS.voltage.csv $(IR_INPUTS)/lane/ir/

# Each partition copy's liveness, table-write and reset inputs come from its own boundary registers
boundary-check:
	env NETLIST=$(FIGURES_TOP_DIR)/6_final.v $(CHECK_STA) scripts/boundary_check.tcl

# The top's drop at each partition's supply pins and the partition's own, from both levels' sign-off runs
ir-levels: ir-inputs
	@mkdir -p $(CHECKS_OUT)/checks
	TOP_SIGNOFF=$(IR_INPUTS)/top LANE_SIGNOFF=$(IR_INPUTS)/lane OUT_DIR=$(CHECKS_OUT)/checks python3 scripts/ir_levels.py

# Hold buffers, SLVT share and utilization of both levels
cell-figures:
	env $(CHECK_ENV) $(CHECK_ODB) scripts/cell_figures.py

# Flat timing with the core clock cut to 600 ps must fail setup
flat-timing-spoiled:
	@mkdir -p $(FIGURES_SPOILED)
	sed 's/^set core_period 941$$/set core_period 600/' constraints/imlay_frr/func.sdc > $(FIGURES_SPOILED)/flat_func.sdc
	@grep -q '^set core_period 600$$' $(FIGURES_SPOILED)/flat_func.sdc
	@if env $(CHECK_ENV) OUT_DIR=$(FIGURES_SPOILED)/flat CORNER=SS MODE=func SDC=$(FIGURES_SPOILED)/flat_func.sdc \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(FIGURES_SPOILED)/flat_timing.log 2>&1; then \
	  echo "flat-timing-spoiled: the spoiled constraints passed"; exit 1; \
	elif grep '^FAIL flat_timing: .*setup' $(FIGURES_SPOILED)/flat_timing.log; then \
	  echo "flat-timing-spoiled: the spoiled constraints failed as they must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/flat_timing.log; echo "flat-timing-spoiled: failed for another reason"; exit 1; \
	fi

# A view report that claims 400 ps of partition latency must fail the comparison
clock-report-spoiled:
	@mkdir -p $(FIGURES_SPOILED)
	awk '/as the view is written/ { view = 1 } view && /^ *flops/ && !done { sub(/mean [0-9.]+/, "mean 400.0"); done = 1 } { print }' \
	  $(FIGURES_LANE_DIR)/reports/views_clock_SS.txt > $(FIGURES_SPOILED)/views_clock_SS.txt
	@grep -q 'mean 400.0' $(FIGURES_SPOILED)/views_clock_SS.txt
	@if env $(CHECK_ENV) OUT_DIR=$(FIGURES_SPOILED)/flat CORNER=SS VIEWS_CLOCK=$(FIGURES_SPOILED)/views_clock_SS.txt \
	  $(CHECK_STA) scripts/clock_report.tcl > $(FIGURES_SPOILED)/clock_report.log 2>&1; then \
	  echo "clock-report-spoiled: the spoiled view report passed"; exit 1; \
	elif grep '^FAIL clock_report: .*latency' $(FIGURES_SPOILED)/clock_report.log; then \
	  echo "clock-report-spoiled: the spoiled view report failed as it must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/clock_report.log; echo "clock-report-spoiled: failed for another reason"; exit 1; \
	fi

# A lane with a third of its cells in SLVT and extra cells named as hold buffers must fail both limits
cell-figures-spoiled:
	@mkdir -p $(FIGURES_SPOILED)/frr_lane
	GOOD_ODB=$(FIGURES_LANE_DIR)/6_final.odb BAD_ODB=$(FIGURES_SPOILED)/frr_lane/6_final.odb \
	  $(CHECK_ODB) scripts/spoil_cells.py > $(FIGURES_SPOILED)/spoil_cells.log 2>&1
	@if env $(CHECK_ENV) LANE_DIR=$(FIGURES_SPOILED)/frr_lane $(CHECK_ODB) scripts/cell_figures.py \
	  > $(FIGURES_SPOILED)/cell_figures.log 2>&1; then \
	  echo "cell-figures-spoiled: the spoiled lane passed"; exit 1; \
	elif grep '^FAIL cell_figures: .*hold buffers.*SLVT' $(FIGURES_SPOILED)/cell_figures.log; then \
	  echo "cell-figures-spoiled: the spoiled lane failed as it must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/cell_figures.log; echo "cell-figures-spoiled: failed for another reason"; exit 1; \
	fi

# Partition constraints that give the lane inputs only the 380 ps outside the chip must fail every copy
budget-report-spoiled:
	@mkdir -p $(FIGURES_SPOILED)/budgets
	sed 's/^set lane_input_delay 510$$/set lane_input_delay 380/' constraints/frr_lane/func.sdc > $(FIGURES_SPOILED)/lane_func.sdc
	@grep -q '^set lane_input_delay 380$$' $(FIGURES_SPOILED)/lane_func.sdc
	@if env $(CHECK_ENV) OUT_DIR=$(FIGURES_SPOILED)/budgets CORNER=SS MODE=func LANE_SDC=$(FIGURES_SPOILED)/lane_func.sdc \
	  $(CHECK_STA) scripts/budget_report.tcl > $(FIGURES_SPOILED)/budget_report.log 2>&1; then \
	  echo "budget-report-spoiled: the spoiled budgets passed"; exit 1; \
	elif grep '^FAIL budget_report: .*u_lane1 lane_inputs.*u_lane2 lane_inputs' $(FIGURES_SPOILED)/budget_report.log; then \
	  echo "budget-report-spoiled: the spoiled budgets failed as they must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/budget_report.log; echo "budget-report-spoiled: failed for another reason"; exit 1; \
	fi

# A top IR run that puts 15 mV on the ground pins of lane 3 must fail that rail
ir-levels-spoiled: ir-inputs
	@rm -rf $(FIGURES_SPOILED)/ir_top
	@mkdir -p $(FIGURES_SPOILED)/ir_top/ir
	cp $(IR_INPUTS)/top/report.json $(FIGURES_SPOILED)/ir_top/
	cp $(IR_INPUTS)/top/ir/VDD.voltage.csv $(IR_INPUTS)/top/ir/VSS.voltage.csv $(FIGURES_SPOILED)/ir_top/ir/
	python3 scripts/spoil_ir.py $(FIGURES_SPOILED)/ir_top
	@if TOP_SIGNOFF=$(FIGURES_SPOILED)/ir_top LANE_SIGNOFF=$(IR_INPUTS)/lane OUT_DIR=$(FIGURES_SPOILED)/ir_top \
	  python3 scripts/ir_levels.py > $(FIGURES_SPOILED)/ir_levels.log 2>&1; then \
	  echo "ir-levels-spoiled: the spoiled voltages passed"; exit 1; \
	elif grep '^FAIL ir_levels: .*u_lane3 VSS' $(FIGURES_SPOILED)/ir_levels.log; then \
	  echo "ir-levels-spoiled: the spoiled voltages failed as they must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/ir_levels.log; echo "ir-levels-spoiled: failed for another reason"; exit 1; \
	fi

# A top netlist in which lane 0 takes liveness bit 5 from lane 3's boundary register must fail that pin
boundary-check-spoiled:
	@mkdir -p $(FIGURES_SPOILED)
	sed '/^ frr_lane u_lane0 (/,/);/s/\\lane_live\[5\] ,/\\lane_live[197] ,/' $(FIGURES_TOP_DIR)/6_final.v \
	  > $(FIGURES_SPOILED)/boundary_6_final.v
	@if cmp -s $(FIGURES_TOP_DIR)/6_final.v $(FIGURES_SPOILED)/boundary_6_final.v; then \
	  echo "boundary-check-spoiled: no liveness bit 5 at u_lane0 to cross"; exit 1; \
	fi
	@if env NETLIST=$(FIGURES_SPOILED)/boundary_6_final.v $(CHECK_STA) scripts/boundary_check.tcl \
	  > $(FIGURES_SPOILED)/boundary_check.log 2>&1; then \
	  echo "boundary-check-spoiled: the spoiled netlist passed"; exit 1; \
	elif grep '^FAIL boundary_check: .*u_lane0/live_vector\[5\] is driven by lane_live\[197\]_reg' \
	  $(FIGURES_SPOILED)/boundary_check.log; then \
	  echo "boundary-check-spoiled: the spoiled netlist failed as it must"; \
	else \
	  grep '^FAIL' $(FIGURES_SPOILED)/boundary_check.log; echo "boundary-check-spoiled: failed for another reason"; exit 1; \
	fi
