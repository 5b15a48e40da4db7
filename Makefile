# Imlay-FRR build

BUILD ?= build
export BUILD
SIGNOFF_CORES ?= 4

.PHONY: all ci vectors-check function mutants early floorplan-check floorplan-check-spoiled signoff

all: test

include tb/bench.mk
include flow/lane.mk
include flow/top.mk
include flow/handoff.mk
include flow/eco.mk
include flow/power.mk
include flow/lane_b_src.mk
include flow/frr_lane_b.mk
include flow/top13.mk
include flow/reset_src.mk
include flow/reset.mk
include tb/checks.mk
include scripts/checks.mk
include scripts/eco_checks.mk
include scripts/power_checks.mk
include scripts/top13_checks.mk
include scripts/reset_checks.mk
include scripts/window.mk

# The generated test inputs must match their generator
vectors-check: vectors
	git diff --exit-code --stat -- tests/cases
	@echo "vectors-check: tests/cases matches its generator"

# Sign-off's function checks on both levels, with coverage of the whole RTL from the top's bench
function:
	signoff run signoff/frr_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane
	signoff run signoff/imlay_frr.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top

mutants:
	signoff run signoff/imlay_frr.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_mutants

# The same on the patched copy of release 1.1's drain
.PHONY: eco-function eco-mutants
eco-function: eco-src
	signoff run signoff/imlay_frr_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco

eco-mutants: eco-src
	signoff run signoff/imlay_frr_eco.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco_mutants

# The same on the twice-patched copy with the counter RAMs' clock gates
.PHONY: power-function power-mutants
power-function: power-src
	signoff run signoff/imlay_frr_power.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_power

power-mutants: power-src
	signoff run signoff/imlay_frr_power.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_power_mutants

# The same on revision B's lane copy and the release 1.3 copy
.PHONY: lane-b-function lane-b-mutants top13-function top13-mutants
lane-b-function: lane-b-src
	signoff run signoff/frr_lane_b.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_b

lane-b-mutants: lane-b-src
	signoff run signoff/frr_lane_b.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_b_mutants

top13-function: top13-src lane-b-src
	signoff run signoff/imlay_frr_lane_b.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top13

top13-mutants: top13-src lane-b-src
	signoff run signoff/imlay_frr_lane_b.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top13_mutants

# The same on release 1.2.1's copy with the reset mends, and the reset pulse bench before them
.PHONY: reset-function reset-mutants
reset-function: reset-src
	signoff run signoff/imlay_frr_reset.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_reset

reset-mutants: reset-src
	signoff run signoff/imlay_frr_reset.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_reset_mutants

# Constraints and taps on the placed lane and the synthesized top
early: lane-gpl top-synth
	signoff run signoff/frr_lane.toml --early $(BUILD)/frr_lane/3_2_scan.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_lane
	signoff run signoff/imlay_frr.toml --early $(BUILD)/imlay_frr/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_top

# Floorplan and scan targets on the placed lane, and the check's own failure test
floorplan-check: lane-gpl
	openroad -python -exit scripts/check_floorplan.py frr_lane flow/frr_lane/settings.tcl $(BUILD)/frr_lane/3_2_scan.odb

floorplan-check-spoiled: lane-gpl
	@mkdir -p $(BUILD)/checks
	GOOD_ODB=$(BUILD)/frr_lane/3_2_scan.odb BAD_ODB=$(BUILD)/checks/spoiled.odb \
	  openroad -exit -no_init scripts/spoil_floorplan.tcl > $(BUILD)/checks/spoil.log 2>&1
	sed 's/signal_layers {M2 M6}/signal_layers {M2 M7}/' flow/frr_lane/settings.tcl > $(BUILD)/checks/spoiled_settings.tcl
	@if openroad -python -exit scripts/check_floorplan.py frr_lane $(BUILD)/checks/spoiled_settings.tcl \
	  $(BUILD)/checks/spoiled.odb > $(BUILD)/checks/spoiled.log 2>&1; then \
	  echo "floorplan-check-spoiled: the spoiled floorplan passed"; exit 1; \
	else \
	  grep '^FAIL' $(BUILD)/checks/spoiled.log; echo "floorplan-check-spoiled: the spoiled floorplan failed as it must"; \
	fi

# Continuous integration
ci: vectors-check model-test test unit-test function mutants eco-test eco-function eco-mutants power-test power-function power-mutants \
  lane-b-test lane-b-function lane-b-mutants top13-test top13-function top13-mutants reset-test reset-pulse-before reset-function \
  reset-mutants lane-gpl floorplan-check floorplan-check-spoiled early
	@echo "ci: every step passed"

# The top's bump array, written by its bumps stage, is kept in signoff/ as sign-off's power sources
TOP_SOURCES := signoff/imlay_frr.bumps.toml
.PHONY: top-sources sources-check
top-sources: top-floorplan
	cp $(BUILD)/imlay_frr/power_sources.toml $(TOP_SOURCES)

