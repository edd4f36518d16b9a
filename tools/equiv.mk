# Equivalence checks

EQUIV_LIBS = '$(EQUIV_CELL_LIB)'$(foreach lib,$(notdir $(SRAM_LIBS)),, 'in/$(lib)')

# Prove a netlist against the RTL
# The rule's first prerequisite is the netlist and its .job file the job. EQUIV_RTL names the RTL files and
# EQUIV_STAGES the synthesis stages that guide the search. The scan outputs exist only in the netlist's
# chains, so they leave the reference and a copy of the netlist. The tool refuses paths through symbolic
# links, so it runs in the real folder with its inputs one level below. Only its exit 0 passes.
define equiv_proof
@test -d $(EQUIV_STAGES) || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
rm -rf $(@D)
mkdir -p $(@D)/in
@echo "equiv: $< against the RTL, $(filter %.job,$^)"
$(SYNTH_TOOL) ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(EQUIV_RTL) \
    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
python3 scripts/drop_ports.py $< scan_out $(@D)/in/net.v
cp $(SRAM_LIBS) $(@D)/in/
cp -r $(EQUIV_STAGES) $(@D)/in/stages
sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
    $(filter %.job,$^) > $(@D)/job.yaml
cd $$(realpath $(@D)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || { tail -8 eqcheck.out; exit 1; }
grep -m1 'Verdict: EQUIVALENT' $(@D)/eqcheck.out > $@
@cat $@
endef

# Placed, scan-stitched netlist of the base
EQUIV_DIR := build/equiv/place
PLACED_NETLIST := build/place/$(DESIGN).v

.PHONY: equiv-place
equiv-place: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: EQUIV_RTL = $$(cat $(RTL_LIST))
$(EQUIV_DIR)/passed: EQUIV_STAGES = build/synth/stages
$(EQUIV_DIR)/passed: $(PLACED_NETLIST) build/synth/$(DESIGN).v tools/equiv.job
	$(equiv_proof)
