# METAL ECO SOURCES
# The NO_CULL change is applied on top of the discard ECO: the same copy of
# the frozen sources, every discard patch, then the patches in eco/no_cull.
METAL_DIR := build/metal_eco
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/no_cull/*.patch))
METAL_DESIGN_JSON := $(METAL_DIR)/design.json

.PHONY: metal-source

metal-source: $(METAL_DESIGN_JSON)

$(METAL_DESIGN_JSON): $(METAL_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard doc/*.rst tb/* tests/cases/* tests/models/*)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb tests doc $(DESIGN_JSON) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	jq --arg p $(METAL_SRC)/ '.files |= map($$p + .) | .bench.files |= map($$p + .) | .bench.data |= map($$p + .) | .model = $$p + .model | .spec = $$p + .spec' $(METAL_SRC)/$(notdir $(DESIGN_JSON)) > $@.new
	mv $@.new $@

# METAL ECO ON THE DISCARD DATABASE
# NO_CULL is wired from spare cells by flow/metal_eco.tcl: no cell is added,
# removed, moved or resized, and only the changed nets are routed again.
# The patched RTL is synthesised only for the equivalence check.
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_STAMPS := $(METAL_FLOW_DIR)/stamps
METAL_REPORTS := $(METAL_FLOW_DIR)/reports
METAL_LOGS := $(METAL_FLOW_DIR)/logs
export METAL_FLOW_DIR

.PHONY: metal metal-synth

metal: $(METAL_FLOW_DIR)/9_metal.gds $(METAL_REPORTS)/9_metal_summary.rpt $(METAL_REPORTS)/9_metal_slack.rpt metal-synth

metal-synth: $(METAL_DESIGN_JSON)
	$(MAKE) synth FLOW_DIR=$(METAL_FLOW_DIR) DESIGN_JSON=$(METAL_DESIGN_JSON)

$(METAL_STAMPS)/metal: $(ECO_FLOW_DIR)/8_eco.odb $(ECO_REPORTS)/8_eco_summary.rpt FORCE
	@mkdir -p $(@D) $(METAL_LOGS)
	$(call stamp,$(ECO_FLOW_DIR)/8_eco.odb $(ECO_FLOW_DIR)/8_eco.spef flow/metal_eco.tcl flow/reroute.tcl flow/route_held.tcl flow/finish.tcl scripts/def_held.py flow/corners.tcl $(FLOW_COMMON) $(SDC))

$(METAL_FLOW_DIR)/9_metal.odb: $(METAL_STAMPS)/metal
	env START_SPEF=$(ECO_FLOW_DIR)/8_eco.spef $(OPENROAD) flow/metal_eco.tcl > $(METAL_LOGS)/9_metal.log
	@grep -E '^(Tap|Slack|Spare|Nets changed|Nets rerouted|Held nets|Round)' $(METAL_LOGS)/9_metal.log

$(METAL_STAMPS)/metal_gds: $(METAL_FLOW_DIR)/9_metal.odb FORCE
	$(call stamp,$< flow/gds.tcl flow/gds.py)

$(METAL_FLOW_DIR)/9_metal.gds: $(METAL_STAMPS)/metal_gds
	env FLOW_DIR=$(METAL_FLOW_DIR) STAGE=9_metal FINAL=9_metal $(OPENROAD) flow/gds.tcl > $(METAL_LOGS)/9_metal_gds.log

$(METAL_REPORTS)/9_metal_summary.rpt: $(METAL_FLOW_DIR)/9_metal.odb flow/route_report.tcl scripts/scan_chains.tcl flow/corners.tcl
	env FLOW_DIR=$(METAL_FLOW_DIR) STAGE=9_metal $(OPENROAD) flow/route_report.tcl > $(METAL_LOGS)/9_metal_report.log
	@cat $@

# Slack at the tap points and the new register, on the extracted database.
$(METAL_REPORTS)/9_metal_slack.rpt: $(METAL_REPORTS)/9_metal_summary.rpt flow/metal_eco.tcl
	env AFTER=1 START_DB=$(METAL_FLOW_DIR)/9_metal.odb START_SPEF=$(METAL_FLOW_DIR)/9_metal.spef \
	  $(OPENROAD) flow/metal_eco.tcl > $(METAL_LOGS)/9_metal_slack.log
	grep -h '^Slack' $(METAL_LOGS)/9_metal.log $(METAL_LOGS)/9_metal_slack.log | tee $@.new
	@mv $@.new $@
