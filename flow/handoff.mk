# Hand-off views

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_INPUTS := flow/settings.tcl constraints/func.sdc $(SRAM_LIBS)

# Base revision
HANDOFF_DATABASE ?= build/final/$(DESIGN).odb
HANDOFF_GDS ?= build/final/$(DESIGN).gds
HANDOFF_NETLIST ?= build/final/$(DESIGN).v
HANDOFF_DIR ?= build/handoff

# ECO revision
ECO_HANDOFF_DATABASE ?= build/eco/final/$(DESIGN).odb
ECO_HANDOFF_GDS ?= build/eco/final/$(DESIGN).gds
ECO_HANDOFF_NETLIST ?= build/eco/final/$(DESIGN).v
ECO_HANDOFF_DIR ?= build/eco/handoff

# handoff_views(TARGET, DATABASE, GDS, NETLIST, FOLDER)
# Each corner's Liberty and SPEF come from a session with that corner alone. The constraints of each mode
# and the abstract come after them, from a session that reads all three corners' parasitics. The netlist
# with supply pins lies beside the plain one, as the final stage writes both. Logs go to the folder's sibling
# logs/, so FOLDER is given without a trailing slash.
define handoff_views
.PHONY: $(1)
$(1): $(5)/$(DESIGN).gds $(5)/$(DESIGN).v $(5)/$(DESIGN)_power.v $(5)/$(DESIGN).lef \
    $(HANDOFF_MODES:%=$(5)/$(DESIGN)_%.sdc) $(HANDOFF_CORNERS:%=$(5)/$(DESIGN)_%.lib)
	python3 scripts/check_views.py $(5) --pins doc/pins

$(5)/$(DESIGN).gds: $(3)
	@mkdir -p $(5)
	cp $(3) $$@

$(5)/$(DESIGN).v: $(4)
	@mkdir -p $(5)
	cp $(4) $$@

$(5)/$(DESIGN)_power.v: $(4)
	@mkdir -p $(5)
	cp $(4:.v=_power.v) $$@

$(5)/$(DESIGN)_%.lib $(5)/$(DESIGN)_%.spef: $(2) flow/timing_view.tcl $(HANDOFF_INPUTS)
	@mkdir -p $(5) $(dir $(5))logs
	HANDOFF_DATABASE=$(2) HANDOFF_OUT=$(5) HANDOFF_CORNER=$$* $$(LAYOUT_RUN) flow/timing_view.tcl \
	    > $(dir $(5))logs/timing_view_$$*.log 2>&1 || { tail -30 $(dir $(5))logs/timing_view_$$*.log; exit 1; }
	@grep '^timing_view: ' $(dir $(5))logs/timing_view_$$*.log

$(5)/$(DESIGN)_shift.sdc: $(2) flow/handoff.tcl $(HANDOFF_INPUTS) constraints/shift.sdc \
    $(HANDOFF_CORNERS:%=$(5)/$(DESIGN)_%.spef)
	HANDOFF_DATABASE=$(2) HANDOFF_OUT=$(5) HANDOFF_MODE=shift $$(LAYOUT_RUN) flow/handoff.tcl \
	    > $(dir $(5))logs/handoff_shift.log 2>&1 || { tail -30 $(dir $(5))logs/handoff_shift.log; exit 1; }
	@grep '^handoff: ' $(dir $(5))logs/handoff_shift.log

$(5)/$(DESIGN)_func.sdc $(5)/$(DESIGN).lef &: $(2) flow/handoff.tcl $(HANDOFF_INPUTS) \
    $(HANDOFF_CORNERS:%=$(5)/$(DESIGN)_%.spef)
	HANDOFF_DATABASE=$(2) HANDOFF_OUT=$(5) HANDOFF_MODE=func $$(LAYOUT_RUN) flow/handoff.tcl \
	    > $(dir $(5))logs/handoff_func.log 2>&1 || { tail -30 $(dir $(5))logs/handoff_func.log; exit 1; }
	@grep '^handoff: ' $(dir $(5))logs/handoff_func.log
endef

$(eval $(call handoff_views,handoff,$(HANDOFF_DATABASE),$(HANDOFF_GDS),$(HANDOFF_NETLIST),$(HANDOFF_DIR)))
$(eval $(call handoff_views,eco-handoff,$(ECO_HANDOFF_DATABASE),$(ECO_HANDOFF_GDS),$(ECO_HANDOFF_NETLIST),$(ECO_HANDOFF_DIR)))

# Parasitics of the hand-off against another extraction
# Each corner's session sums both SPEF files and times each at that corner in functional mode. The SPEF
# variables take % for the corner. The timer finds no parasitics on a net without wires, so only routed
# nets count towards the limit of missing nets.
PARASITICS_CORNERS ?= $(HANDOFF_CORNERS)
PARASITICS_MISSING_LIMIT ?= 0
PARASITICS_LABELS ?= handoff signoff

PARASITICS_DATABASE ?= $(HANDOFF_DATABASE)
PARASITICS_SPEF ?= $(HANDOFF_DIR)/$(DESIGN)_%.spef
PARASITICS_REFERENCE ?= build/signoff/$(DESIGN)/parasitics/%.spef
PARASITICS_DIR ?= build/parasitics

ECO_PARASITICS_DATABASE ?= $(ECO_HANDOFF_DATABASE)
ECO_PARASITICS_SPEF ?= $(ECO_HANDOFF_DIR)/$(DESIGN)_%.spef
ECO_PARASITICS_REFERENCE ?= build/signoff/$(DESIGN)_eco/parasitics/%.spef
ECO_PARASITICS_DIR ?= build/eco/parasitics

# compare_parasitics(TARGET, DATABASE, SPEF, REFERENCE, FOLDER)
define compare_parasitics
.PHONY: $(1)
$(1): $(SRAM_LIBS)
	@mkdir -p $(5)
	for corner in $(PARASITICS_CORNERS); do \
	    PARASITICS_DATABASE=$(2) PARASITICS_CORNER=$$$$corner \
	        PARASITICS_SPEFS="$(subst %,$$$$corner,$(3)) $(subst %,$$$$corner,$(4))" \
	        PARASITICS_LABELS="$(PARASITICS_LABELS)" PARASITICS_MISSING_LIMIT=$(PARASITICS_MISSING_LIMIT) \
	        PARASITICS_REPORT=$(5)/$$$$corner.rpt $$(LAYOUT_RUN) scripts/compare_parasitics.tcl \
	        > $(5)/$$$$corner.log 2>&1; \
	    $$(call check_log,$(5)/$$$$corner.log,parasitics) || exit 1; \
	done
endef

$(eval $(call compare_parasitics,parasitics-compare,$(PARASITICS_DATABASE),$(PARASITICS_SPEF),$(PARASITICS_REFERENCE),$(PARASITICS_DIR)))
$(eval $(call compare_parasitics,eco-parasitics-compare,$(ECO_PARASITICS_DATABASE),$(ECO_PARASITICS_SPEF),$(ECO_PARASITICS_REFERENCE),$(ECO_PARASITICS_DIR)))
