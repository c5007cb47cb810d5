# BENCHES OUTSIDE SIGN-OFF
# These build the bench with Verilator directly, at 4 threads, and give the
# kit's clock gate a behavioural stand-in. Every run must end with BENCH PASS.
BENCH_OUT := build/ci_bench
BENCH_RUN := bash tests/bench/run.sh
BENCH_FILES := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_MODELS := tests/bench/clock_gate_cell.sv $(sort $(wildcard tests/models/*.v))
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --top-module hayange_dpp_tb -o bench

# $(call verilate_bench,folder,sources,options)
define verilate_bench
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR_BENCH) --Mdir $(1)/obj $(3) $(BENCH_MODELS) $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "bench build failed, see $(1)/build.log"; exit 1; }
endef

.PHONY: bench-raster8 gate-check gate-check-mutant eco-case-frozen eco-bench metal-case-discard metal-bench

# RASTER WIDTH 8
# The signed-off bench runs the design's own width of 16. This build sets the
# width through a bench define and runs all of its runs at 8.
RASTER8_DIR := $(BENCH_OUT)/raster8

bench-raster8:
	$(call verilate_bench,$(RASTER8_DIR),$(RTL_FILES) $(BENCH_FILES),-DBENCH_RASTER_WIDTH=8)
	$(BENCH_RUN) $(DESIGN_JSON) $(RASTER8_DIR)/obj/bench $(RASTER8_DIR)/runs
	@grep -qx 'FIGURE raster_cycles_per_bin 8' $(RASTER8_DIR)/runs/test=workload.log \
	  || { echo "bench-raster8: the workload does not show 8 raster cycles per bin"; exit 1; }

# INPUT REGISTER CLOCK GATE
# The input register is read only in the cycle after an accepted word, so a
# gate left open changes no port and the signed-off bench cannot see it. A
# bound check on dpp_input fails on any gated edge without an accept, reset
# or scan shift. It is first run on a copy of the RTL with the enable forced
# on, where it must fail, and then on the RTL itself.
GATE_DIR := $(BENCH_OUT)/gate_check
GATE_MUTANT_DIR := $(BENCH_OUT)/gate_mutant
GATE_CHECK := tests/bench/input_gate_check.sv

gate-check: gate-check-mutant
	$(call verilate_bench,$(GATE_DIR),$(RTL_FILES) $(BENCH_FILES) $(GATE_CHECK),)
	$(BENCH_RUN) -l '^GATE CHECK PASS' $(DESIGN_JSON) $(GATE_DIR)/obj/bench $(GATE_DIR)/runs

gate-check-mutant:
	rm -rf $(GATE_MUTANT_DIR)
	mkdir -p $(GATE_MUTANT_DIR)
	cp -r rtl $(GATE_MUTANT_DIR)/
	sed -i "s/\.enable    (accept | !reset_n)/.enable    (accept | 1'b1)/" $(GATE_MUTANT_DIR)/rtl/dpp_input.sv
	@test "$$(diff rtl/dpp_input.sv $(GATE_MUTANT_DIR)/rtl/dpp_input.sv | grep -c '^>')" = 1 \
	  || { echo "gate-check: the enable of u_word_gate was not found in rtl/dpp_input.sv"; exit 1; }
	$(call verilate_bench,$(GATE_MUTANT_DIR)/bench,$(addprefix $(GATE_MUTANT_DIR)/,$(RTL_FILES)) $(BENCH_FILES) $(GATE_CHECK),)
	$(BENCH_RUN) -x '^GATE CHECK FAIL input register clocked without an accepted word' \
	  $(DESIGN_JSON) $(GATE_MUTANT_DIR)/bench/obj/bench $(GATE_MUTANT_DIR)/runs '+test=workload' '+test=reset_min +seed=5'

# DISCARD ECO
# The ECO's bench and model on the frozen RTL must fail on the farther pair
# of the DISCARD case, which the frozen scorer culls behind a discarding
# occluder.
ECO_FROZEN_DIR := $(BENCH_OUT)/eco_case_frozen
ECO_CASE_RUN := +test=forward
ECO_CASE_FAILURE := ^BENCH FAIL verdict [0-9a-f]+ \(primitive 0f01 bin 3 cull 1\), expected [0-9a-f]+ \(primitive 0f01 bin 3 cull 0\)

eco-case-frozen: eco-source
	$(call verilate_bench,$(ECO_FROZEN_DIR),$(RTL_FILES) $$(jq -r '.bench.files[]' $(ECO_DESIGN_JSON)),)
	$(BENCH_RUN) -x '$(ECO_CASE_FAILURE)' $(ECO_DESIGN_JSON) $(ECO_FROZEN_DIR)/obj/bench $(ECO_FROZEN_DIR)/runs '$(ECO_CASE_RUN)'

# The ECO level's bench, coverage and design checks through sign-off.
ECO_SIGNOFF_CONFIG := signoff/hayange_dpp_eco.toml

eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CI_DIR)/eco_bench

# NO_CULL
# The NO_CULL bench and model on the discard RTL must fail on the hidden pair
# of the NO_CULL case, which the discard control culls in a pass opened with
# NO_CULL set.
METAL_DISCARD_DIR := $(CI_DIR)/metal_case_discard
METAL_CASE_RUN := +test=forward
METAL_CASE_FAILURE := ^BENCH FAIL verdict 0e020140 \(primitive 0e02 bin 2 cull 1\), expected 0e020100 \(primitive 0e02 bin 2 cull 0\)

metal-case-discard: eco-source metal-source
	$(call verilate_bench,$(METAL_DISCARD_DIR),$$(jq -r '.files[]' $(ECO_DESIGN_JSON)) $$(jq -r '.bench.files[]' $(METAL_DESIGN_JSON)),)
	$(BENCH_RUN) -x '$(METAL_CASE_FAILURE)' $(METAL_DESIGN_JSON) $(METAL_DISCARD_DIR)/obj/bench $(METAL_DISCARD_DIR)/runs '$(METAL_CASE_RUN)'

# The metal level's bench, coverage and design checks through sign-off.
METAL_SIGNOFF_CONFIG := signoff/hayange_dpp_metal_eco.toml

metal-bench: metal-source
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CI_DIR)/metal_bench
