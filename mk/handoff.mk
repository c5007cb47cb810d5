# HAND-OFF VIEWS
# The same rules write four sets: the frozen one from the signed-off
# database, the ECO one from the discard ECO database, the metal one from
# the metal ECO database and the 1 GHz grade's from its database, each into
# its flow folder's own handoff folder, with its own stamps, logs and
# reports.
ECO_FLOW_DIR ?= build/eco/flow
# mk/metal_eco.mk is read after this file, while the sets below are made as
# this file is read, so the metal folder is named here as well.
METAL_FLOW_DIR ?= build/metal_eco/flow
HANDOFF_TIME = /usr/bin/time -f "$(2): %e s, %M kB peak" -o $(1)/$(2).time

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-fast

handoff: handoff-frozen handoff-eco handoff-metal handoff-fast

# $(1) corner, $(2) database, $(3) flow folder, $(4) the level's settings
define handoff_model
$(3)/handoff/hayange_dpp_$(1).lib $(3)/handoff/hayange_dpp_$(1)_min.lib &: $(3)/stamps/handoff_model
	$$(call HANDOFF_TIME,$(3)/logs,handoff_$(1)) env $(4) VIEW=$(1) DB=$(2) HANDOFF_DIR=$(3)/handoff \
	  $(OPENROAD) flow/handoff.tcl > $(3)/logs/handoff_$(1).log
	@grep -E '^Model' $(3)/logs/handoff_$(1).log
	@cat $(3)/logs/handoff_$(1).time
endef

# $(1) set, $(2) database, $(3) GDS, $(4) flow folder, $(5) the level's
# settings (the 1 GHz grade's period), passed to every step and stamp
define handoff_set
handoff-$(1): $(addprefix $(4)/handoff/hayange_dpp,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib \
    _slow_min.lib _fast_min.lib) \
  $(4)/reports/handoff_check_slow.rpt $(4)/reports/handoff_check_fast.rpt

# STAMPS
$(4)/stamps/handoff_layout: $(2) FORCE
	@mkdir -p $$(@D)
	$$(call stamp,$(2) flow/handoff.tcl flow/outline.tcl $(FLOW_COMMON),$(5))

$(4)/stamps/handoff_sdc: $(2) $(4)/handoff/hayange_dpp.spef FORCE
	@mkdir -p $$(@D)
	$$(call stamp,$$(filter-out FORCE,$$^) flow/handoff_sdc.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC) /opt/signoff/sdc.tcl,$(5))

$(4)/stamps/handoff_model: $(2) $(4)/handoff/hayange_dpp.spef $(4)/handoff/timing_model_func.sdc FORCE
	@mkdir -p $$(@D)
	$$(call stamp,$$(filter-out FORCE,$$^) flow/handoff.tcl flow/corners.tcl scripts/port_timing.tcl $(FLOW_COMMON),$(5))

$(4)/stamps/handoff_gds: $(3) FORCE
	@mkdir -p $$(@D)
	$$(call stamp,$(3))

$(4)/stamps/handoff_check: $(2) $(addprefix $(4)/handoff/,hayange_dpp.lef hayange_dpp.v hayange_dpp.spef \
    hayange_dpp_func.sdc timing_model_func.sdc hayange_dpp_slow.lib hayange_dpp_fast.lib hayange_dpp_slow_min.lib \
    hayange_dpp_fast_min.lib) FORCE
	@mkdir -p $$(@D)
	$$(call stamp,$$(filter-out FORCE,$$^) scripts/check_views.tcl scripts/port_timing.tcl scripts/check_items.tcl flow/corners.tcl $(FLOW_COMMON),$(5))

# ABSTRACT, NETLIST AND PARASITICS
$(addprefix $(4)/handoff/hayange_dpp,.lef .v .spef) &: $(4)/stamps/handoff_layout
	@mkdir -p $(4)/handoff $(4)/logs
	$$(call HANDOFF_TIME,$(4)/logs,handoff_layout) env $(5) VIEW=layout DB=$(2) HANDOFF_DIR=$(4)/handoff \
	  $(OPENROAD) flow/handoff.tcl > $(4)/logs/handoff_layout.log
	@grep -E '^(Abstract|Netlist|Parasitics):' $(4)/logs/handoff_layout.log
	@cat $(4)/logs/handoff_layout.time

