SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# Each stage takes 8 threads, and stages never run side by side.
.NOTPARALLEL:

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
RASTER_WIDTH ?= 16
export FLOW_DIR RASTER_WIDTH

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDE := $(shell jq -r '.inc[]' $(DESIGN_JSON))
export RTL_FILES RTL_INCLUDE

# A level's own settings: LEVEL_VARS go into the environment of every stage,
# and each stage's stamp holds those that the stage reads (level_vars).
# LEVEL_FILES are files that those settings name, hashed into the stamps of
# the stages that read them. All are empty for hayange_dpp and its ECO
# levels; mk/fast.mk sets them for the 1 GHz grade.
LEVEL_VARS ?=
LEVEL_FILES ?=
level_vars = $(filter $(addsuffix =%,$(1)),$(LEVEL_VARS))
OPENROAD := env $(LEVEL_VARS) QT_QPA_PLATFORM=offscreen openroad -exit -no_init
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
TIME = /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(LOGS)/$(1).time

FLOW_COMMON := flow/common.tcl flow/libraries.tcl
SDC := constraints/hayange_dpp_flow.sdc constraints/hayange_dpp_func.sdc constraints/hayange_dpp_shift.sdc

.PHONY: synth floorplan pdn place scan cts route fix gds outline check-floorplan FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(REPORTS)/4_place_func_summary.rpt $(REPORTS)/4_place_shift_summary.rpt $(REPORTS)/4_place_slvt.rpt
scan: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb $(REPORTS)/5_cts_clock.rpt
route: $(FLOW_DIR)/6_route.odb $(REPORTS)/6_route_summary.rpt
fix: $(FLOW_DIR)/7_fix.odb $(REPORTS)/7_fix_summary.rpt
gds: $(FLOW_DIR)/7_final.gds

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its stage's inputs change, so
# a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(strip RASTER_WIDTH=$(RASTER_WIDTH) $(call level_vars,DPP_PERIOD ABC_SCRIPT ABC_AREA_SCOPE)))

$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD))

$(STAMPS)/pdn: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(call level_vars,TOP_STRAP_WIDTH))

$(STAMPS)/place: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC) $(LEVEL_FILES),$(call level_vars,DPP_PERIOD PIN_FILE SRAM_LEAD PLACE_SETUP_MARGIN))

$(STAMPS)/report: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/report.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD))

$(STAMPS)/scan: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/scan.tcl scripts/scan_chains.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD))

$(STAMPS)/cts: $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/leaf_farthest.tcl flow/clock_balance.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD SRAM_LEAD CTS_SETUP_MARGIN LEAF_LIMIT CLOCK_GROUP_DISTANCE GROUP_LEAD SLVT_USED_ONLY LEAF_CENTRE GATE_PORT_BALANCE LEAF_FARTHEST CLOCK_BALANCE BALANCE_SRAM_LEAD BALANCE_FINE))

$(STAMPS)/route: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD ROUTE_SETUP_MARGIN SLVT_USED_ONLY))

$(STAMPS)/fix: $(FLOW_DIR)/6_route.odb $(REPORTS)/6_route_summary.rpt FORCE
	$(call stamp,$< $(FLOW_DIR)/6_route.spef flow/fix.tcl flow/recover.tcl flow/reroute.tcl flow/route_held.tcl flow/finish.tcl scripts/def_held.py flow/corners.tcl $(FLOW_COMMON) $(SDC),$(call level_vars,DPP_PERIOD AREA_RECOVERY))

$(STAMPS)/gds: $(FLOW_DIR)/7_fix.odb FORCE
	$(call stamp,$< flow/gds.tcl flow/gds.py)

# SYNTHESIS
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	$(call TIME,1_synth) env $(LEVEL_VARS) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log
	@grep -E '^(Cells|Area|Scan flops):' $(LOGS)/1_synth.log
	@cat $(LOGS)/1_synth.time
	tclsh scripts/slvt_share.tcl $@ | tee $(REPORTS)/1_synth_slvt.rpt

