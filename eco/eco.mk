# Limiter ECO revision

ECO_DIR := build/eco
ECO_LINKS := Makefile tools constraints flow signoff scripts eco
ECO_NETLIST := $(ECO_DIR)/build/synth/$(DESIGN).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN)_eco.json"))["files"]))')

.PHONY: eco-rtl eco-tree eco-synth eco-place eco-equiv eco-timing eco-cases eco-layout eco-gds eco-signoff

eco-rtl: $(ECO_DIR)/rtl/power_limiter.sv
eco-synth: $(ECO_NETLIST)
eco-equiv: $(ECO_DIR)/equiv/passed

# Copy the RTL and apply the ECO
# The patch must apply without fuzz, so that any change of the frozen base RTL beside a hunk stops the build.
$(ECO_DIR)/rtl/power_limiter.sv: $(wildcard rtl/*.sv) eco/power_limiter.patch
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/build
	cp -r rtl $(ECO_DIR)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < eco/power_limiter.patch
	@echo "eco: patched $(ECO_DIR)/rtl/power_limiter.sv"

# Link the rest of the checkout beside the patched RTL
# The copy then runs the base's own rules, so it is synthesized and laid out exactly as the base is. Its file
# list is the ECO revision's, with the paths taken from inside the copy.
eco-tree: $(ECO_DIR)/rtl/power_limiter.sv
	@for name in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$name $(ECO_DIR)/$$name; done
	@python3 -c 'import json, sys; d = json.load(open("designs/$(DESIGN)_eco.json")); \
	    d["files"] = [f.replace("$(ECO_DIR)/", "", 1) for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' \
	    > $(ECO_DIR)/design.json.new
	@if cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; then rm $(ECO_DIR)/design.json.new; \
	    else rm -f $(ECO_DIR)/design.json; mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; fi

# Synthesize the ECO revision
$(ECO_NETLIST): eco-tree FORCE
	$(MAKE) -C $(ECO_DIR) synth

# Directed cases of the ECO revision from the reference model
eco-cases:
	python3 model/make_cases.py --eco --taps $(TAPS) --out $(ECO_DIR)/tests/cases

# Lay out the ECO revision up to placement
eco-place: eco-tree
	$(MAKE) -C $(ECO_DIR) place

# Time the loop stages of both revisions at placement
eco-timing: place eco-place
	@mkdir -p build/logs $(ECO_DIR)/build/logs
	$(LAYOUT_RUN) eco/stage_timing.tcl > build/logs/stage_timing.log 2>&1 \
	    || { tail -20 build/logs/stage_timing.log; exit 1; }
	cd $(ECO_DIR) && $(LAYOUT_RUN) eco/stage_timing.tcl > build/logs/stage_timing.log 2>&1 \
	    || { tail -20 build/logs/stage_timing.log; exit 1; }
	@echo "base revision"
	@grep '^stage' build/logs/stage_timing.log
	@echo "ECO revision"
	@grep '^stage' $(ECO_DIR)/build/logs/stage_timing.log

# Adder cones for the patch of the routed base
# Stage A's cone is built from kit cells two gates deep, because the ECO netlist's is three to four gates deep
# and stage A has no room for them. Stage B's is the ECO netlist's own.
ECO_CONES := $(ECO_DIR)/patch/kick_a.cells $(ECO_DIR)/patch/kick_b.cells
$(ECO_DIR)/patch/kick_a.cells: eco/kick_cells.py
	@mkdir -p $(@D)
	python3 eco/kick_cells.py $@
$(ECO_DIR)/patch/kick_b.cells: $(ECO_NETLIST) eco/kick_cone.py
	@mkdir -p $(@D)
	python3 eco/kick_cone.py b $(ECO_NETLIST) $@

# ECO layout on the routed base
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN)
ECO_LAYOUT_ENV = ECO_BASE=build/final/$(DESIGN).odb ECO_CONE_A=$(ECO_DIR)/patch/kick_a.cells \
    ECO_CONE_B=$(ECO_DIR)/patch/kick_b.cells ECO_OUT=$(ECO_DIR)/final

eco-layout: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

# Patch, place and route the ECO on a copy of the base's final database
$(ECO_FINAL).odb: build/final/$(DESIGN).odb $(ECO_CONES) eco/route_eco.tcl eco/stage_report.tcl \
    flow/corners.tcl flow/common.tcl flow/settings.tcl constraints/func.sdc
	@mkdir -p $(ECO_DIR)/final $(ECO_DIR)/logs
	$(ECO_LAYOUT_ENV) $(LAYOUT_RUN) eco/route_eco.tcl > $(ECO_DIR)/logs/route_eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/route_eco.log; exit 1; }
	@grep -E '^route_eco: ' $(ECO_DIR)/logs/route_eco.log | grep -v ' on clknet' || true
$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_DIR)/final/scan_chains.rpt: $(ECO_FINAL).odb ;

# GDS of the ECO revision
$(ECO_FINAL).gds: $(ECO_FINAL).def $(SRAM_LEFS) flow/gds.py
	klayout -zz -r flow/gds.py -rd tech=$(KIT_PLATFORM)/sky130hd.lyt -rd def_file=$(ECO_FINAL).def -rd out=$@ \
	    -rd top=$(DESIGN) -rd "lefs=$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_DIR)/logs/gds.log

include tools/eco_equiv.mk
include eco/checks.mk
include eco/picture.mk

# Whole sign-off of the ECO revision
# The sign-off command judges the ECO layout against the patched RTL, and the project's own checks and its
# two-step proof follow, each whatever the others gave.
eco-signoff: $(ECO_FINAL).gds eco-cases eco-handoff eco-picture
	status=0; signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-equiv-synth eco-equiv-final || status=1; \
	echo "eco-signoff: status $$status"; exit $$status
