# Tool commands

THREADS := 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
SYNTH_ENV = SYNTH_TOP=$(DESIGN) SYNTH_OUT=build/synth SYNTH_THREADS=$(THREADS) \
    SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=constraints/func.sdc \
    SYNTH_SRAM_LIBS="$(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)"
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl

# Place and route
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Synthesize the RTL
# The log holds the tool's cell and area table by module, which is cut out into cells.rpt.
build/synth/$(DESIGN).v: build/stamps/synth.md5
	@mkdir -p build/synth build/logs
	@echo "synthesis: $(RTL_LIST)"
	$(SYNTH_RUN) > build/logs/synth.log 2>&1 || { tail -20 build/logs/synth.log; exit 1; }
	sed -n '/^=== cells by module/,/^=== end of cells by module/p' build/logs/synth.log > build/synth/cells.rpt
	grep -E 'FLOW-040|wns|tns' build/logs/synth.log || true

# layout_step(NAME, DATABASE): run flow/NAME.tcl, which writes DATABASE, once its inputs change
define layout_step
$(2): build/stamps/$(1).md5
	@mkdir -p $$(@D) build/logs
	$$(LAYOUT_RUN) flow/$(1).tcl > build/logs/$(1).log 2>&1 || { tail -30 build/logs/$(1).log; exit 1; }
	@grep -E '^[a-z_]+: |worst slack|^tns|^wns' build/logs/$(1).log || true
endef