# CONSTRAINTS
# Each mode is written in a session of its own, then read back in another.
$(addprefix $(4)/handoff/,hayange_dpp_func.sdc hayange_dpp_shift.sdc timing_model_func.sdc) &: $(4)/stamps/handoff_sdc
	for mode in func shift; do \
	  for step in write read; do \
	    $$(call HANDOFF_TIME,$(4)/logs,handoff_sdc_$$$${mode}_$$$$step) env $(5) MODE=$$$$mode STEP=$$$$step DB=$(2) \
	      HANDOFF_DIR=$(4)/handoff $(OPENROAD) flow/handoff_sdc.tcl > $(4)/logs/handoff_sdc_$$$${mode}_$$$$step.log; \
	  done; \
	done
	@grep -h '^Constraints' $(4)/logs/handoff_sdc_*.log

# TIMING MODELS
# Each corner is written in a session that reads that corner alone, since
# with both read the fast model gets the slow clock to output. The session
# writes the corner's max and min models together.
$$(foreach corner,slow fast,$$(eval $$(call handoff_model,$$(corner),$(2),$(4),$(5))))

$(4)/handoff/hayange_dpp.gds: $(4)/stamps/handoff_gds
	@mkdir -p $(4)/handoff
	cp $(3) $$@

# VIEW CHECK
# The flat block is timed in one session and the views in another, at each
# corner.
$(addprefix $(4)/reports/handoff_check_,slow.rpt fast.rpt): $(4)/reports/handoff_check_%.rpt: $(4)/stamps/handoff_check
	@mkdir -p $(4)/reports
	env $(5) PART=flat CORNER=$$* DB=$(2) HANDOFF_DIR=$(4)/handoff FIGURES=$(4)/reports/handoff_flat_$$*.txt \
	  $(OPENROAD) scripts/check_views.tcl > $(4)/logs/handoff_check_$$*_flat.log || \
	  { tail -3 $(4)/logs/handoff_check_$$*_flat.log; exit 1; }
	env $(5) PART=views CORNER=$$* HANDOFF_DIR=$(4)/handoff FIGURES=$(4)/reports/handoff_flat_$$*.txt \
	  $(OPENROAD) scripts/check_views.tcl > $(4)/logs/handoff_check_$$*_views.log || \
	  { grep -E '^(FAIL|VIEWS)' $(4)/logs/handoff_check_$$*_views.log; exit 1; }
	grep -hE '^(PASS|FAIL|FLAT|VIEWS)' $(4)/logs/handoff_check_$$*_flat.log $(4)/logs/handoff_check_$$*_views.log | tee $$@.new
	@mv $$@.new $$@
endef

$(eval $(call handoff_set,frozen,$(FLOW_DIR)/7_fix.odb,$(FLOW_DIR)/7_final.gds,$(FLOW_DIR)))
# The ECO flow calls make again with its own folder as FLOW_DIR, where the
# two sets would be one.
ifneq ($(abspath $(ECO_FLOW_DIR)),$(abspath $(FLOW_DIR)))
$(eval $(call handoff_set,eco,$(ECO_FLOW_DIR)/8_eco.odb,$(ECO_FLOW_DIR)/8_eco.gds,$(ECO_FLOW_DIR)))
endif
ifneq ($(abspath $(METAL_FLOW_DIR)),$(abspath $(FLOW_DIR)))
$(eval $(call handoff_set,metal,$(METAL_FLOW_DIR)/9_metal.odb,$(METAL_FLOW_DIR)/9_metal.gds,$(METAL_FLOW_DIR)))
endif
# The 1 GHz grade's set reads its period from DPP_PERIOD.
ifneq ($(abspath $(FAST_FLOW_DIR)),$(abspath $(FLOW_DIR)))
$(eval $(call handoff_set,fast,$(FAST_FLOW_DIR)/7_fix.odb,$(FAST_FLOW_DIR)/7_final.gds,$(FAST_FLOW_DIR),DPP_PERIOD=$(FAST_PERIOD)))
endif
