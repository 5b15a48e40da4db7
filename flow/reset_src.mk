# Release 1.2.1 sources and benches

# Release 1.2's patches, then the reset mends
RESET_SRC := $(BUILD)/reset/src
RESET_PATCHES := $(POWER_PATCHES) eco/reset.patch

.PHONY: reset-src reset-bench reset-test

reset-src:
	$(call patched_copy,$(RESET_SRC),$(RESET_PATCHES))

# Locked bench with the RAM clock checker, as release 1.2's
RESET_BENCH_SOURCES := $(subst $(POWER_SRC)/,$(RESET_SRC)/,$(POWER_BENCH_SOURCES))
RESET_BENCH := BENCH_DIR=$(BUILD)/reset/bench BENCH_DESIGN=designs/imlay_frr_reset.json \
  BENCH_SOURCES="$(RESET_BENCH_SOURCES)"

reset-bench: reset-src
	@$(MAKE) --no-print-directory bench $(RESET_BENCH)

reset-test: reset-src
	@$(MAKE) --no-print-directory test $(RESET_BENCH)
	@$(MAKE) --no-print-directory pulse-test PULSE_SRC=$(RESET_SRC) PULSE_DIR=$(BUILD)/reset/pulse

# Bench of resets shorter than a clock period, on the copy in PULSE_SRC
# Its runs are the plusargs of its extra bench entry in the release 1.2.1 configuration.
PULSE_SRC ?= $(RESET_SRC)
PULSE_DIR ?= $(BUILD)/reset/pulse
PULSE_CONFIG := signoff/imlay_frr_reset.toml
PULSE_SOURCES = $(addprefix $(PULSE_SRC)/,$(BENCH_RTL) rtl/common/frr_ram_clock_gate.sv $(BENCH_MODELS) \
  rtl/sim/ICGx2_ASAP7_75t_L.v) tests/reset_pulse_tb.sv

.PHONY: pulse-bench pulse-test reset-pulse-before

pulse-bench:
	@mkdir -p $(PULSE_DIR)
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module reset_pulse_tb -Mdir $(PULSE_DIR)/obj -o reset_pulse_tb \
	  $(PULSE_SOURCES) > $(PULSE_DIR)/build.log 2>&1 || { tail -n 40 $(PULSE_DIR)/build.log; exit 1; }
	@echo "pulse-bench: built $(PULSE_DIR)/obj/reset_pulse_tb from $(PULSE_SRC)"

# Run every run of the pulse bench; PULSE_EXPECT=fail requires each run to fail
PULSE_EXPECT ?= pass
pulse-test: pulse-bench
	@python3 -c 'import tomllib; c = tomllib.load(open("$(PULSE_CONFIG)", "rb")); \
	  runs = [e["plusargs"] for e in c.get("extra_bench", []) if e["top"] == "reset_pulse_tb"]; \
	  assert len(runs) == 1, "no extra bench reset_pulse_tb in $(PULSE_CONFIG)"; print("\n".join(runs[0]))' \
	  > $(PULSE_DIR)/runs.txt
	@passed=0; failed=0; wrong=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(PULSE_DIR)/$$name.log; \
	  timeout 120 $(PULSE_DIR)/obj/reset_pulse_tb $$arguments +period_ns=0.941 > $$log 2>&1 < /dev/null; \
	  verdict=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; \
	  fi; \
	  echo "pulse: $$name $$result ($$log)"; \
	  if [ "$$result" = failed ]; then grep -m 3 '^mismatch' $$log | sed 's/^/  /'; fi; \
	  if [ "$$result" != "$(PULSE_EXPECT)ed" ]; then wrong=$$((wrong + 1)); fi; \
	done < $(PULSE_DIR)/runs.txt; \
	echo "pulse-test on $(PULSE_SRC): $$passed passed, $$failed failed, $$wrong not as expected ($(PULSE_EXPECT))"; \
	[ $$wrong -eq 0 ] && [ $$((passed + failed)) -gt 0 ]

# The same runs on release 1.2's sources, where each must fail
reset-pulse-before: power-src
	@$(MAKE) --no-print-directory pulse-test PULSE_SRC=$(POWER_SRC) PULSE_DIR=$(BUILD)/reset/pulse_before PULSE_EXPECT=fail