sources-check: top-floorplan
	cmp $(BUILD)/imlay_frr/power_sources.toml $(TOP_SOURCES)
	@echo "sources-check: $(TOP_SOURCES) matches the bumps stage"

# The project's own checks on the final netlists
.PHONY: own-checks
own-checks: scan-shift four-state

# Every level from its RTL to GDS, then sign-off of each level and the project's own checks
# The lane's run comes first, since every release 1.0 to 1.2 top's IR sum reads it. Each top's IR
# is run alone before its whole run: the IR sum across both levels, and its planted fault, read
# it. The release 1.0 top's chain starts once the lane is signed off. The release 1.2 stages
# start from release 1.1's, and revision B's lane, the release 1.3 top and the release 1.2.1 top
# from release 1.0.1's lane and release 1.2's top, so they are built in that order and never by
# two makes at once. The release 1.1 and 1.2 chains wait for those stages, which keeps the peak
# of cores down, and then start beside revision B's chain, whose lane run the release 1.3 top's
# levels check and IR sum read. The release 1.2.1 top is signed off after release 1.2's, in the
# same chain. Each chain logs on its own, each step runs even when an earlier one fails, and
# the target fails if any did.
# Peak cores: one routing stage (8 threads) beside one sign-off run while the ECO stages build,
# then 3 x SIGNOFF_CORES while the three chains run side by side (12 either way with
# SIGNOFF_CORES=4).
SIGNOFF_LOGS = $(BUILD)/signoff/logs
signoff: lane-views top-final
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: lane sign-off and the release 1.1 stages, logs in $(SIGNOFF_LOGS)"; \
	( status=0; \
	  $(MAKE) --no-print-directory sources-check || status=1; \
	  signoff run signoff/frr_lane.toml -j $(SIGNOFF_CORES) || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory eco-final > $(SIGNOFF_LOGS)/eco_stages.log 2>&1 & eco=$$!; \
	status=0; \
	wait $$lane || { status=1; echo "signoff: the lane's chain failed"; }; \
	echo "signoff: the release 1.0 top's sign-off"; \
	( status=0; \
	  $(MAKE) --no-print-directory top-ir || status=1; \
	  signoff run signoff/imlay_frr.toml -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/top.log 2>&1 & top=$$!; \
	wait $$eco || { status=1; echo "signoff: the release 1.1 stages failed"; }; \
	echo "signoff: the release 1.2 stages"; \
	$(MAKE) --no-print-directory power-final > $(SIGNOFF_LOGS)/power_stages.log 2>&1 \
	  || { status=1; echo "signoff: the release 1.2 stages failed"; }; \
	echo "signoff: revision B's lane and the release 1.3 top's stages"; \
	$(MAKE) --no-print-directory lane-b-views lane-b-synth top13-final > $(SIGNOFF_LOGS)/top13_stages.log 2>&1 \
	  || { status=1; echo "signoff: revision B's or the release 1.3 top's stages failed"; }; \
	echo "signoff: the release 1.2.1 top's stages"; \
	$(MAKE) --no-print-directory reset-final > $(SIGNOFF_LOGS)/reset_stages.log 2>&1 \
	  || { status=1; echo "signoff: the release 1.2.1 top's stages failed"; }; \
	echo "signoff: the release 1.1 and 1.2 tops' sign-off, and revision B's and the release 1.3 top's"; \
	( status=0; \
	  $(MAKE) --no-print-directory eco-top-ir || status=1; \
	  $(MAKE) --no-print-directory eco-signoff-run || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory power-top-ir || status=1; \
	  $(MAKE) --no-print-directory power-signoff-run || status=1; \
	  $(MAKE) --no-print-directory power-own-checks || status=1; \
	  $(MAKE) --no-print-directory reset-top-ir || status=1; \
	  $(MAKE) --no-print-directory reset-signoff-run || status=1; \
	  $(MAKE) --no-print-directory reset-own-checks || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/power.log 2>&1 & power=$$!; \
	( status=0; \
	  signoff run signoff/frr_lane_b.toml -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory top13-top-ir || status=1; \
	  $(MAKE) --no-print-directory top13-signoff-run || status=1; \
	  $(MAKE) --no-print-directory top13-own-checks || status=1; \
	  exit $$status ) > $(SIGNOFF_LOGS)/top13.log 2>&1 & top13=$$!; \
	wait $$top || { status=1; echo "signoff: the release 1.0 top's chain failed"; }; \
	wait $$eco || { status=1; echo "signoff: the release 1.1 top's chain failed"; }; \
	wait $$power || { status=1; echo "signoff: the release 1.2 and 1.2.1 tops' chain failed"; }; \
	wait $$top13 || { status=1; echo "signoff: revision B's and the release 1.3 top's chain failed"; }; \
	grep -h '^SIGNOFF \|^FAIL\|checks passed\|checks: failed\|^PASS [a-z-]*$$' \
	  $(addprefix $(SIGNOFF_LOGS)/,lane.log eco_stages.log power_stages.log top13_stages.log reset_stages.log top.log eco.log power.log top13.log); \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check failed"; fi; \
	exit $$status
