# Equivalence of the placed netlist with the RTL

EQUIV_DIR := build/equiv/place
PLACED_NETLIST := build/place/$(DESIGN).v

.PHONY: equiv-place
equiv-place: $(EQUIV_DIR)/passed

# Prove the placed, scan-stitched netlist against the RTL
# The scan outputs exist only in the netlist's chains, so they leave the reference and a copy of the netlist.
# The tool refuses paths through symbolic links, so it runs in the real folder with its inputs one level below.
$(EQUIV_DIR)/passed: $(PLACED_NETLIST) build/synth/$(DESIGN).v tools/equiv_place.job
	@test -d build/synth/stages || { echo "equiv-place: no synthesis stages in build/synth/stages"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $$(cat $(RTL_LIST)) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(PLACED_NETLIST) scan_out $(EQUIV_DIR)/in/net.v
	cp $(SRAM_LIBS) $(EQUIV_DIR)/in/
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|'$(EQUIV_CELL_LIB)', $(foreach lib,$(notdir $(SRAM_LIBS)),'in/$(lib)',)|" -e 's|,\]|]|' \
	    tools/equiv_place.job > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -8 eqcheck.out; exit 1; }
	grep -m1 'Verdict: EQUIVALENT' $(EQUIV_DIR)/eqcheck.out > $@
	@cat $@
