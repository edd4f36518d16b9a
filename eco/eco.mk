# Limiter ECO revision

ECO_DIR := build/eco
ECO_LINKS := Makefile design.json tools constraints flow signoff scripts eco
ECO_NETLIST := $(ECO_DIR)/build/synth/$(DESIGN).v

.PHONY: eco-rtl eco-tree eco-synth eco-place eco-equiv eco-count eco-timing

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
# The copy then runs the base's own rules, so it is synthesized and laid out exactly as the base is.
eco-tree: $(ECO_DIR)/rtl/power_limiter.sv
	@for name in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$name $(ECO_DIR)/$$name; done

# Synthesize the ECO revision
$(ECO_NETLIST): eco-tree FORCE
	$(MAKE) -C $(ECO_DIR) synth

# Lay out the ECO revision up to placement
eco-place: eco-tree
	$(MAKE) -C $(ECO_DIR) place

# Count the instances that the ECO adds or removes
ECO_INSTANCE_LIMIT := 400
eco-count: build/synth/$(DESIGN).v $(ECO_NETLIST)
	python3 eco/count_changes.py build/synth/$(DESIGN).v $(ECO_NETLIST) --limit $(ECO_INSTANCE_LIMIT) \
	    --list $(ECO_DIR)/changes.txt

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

include tools/eco_equiv.mk
