# ECO equivalence

ECO_EQUIV := $(ECO_DIR)/equiv
ECO_FINAL_NETLIST := $(ECO_DIR)/final/$(DESIGN).v

# Prove the ECO's final netlist against the patched RTL
# The ECO patches the base's netlist, so the base's synthesis stages guide the search. The scan outputs exist
# only in the chains, so they leave the reference and a copy of the netlist, as for the base. The tool refuses
# paths through symbolic links, so it runs in the real folder with its inputs one level below.
$(ECO_EQUIV)/passed: $(ECO_FINAL_NETLIST) $(ECO_DIR)/rtl/power_limiter.sv tools/eco_equiv.job
	@test -d build/synth/stages || { echo "eco-equiv: no synthesis stages in build/synth/stages"; exit 1; }
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(ECO_EQUIV)/in/findings.txt -o $(ECO_EQUIV)/in/ref.v $(ECO_RTL_FILES) \
	    > $(ECO_EQUIV)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(ECO_FINAL_NETLIST) scan_out $(ECO_EQUIV)/in/net.v
	cp $(SRAM_LIBS) $(ECO_EQUIV)/in/
	cp -r build/synth/stages $(ECO_EQUIV)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|'$(EQUIV_CELL_LIB)', $(foreach lib,$(notdir $(SRAM_LIBS)),'in/$(lib)',)|" -e 's|,\]|]|' \
	    tools/eco_equiv.job > $(ECO_EQUIV)/job.yaml
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -8 eqcheck.out; exit 1; }
	grep -m1 'Verdict: EQUIVALENT' $(ECO_EQUIV)/eqcheck.out > $@
	@cat $@
