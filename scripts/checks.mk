# Checks across both levels

FIGURES_TOP_DIR = $(or $(TOP_DIR),$(BUILD)/imlay_frr)
FIGURES_LANE_DIR = $(or $(LANE_DIR),$(BUILD)/frr_lane)
FLAT_OUT := $(BUILD)/flat
FIGURES_SPOILED := $(BUILD)/checks/figures_spoiled
CHECK_ENV = BUILD=$(BUILD) TOP_DIR=$(FIGURES_TOP_DIR) LANE_DIR=$(FIGURES_LANE_DIR)
CHECK_STA := sta -no_init -no_splash -threads 2 -exit
CHECK_ODB := openroad -python -exit

.PHONY: own-checks flat-timing clock-report cell-figures
.PHONY: flat-timing-spoiled clock-report-spoiled cell-figures-spoiled

own-checks: flat-timing clock-report cell-figures

# Flat timing in both modes, at SS and FF
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    env $(CHECK_ENV) OUT_DIR=$(FLAT_OUT) CORNER=$$corner MODE=$$mode \
	      $(CHECK_STA) scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# Insertion, skew and partition latency at SS and FF
clock-report:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for corner in SS FF; do \
	  env $(CHECK_ENV) OUT_DIR=$(FLAT_OUT) CORNER=$$corner $(CHECK_STA) scripts/clock_report.tcl || failed=1; \
	done; \
	exit $$failed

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
