# ECO equivalence

ECO_EQUIV := $(ECO_DIR)/equiv
ECO_STAGES := $(ECO_DIR)/build/synth/stages

# Prove the ECO netlist against the patched RTL
# The tool refuses paths through symbolic links, so it runs in the real folder with its inputs one level below.
$(ECO_EQUIV)/passed: $(ECO_NETLIST)
	@test -d $(ECO_STAGES) || { echo "eco-equiv: no synthesis stages in $(ECO_STAGES)"; exit 1; }
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cd $(ECO_DIR) && $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    --findings equiv/in/findings.txt -o equiv/in/ref.v $$(cat $(RTL_LIST)) > equiv/ref.log 2>&1 \
	    || { tail -20 equiv/ref.log; exit 1; }
	cp $(ECO_NETLIST) $(ECO_EQUIV)/in/net.v
	cp $(SRAM_LIBS:%=$(ECO_DIR)/%) $(ECO_EQUIV)/in/
	cp -r $(ECO_STAGES) $(ECO_EQUIV)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|'$(EQUIV_CELL_LIB)', $(foreach lib,$(notdir $(SRAM_LIBS)),'in/$(lib)',)|" -e 's|,\]|]|' \
	    tools/eco_equiv.job > $(ECO_EQUIV)/job.yaml
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -8 eqcheck.out; exit 1; }
	grep -m1 'Verdict: EQUIVALENT' $(ECO_EQUIV)/eqcheck.out > $@
	@cat $@