# The outline is sized once, from the first synthesis of the full RTL, and
# kept in the repository.
outline: $(FLOW_DIR)/1_synth.v
	python3 scripts/outline.py $(REPORTS)/synth_stat.json flow/outline.tcl

# FLOORPLAN AND POWER GRID
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call TIME,2_floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log
	@cat $(LOGS)/2_floorplan.time

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call TIME,3_pdn) $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log
	@cat $(LOGS)/3_pdn.time

# PLACEMENT
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place
	$(call TIME,4_place) $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log
	@cat $(LOGS)/4_place.time

$(REPORTS)/4_place_%_summary.rpt: $(STAMPS)/report
	$(call TIME,4_report_$*) env MODE=$* STAGE=4_place $(OPENROAD) flow/report.tcl > $(LOGS)/4_report_$*.log
	@cat $@

$(REPORTS)/4_place_slvt.rpt: $(STAMPS)/report
	$(OPENROAD) -db $(FLOW_DIR)/4_place.odb scripts/slvt_share.tcl | grep '^SLVT share' | tee $@.new
	@mv $@.new $@

# SCAN CHAINS
$(FLOW_DIR)/4_scan.odb: $(STAMPS)/scan
	$(call TIME,4_scan) $(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log
	@cat $(LOGS)/4_scan.time
	@head -9 $(REPORTS)/scan_chains.txt

# CLOCK TREE
$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts
	$(call TIME,5_cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log
	@cat $(LOGS)/5_cts.time

$(REPORTS)/5_cts_clock.rpt: $(FLOW_DIR)/5_cts.odb scripts/clock_report.tcl flow/corners.tcl
	{ env CORNER=slow DB=$< $(OPENROAD) scripts/clock_report.tcl; \
	  env CORNER=fast DB=$< $(OPENROAD) scripts/clock_report.tcl; } | grep -v STA-1212 | tee $@.new
	@mv $@.new $@

# ROUTING AND GDS
$(FLOW_DIR)/6_route.odb: $(STAMPS)/route
	$(call TIME,6_route) $(OPENROAD) flow/route.tcl > $(LOGS)/6_route.log
	@cat $(LOGS)/6_route.time

$(REPORTS)/%_summary.rpt: $(FLOW_DIR)/%.odb flow/route_report.tcl scripts/scan_chains.tcl flow/corners.tcl
	$(call TIME,$*_report) env STAGE=$* $(OPENROAD) flow/route_report.tcl > $(LOGS)/$*_report.log
	@cat $(LOGS)/$*_report.time
	@cat $@

# HOLD FIX
# The last hold misses are repaired on the routed database, with the
# extracted parasitics of each corner.
$(FLOW_DIR)/7_fix.odb: $(STAMPS)/fix
	$(call TIME,7_fix) $(OPENROAD) flow/fix.tcl > $(LOGS)/7_fix.log
	@cat $(LOGS)/7_fix.time
	@cat $(REPORTS)/7_fix_before_summary.rpt

$(FLOW_DIR)/7_final.gds: $(STAMPS)/gds
	$(call TIME,7_gds) $(OPENROAD) flow/gds.tcl > $(LOGS)/7_gds.log
	@cat $(LOGS)/7_gds.time

# CHECKS
check-floorplan: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl

# FUNCTION
# The bench, its mutants and the reset run need only the sources.
SIGNOFF_CONFIG := signoff/hayange_dpp.toml
CI_DIR := build/ci

.PHONY: bench mutants reset-x early ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CI_DIR)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out $(CI_DIR)/mutants

reset-x:
	bash tests/reset_x/run.sh

# EARLY SIGN-OFF
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early

# The ECO levels are never placed by CI, so their early runs read the
# netlists synthesized from the patched RTL.
.PHONY: early-eco early-metal
early-eco: eco-synth
	signoff run signoff/hayange_dpp_eco.toml --early $(ECO_FLOW_DIR)/1_synth.v --out $(CI_DIR)/early_eco

early-metal: metal-synth
	signoff run signoff/hayange_dpp_metal_eco.toml --early $(METAL_FLOW_DIR)/1_synth.v --out $(CI_DIR)/early_metal

# SIGN-OFF
# The whole sign-off run on each level's final database and GDS, and the
# project's own checks, for the three released levels and the 1 GHz grade.
# The order keeps the machine's memory (47 GB, no swap) in bounds:
#   1. the grade's layout (mk/fast.mk) is built beside the released levels'
#      (two routing or hold-fix steps at about 12 GB each at most);
#   2. the three released levels' sign-off runs go side by side, with
#      nothing else running;
#   3. the grade's sign-off run goes alone, after them, with the four levels'
#      own checks beside it (one OpenROAD or simulator process at a time).
# So at most three sign-off runs go at once, and never beside routing or a
# hold fix. Each step runs whatever the one before gave, except that no
# sign-off run starts on a level whose layout failed to build.
SIGNOFF_DIR := build/signoff/hayange_dpp
ECO_SIGNOFF_DIR := build/signoff/hayange_dpp_eco
METAL_SIGNOFF_DIR := build/signoff/hayange_dpp_metal_eco
METAL_SIGNOFF_CONFIG := signoff/hayange_dpp_metal_eco.toml
# SIGNOFF_FLAGS=--record renews runs/signoff.csv; --release runs the
# release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-released signoff-fast own-checks own-checks-fast release

signoff:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) fast > build/signoff/fast_flow.log 2>&1 & fast=$$!; \
	$(MAKE) gds fix eco metal && released=0 || released=$$?; \
	wait $$fast && grade=0 || grade=$$?; \
	tail -n 8 build/signoff/fast_flow.log; \
	if [ $$released -eq 0 ]; then $(MAKE) signoff-released || status=1; \
	else echo "signoff: the released levels' layout failed"; status=1; fi; \
	if [ $$grade -eq 0 ]; then \
	  $(MAKE) signoff-fast > build/signoff/fast_signoff.log 2>&1 & signoff_fast=$$!; \
	else echo "signoff: the 1 GHz grade's layout failed"; status=1; fi; \
	if [ $$released -eq 0 ]; then $(MAKE) own-checks || status=1; fi; \
	if [ $$grade -eq 0 ]; then \
	  $(MAKE) own-checks-fast || status=1; \
	  wait $$signoff_fast || status=1; \
	  tail -n 4 build/signoff/fast_signoff.log; \
	fi; \
	exit $$status

