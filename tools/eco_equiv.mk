# ECO equivalence

ECO_EQUIV := $(ECO_DIR)/equiv
ECO_FINAL_NETLIST := $(ECO_DIR)/final/$(DESIGN).v

.PHONY: eco-equiv-synth eco-equiv-final

eco-equiv-synth: $(ECO_DIR)/equiv_synth/passed
eco-equiv-final: $(ECO_DIR)/equiv_final/passed

# Prove the ECO's synthesized netlist against the patched RTL
$(ECO_DIR)/equiv_synth/passed: EQUIV_RTL = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv_synth/passed: EQUIV_STAGES = $(ECO_DIR)/build/synth/stages
$(ECO_DIR)/equiv_synth/passed: $(ECO_NETLIST) $(ECO_DIR)/rtl/power_limiter.sv tools/equiv.job
	$(equiv_proof)

# Prove the ECO's final netlist against its synthesized netlist
# Registers keep their names in both netlists and pair one to one, and each copy that the clock tree step made
# of a clock gate pairs with the gate of the synthesized netlist. Together with eco-equiv-synth this proves the
# final netlist against the patched RTL.
$(ECO_DIR)/equiv_final/passed: $(ECO_FINAL_NETLIST) $(ECO_NETLIST) tools/eco_final.job
	rm -rf $(@D)
	mkdir -p $(@D)/in
	@echo "equiv: $< against $(ECO_NETLIST), $(filter %.job,$^)"
	python3 scripts/drop_ports.py $(ECO_NETLIST) scan_out $(@D)/in/golden.v
	python3 scripts/drop_ports.py $< scan_out $(@D)/in/net.v
	cp $(SRAM_LIBS) $(@D)/in/
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	    $(filter %.job,$^) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || { tail -8 eqcheck.out; exit 1; }
	grep -m1 'Verdict: EQUIVALENT' $(@D)/eqcheck.out > $@
	@cat $@

# Prove the ECO's final netlist directly against the patched RTL
# The ECO patches the base's netlist, so the base's synthesis stages guide the search. The proof ends undecided
# on the clock gates that the clock tree step copied, and the two proofs above stand in for it.
$(ECO_EQUIV)/passed: EQUIV_RTL = $(ECO_RTL_FILES)
$(ECO_EQUIV)/passed: EQUIV_STAGES = build/synth/stages
$(ECO_EQUIV)/passed: $(ECO_FINAL_NETLIST) $(ECO_DIR)/rtl/power_limiter.sv tools/equiv.job
	$(equiv_proof)
