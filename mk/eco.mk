# ECO SOURCES
# The frozen RTL and bench stay as they are. The ECO's sources are a copy
# with every patch in eco/ applied in name order, and a design.json whose
# paths name that copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

.PHONY: eco-source

eco-source: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON): $(ECO_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/* tests/cases/* tests/models/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(DESIGN_JSON) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	jq --arg p $(ECO_SRC)/ '.files |= map($$p + .) | .bench.files |= map($$p + .) | .bench.data |= map($$p + .) | .model = $$p + .model' $(ECO_SRC)/$(notdir $(DESIGN_JSON)) > $@.new
	mv $@.new $@

# ECO ON THE FROZEN DATABASE
# The patched RTL is synthesised with the frozen flow's script, the changed
# registers' fan-in cones are taken from that netlist, and flow/eco.tcl
# builds them into the frozen routed database. Only the changed nets are
# routed again.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_FLOW_DIR)/stamps
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_LOGS := $(ECO_FLOW_DIR)/logs
FROZEN_DB := $(FLOW_DIR)/7_fix.odb
export ECO_FLOW_DIR

.PHONY: eco eco-synth

eco: $(ECO_FLOW_DIR)/8_eco.gds $(ECO_REPORTS)/8_eco_summary.rpt

eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

# The frozen flow's synthesis rule builds the ECO netlist in a make of its
# own, so this file names no rule for it.
$(ECO_STAMPS)/cone: eco-synth FORCE
	$(call stamp,$(ECO_FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.v flow/eco_cone.tcl)

$(ECO_FLOW_DIR)/eco_patch.tcl: $(ECO_STAMPS)/cone
	@mkdir -p $(ECO_LOGS)
	env FROZEN_NETLIST=$(FLOW_DIR)/1_synth.v $(OPENROAD) flow/eco_cone.tcl > $(ECO_LOGS)/8_eco_cone.log
	@grep -E '^(Added registers|Changed endpoints|Cone cells|Patch):' $(ECO_LOGS)/8_eco_cone.log

$(ECO_STAMPS)/eco: $(FROZEN_DB) $(REPORTS)/7_fix_summary.rpt $(ECO_FLOW_DIR)/eco_patch.tcl FORCE
	$(call stamp,$(FROZEN_DB) $(FLOW_DIR)/7_fix.spef $(ECO_FLOW_DIR)/eco_patch.tcl flow/eco.tcl flow/reroute.tcl flow/route_held.tcl flow/finish.tcl scripts/def_held.py flow/corners.tcl $(FLOW_COMMON) $(SDC))

$(ECO_FLOW_DIR)/8_eco.odb: $(ECO_STAMPS)/eco
	$(call TIME_ECO,8_eco) $(OPENROAD) flow/eco.tcl > $(ECO_LOGS)/8_eco.log
	@grep -E '^(Cells added|Cells removed|Endpoint|Scan|Nets changed|Nets rerouted|Held nets)' $(ECO_LOGS)/8_eco.log
	@cat $(ECO_LOGS)/8_eco.time

$(ECO_STAMPS)/eco_gds: $(ECO_FLOW_DIR)/8_eco.odb FORCE
	$(call stamp,$< flow/gds.tcl flow/gds.py)

$(ECO_FLOW_DIR)/8_eco.gds: $(ECO_STAMPS)/eco_gds
	env FLOW_DIR=$(ECO_FLOW_DIR) STAGE=8_eco FINAL=8_eco $(OPENROAD) flow/gds.tcl > $(ECO_LOGS)/8_eco_gds.log

$(ECO_REPORTS)/8_eco_summary.rpt: $(ECO_FLOW_DIR)/8_eco.odb flow/route_report.tcl scripts/scan_chains.tcl flow/corners.tcl
	env FLOW_DIR=$(ECO_FLOW_DIR) STAGE=8_eco $(OPENROAD) flow/route_report.tcl > $(ECO_LOGS)/8_eco_report.log
	@cat $@

TIME_ECO = /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(ECO_LOGS)/$(1).time
