# THE 1 GHz SPEED GRADE: hayange_dpp_fast
# Release 1.1's function (the frozen RTL with every discard and NO_CULL
# patch) synthesized as RTL and built by the frozen flow at 1.000 ns, in a
# folder of its own. The grade's own RTL patches, if any, are in fast/ and
# are applied after the NO_CULL ones. The grade's settings reach every stage
# through LEVEL_VARS and LEVEL_FILES, which are empty for the released
# levels, so their stamps and databases stay as they were.
# mk/metal_eco.mk is read after this file, so 1.1's folder is named here too.
METAL_FLOW_DIR ?= build/metal_eco/flow
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/no_cull/*.patch)) $(sort $(wildcard fast/*.patch))
FAST_DESIGN_JSON := $(FAST_DIR)/design.json
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_SIGNOFF_CONFIG := signoff/hayange_dpp_fast.toml
FAST_SIGNOFF_DIR := build/signoff/hayange_dpp_fast

# The grade's settings, each read by the stage named:
#   DPP_PERIOD          the func clock in ps (constraints/hayange_dpp_func.sdc,
#                       synthesis)
#   ABC_AREA_SCOPE      registers whose input cones the platform's area
#                       script maps, the rest taking the speed script: the
#                       raster's edge setup and corner stepping (synthesis
#                       lever, doc/plan.rst, runs/synth_lever.rst)
#   PIN_FILE            release 1.1's pins (placement)
#   TOP_STRAP_WIDTH     M8 and M9 straps of 2.0 um, centres kept (grid)
#   SRAM_LEAD           SRAM clock lead target and window at SS, in ps,
#                       as TARGET:LOW:HIGH
#                       (placement sees the target, the tree builds to it)
#   PLACE_SETUP_MARGIN, CTS_SETUP_MARGIN, ROUTE_SETUP_MARGIN
#                       setup repair margins in ps
#   LEAF_FARTHEST       farthest register from its leaf buffer in um, in
#                       place of the group centre's LEAF_LIMIT (tree)
#   CLOCK_GROUP_DISTANCE
#                       ungated flops farther than this from their centre get
#                       a group buffer on the top-level tree; 0 takes all
#   CLOCK_BALANCE       balancing loop after the SRAM taps as LEAD:HALF:SPREAD
#                       in ps at SS: groups and gates within HALF of the
#                       register mean less LEAD, registers under each within
#                       SPREAD (tree)
#   BALANCE_SRAM_LEAD   the loop's SRAM lead target and window at SS, as
#                       TARGET:LOW:HIGH (tree)
#   BALANCE_FINE        rounds of the loop's fine step, which also turns on
#                       its move judging and stray register moves (tree)
# Not set here: CLOCK_ROOT_DELAY=DELAY:LOW:HIGH, the trial root delay after
# balancing with the SRAMs re-tapped to leads of LOW to HIGH ps at SS, for
# review row P7 (tree; runs/clock_paths_p7.rst).
FAST_PERIOD := 1000
FAST_AREA_SCOPE := u_raster.setup_,u_raster.corner_,u_raster.gen_edge
FAST_VARS := DPP_PERIOD=$(FAST_PERIOD) ABC_AREA_SCOPE=$(FAST_AREA_SCOPE) PIN_FILE=flow/pins_1_1.tcl \
  TOP_STRAP_WIDTH=2.0 SRAM_LEAD=110:95:140 PLACE_SETUP_MARGIN=60 CTS_SETUP_MARGIN=25 ROUTE_SETUP_MARGIN=10 \
  LEAF_FARTHEST=50 CLOCK_GROUP_DISTANCE=0 SLVT_USED_ONLY=1 LEAF_CENTRE=10 \
  CLOCK_BALANCE=0:10:30 BALANCE_SRAM_LEAD=128:118:150 BALANCE_FINE=30
FAST_FILES := flow/pins_1_1.tcl
# The grade's own clock check bars: register skew at SS and least SRAM
# clock lead at FF, both in ps, on the hold-fixed database with its SPEF.
FAST_CLOCK_BARS := CLOCK_SKEW_LIMIT=70 CLOCK_LEAD_BAR=55
FAST_MAKE = $(MAKE) FLOW_DIR=$(FAST_FLOW_DIR) DESIGN_JSON=$(FAST_DESIGN_JSON) \
  LEVEL_VARS="$(FAST_VARS)" LEVEL_FILES="$(FAST_FILES)"

.PHONY: fast-source fast-synth fast-place fast fast-gds early-fast fast-bench fast-mutants pins-1-1

fast-source: $(FAST_DESIGN_JSON)

# The sources are copied and patched like the ECO levels', and the clock in
# design.json is set to the grade's period.
$(FAST_DESIGN_JSON): $(FAST_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard doc/*.rst tb/* tests/cases/* tests/models/*)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb tests doc $(DESIGN_JSON) $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	jq --arg p $(FAST_SRC)/ --argjson period $(FAST_PERIOD) \
	  '.files |= map($$p + .) | .bench.files |= map($$p + .) | .bench.data |= map($$p + .) | .model = $$p + .model | .spec = $$p + .spec | .clocks[0].period_ns = $$period / 1000 | .clocks[0].target_ns = $$period / 1000' \
	  $(FAST_SRC)/$(notdir $(DESIGN_JSON)) > $@.new
	mv $@.new $@

fast-synth: fast-source
	$(FAST_MAKE) synth

fast-place: fast-source
	$(FAST_MAKE) place

# The whole flow to the hold-fixed database and its GDS.
fast: fast-source
	$(FAST_MAKE) fix gds cts

# release 1.1's pins, written once from its database and kept in flow/.
pins-1-1:
	env DB=$(METAL_FLOW_DIR)/9_metal.odb PINS=flow/pins_1_1.tcl $(OPENROAD) scripts/write_pins.tcl

# EARLY SIGN-OFF
early-fast: fast-synth
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_FLOW_DIR)/1_synth.v --out $(CI_DIR)/early_fast

# BENCH
# The grade's bench is the locked one with the released patches: it runs
# through sign-off on the grade's sources, with coverage.
fast-bench: fast-source
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CI_DIR)/fast_bench

# FOOTPRINT AND PINS
# The grade's abstract must have 1.1's footprint and pins (the NO_CULL
# level's, release 1.1). scripts/compare_lef_pins.py is first run on 1.1's
# abstract with the clk pin moved one track, where it must fail.
FAST_PINS_REPORT := $(FAST_FLOW_DIR)/reports/lef_pins.rpt
.PHONY: fast-pins fast-pins-moved

fast-pins: fast-pins-moved $(FAST_FLOW_DIR)/handoff/hayange_dpp.lef $(METAL_FLOW_DIR)/handoff/hayange_dpp.lef
	@mkdir -p $(dir $(FAST_PINS_REPORT))
	python3 scripts/compare_lef_pins.py $(METAL_FLOW_DIR)/handoff/hayange_dpp.lef \
	  $(FAST_FLOW_DIR)/handoff/hayange_dpp.lef | tee $(FAST_PINS_REPORT).new
	@mv $(FAST_PINS_REPORT).new $(FAST_PINS_REPORT)

fast-pins-moved: $(METAL_FLOW_DIR)/handoff/hayange_dpp.lef
	@mkdir -p $(FAST_DIR)
	awk '/^  PIN clk$$/ {pin = 1} pin && /^ *RECT / {$$2 += 0.096; $$4 += 0.096; pin = 0} {print}' $< > $(FAST_DIR)/moved_pin.lef
	@test "$$(diff $< $(FAST_DIR)/moved_pin.lef | grep -c '^>')" = 1 || { echo "fast-pins-moved: the clk pin was not moved"; exit 1; }
	@test -n "$$(diff $< $(FAST_DIR)/moved_pin.lef | grep '^> RECT ')" || { echo "fast-pins-moved: the changed line is not the clk pin's shape"; exit 1; }
	python3 scripts/compare_lef_pins.py $< $(FAST_DIR)/moved_pin.lef && code=0 || code=$$?; \
	  test $$code -eq 1 || { echo "fast-pins-moved: the comparison gave $$code on a moved pin, not 1"; exit 1; }

# CLOCK TREE PATHS
# The top balances its tree to the clk pin's clock tree paths, so the
# grade's must stay within 20 ps of release 1.2's at SS and FF
# (flow/clock_paths_1_2.txt, written from release 1.2's views by
# scripts/clock_paths.py). The comparison is first run against the
# grade's own figures with one path moved 21 ps, where it must fail. A miss
# is open, not failed, while signoff/pending lists clock_paths.
FAST_CLOCK_PATHS_REPORT := $(FAST_FLOW_DIR)/reports/clock_paths.rpt
FAST_VIEWS := slow=$(FAST_FLOW_DIR)/handoff/hayange_dpp_slow.lib fast=$(FAST_FLOW_DIR)/handoff/hayange_dpp_fast.lib
.PHONY: fast-clock-paths fast-clock-paths-moved

fast-clock-paths: fast-clock-paths-moved $(FAST_FLOW_DIR)/handoff/hayange_dpp_slow.lib $(FAST_FLOW_DIR)/handoff/hayange_dpp_fast.lib
	@mkdir -p $(dir $(FAST_CLOCK_PATHS_REPORT))
	python3 scripts/clock_paths.py compare flow/clock_paths_1_2.txt $(FAST_VIEWS) > $(FAST_CLOCK_PATHS_REPORT).new \
	  && code=0 || code=$$?; cat $(FAST_CLOCK_PATHS_REPORT).new; mv $(FAST_CLOCK_PATHS_REPORT).new $(FAST_CLOCK_PATHS_REPORT); \
	  if [ $$code -eq 1 ] && grep -qE '^clock_paths[[:space:]]' signoff/pending 2> /dev/null; then \
	    echo "OPEN clock_paths, listed in signoff/pending"; else exit $$code; fi

fast-clock-paths-moved: $(FAST_FLOW_DIR)/handoff/hayange_dpp_slow.lib $(FAST_FLOW_DIR)/handoff/hayange_dpp_fast.lib
	@mkdir -p $(FAST_DIR)
	python3 scripts/clock_paths.py write $(FAST_DIR)/own_clock_paths.txt $(FAST_VIEWS)
	awk '$$1 == "slow" && $$2 == "max_clock_tree_path" && $$3 == "cell_rise" {$$4 += 21} {print}' \
	  $(FAST_DIR)/own_clock_paths.txt > $(FAST_DIR)/moved_clock_paths.txt
	@test "$$(diff $(FAST_DIR)/own_clock_paths.txt $(FAST_DIR)/moved_clock_paths.txt | grep -c '^>')" = 1 || { echo "fast-clock-paths-moved: no path was moved"; exit 1; }
	python3 scripts/clock_paths.py compare $(FAST_DIR)/moved_clock_paths.txt $(FAST_VIEWS) && code=0 || code=$$?; \
	  test $$code -eq 1 || { echo "fast-clock-paths-moved: the comparison gave $$code on a moved path, not 1"; exit 1; }

# FARTHEST REGISTER
# The tree stage's check of the farthest register from its leaf buffer,
# run on the grade's tree as built and with one register moved 100 um away,
# where it must stop.
.PHONY: fast-leaf-far

fast-leaf-far: fast
	bash tests/leaf_far/run.sh $(FAST_FLOW_DIR)/5_cts.odb

# PLACEMENT BY PATH CLASS
# The worst setup slack of each path class on the placed database, with
# ideal clocks (scripts/path_classes.tcl), for the grade and its levers.
$(FLOW_DIR)/reports/4_place_classes.rpt: $(FLOW_DIR)/stamps/report scripts/path_classes.tcl
	env DB=$(FLOW_DIR)/4_place.odb $(OPENROAD) scripts/path_classes.tcl | tee $@.new
	@mv $@.new $@

fast-classes: fast-source
	$(FAST_MAKE) $(FAST_FLOW_DIR)/reports/4_place_classes.rpt $(FAST_FLOW_DIR)/reports/4_place_slvt.rpt

# LEVERS
# Each lever of doc/plan.rst is judged at placement, in a folder of its own
# (build/fast_levers/NAME), against the grade's settings less the levers
# not yet taken:
#   base   the released levels' synthesis and repair (to 0 ps, with SLVT
#          freed as in every level): the grade before any lever
#   slvt   with the grade's 60 ps placement margin, to which repair takes
#          SLVT: lever 1
# The grade itself adds lever 2, the area script in synthesis.
FAST_LEVER_base := $(filter-out ABC_SCRIPT=% ABC_AREA_SCOPE=% PLACE_SETUP_MARGIN=%,$(FAST_VARS))
FAST_LEVER_slvt := $(filter-out ABC_SCRIPT=% ABC_AREA_SCOPE=%,$(FAST_VARS))
FAST_LEVERS := base slvt
.PHONY: fast-classes fast-levers $(addprefix fast-lever-,$(FAST_LEVERS))

fast-levers: $(addprefix fast-lever-,$(FAST_LEVERS))

$(addprefix fast-lever-,$(FAST_LEVERS)): fast-lever-%: fast-source
	$(MAKE) FLOW_DIR=build/fast_levers/$*/flow DESIGN_JSON=$(FAST_DESIGN_JSON) LEVEL_VARS="$(FAST_LEVER_$*)" \
	  LEVEL_FILES="$(FAST_FILES)" build/fast_levers/$*/flow/reports/4_place_classes.rpt \
	  build/fast_levers/$*/flow/reports/4_place_slvt.rpt
