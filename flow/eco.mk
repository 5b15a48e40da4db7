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