# The three released levels' runs, side by side.
signoff-released: gds fix eco metal
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1 & frozen=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_DIR).log 2>&1 & eco=$$!; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j 4 --out $(METAL_SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(METAL_SIGNOFF_DIR).log 2>&1 & metal=$$!; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	wait $$metal || status=1; \
	tail -n 4 $(SIGNOFF_DIR).log $(ECO_SIGNOFF_DIR).log $(METAL_SIGNOFF_DIR).log; \
	exit $$status

# The grade's run, alone.
signoff-fast: fast
	mkdir -p build/signoff
	signoff run $(FAST_SIGNOFF_CONFIG) -j 8 --out $(FAST_SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(FAST_SIGNOFF_DIR).log 2>&1 \
	  && code=0 || code=$$?; tail -n 4 $(FAST_SIGNOFF_DIR).log; exit $$code

# The project's own checks on the three released databases.
own-checks: gds fix eco metal
	status=0; \
	bash scripts/signoff_checks.sh || status=1; \
	env DATABASE=$(ECO_FLOW_DIR)/8_eco.odb SPEF=$(ECO_FLOW_DIR)/8_eco.spef DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  CHAIN_REPORT=$(ECO_REPORTS)/8_eco_scan_chains.txt ECO_APPLIED=1 OWN_CHECKS_DIR=build/signoff/own_eco \
	  bash scripts/signoff_checks.sh || status=1; \
	env DATABASE=$(METAL_FLOW_DIR)/9_metal.odb SPEF=$(METAL_FLOW_DIR)/9_metal.spef DESIGN_JSON=$(METAL_DESIGN_JSON) \
	  CHAIN_REPORT=$(METAL_REPORTS)/9_metal_scan_chains.txt ECO_APPLIED=1 OWN_CHECKS_DIR=build/signoff/own_metal \
	  bash scripts/signoff_checks.sh || status=1; \
	exit $$status

# The same checks on the grade's database, with the grade's clock bars. Its
# spares are unused, as in hayange_dpp, so it has no ECO_APPLIED.
own-checks-fast: fast
	env DPP_PERIOD=$(FAST_PERIOD) $(FAST_CLOCK_BARS) FLOW_DIR=$(FAST_FLOW_DIR) DESIGN_JSON=$(FAST_DESIGN_JSON) \
	  OWN_CHECKS_DIR=build/signoff/own_fast bash scripts/signoff_checks.sh

# Release: every level's sign-off run with the release bars, then the
# hand-off views of the four levels, the grade's pin comparison with 1.1,
# its clock tree paths against release 1.2's and its farthest-register check.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff fast-pins fast-clock-paths fast-leaf-far

# CONTINUOUS INTEGRATION
# Each sign-off call prints PARTIAL at best and exits non-zero on FAIL. The
# four syntheses (frozen, discard ECO, NO_CULL and the 1 GHz grade) run
# beside the benches, each on one thread. Placement waits for the frozen
# one, and the other levels' early runs come last. The grade's bench and
# mutants run only when the grade has RTL patches of its own (fast/). The
# closing line counts the targets that ran and those that failed; the shell
# runs with -e, so each exit code is taken in an and-or list.
CI_TARGETS := bench mutants bench-raster8 gate-check eco-bench eco-case-frozen metal-bench \
  metal-case-discard $(if $(wildcard fast/*.patch),fast-bench fast-mutants) reset-x

ci:
	$(MAKE) eco-source metal-source fast-source
	mkdir -p $(CI_DIR)
	passed=0; failed=0; \
	count() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	$(MAKE) synth > $(CI_DIR)/synth.log 2>&1 & synth=$$!; \
	$(MAKE) eco-synth > $(CI_DIR)/eco_synth.log 2>&1 & eco=$$!; \
	$(MAKE) metal-synth > $(CI_DIR)/metal_synth.log 2>&1 & metal=$$!; \
	$(MAKE) fast-synth > $(CI_DIR)/fast_synth.log 2>&1 & fast=$$!; \
	for target in $(CI_TARGETS); do \
	  $(MAKE) $$target && code=0 || code=$$?; count $$target $$code; \
	done; \
	wait $$synth && code=0 || code=$$?; tail -n 6 $(CI_DIR)/synth.log; count synth $$code; \
	for target in place check-floorplan early; do \
	  $(MAKE) $$target && code=0 || code=$$?; count $$target $$code; \
	done; \
	wait $$eco && code=0 || code=$$?; tail -n 5 $(CI_DIR)/eco_synth.log; count eco-synth $$code; \
	wait $$metal && code=0 || code=$$?; tail -n 5 $(CI_DIR)/metal_synth.log; count metal-synth $$code; \
	wait $$fast && code=0 || code=$$?; tail -n 5 $(CI_DIR)/fast_synth.log; count fast-synth $$code; \
	for target in early-eco early-metal early-fast; do \
	  $(MAKE) $$target && code=0 || code=$$?; count $$target $$code; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO, BENCH AND HAND-OFF RULES
include $(sort $(wildcard mk/*.mk))

