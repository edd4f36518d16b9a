# Cocoa-EXC build

DESIGN := cocoa_exc
KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(SRAM_MASTERS:%=build/views/%.lib)
SRAM_LEFS := $(SRAM_MASTERS:%=build/views/%.lef)
RTL_LIST ?= build/synth/files.f
PLACED_DEF := build/place/$(DESIGN).def

# Layout under the project's own checks: the final one once it exists, else the placed one
CHECK_DATABASE ?= $(firstword $(wildcard build/final/$(DESIGN).odb) build/place/3_place.odb)
CHECK_NETLIST ?= $(firstword $(wildcard build/final/$(DESIGN).v) build/place/$(DESIGN).v)
CHECK_DEF ?= $(firstword $(wildcard build/final/$(DESIGN).def) $(PLACED_DEF))
SCAN_CHAINS_REPORT ?= build/place/scan_chains.rpt
MEASURE_CLOCK_TREE ?= $(if $(filter build/cts/% build/route/% build/final/%,$(CHECK_DATABASE)),1,0)
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MASTERS:%=tb/models/%.v)

include tools/tools.mk
include tools/equiv.mk
include tools/checks.mk
include eco/eco.mk

.PHONY: all synth floorplan place picture early check-floorplan cases bench ci clean FORCE \
    cts route final gds routed-picture handoff signoff

all: place

synth: build/synth/$(DESIGN).v
floorplan: build/floorplan/scan_swap.odb
place: build/place/3_place.odb
picture: doc/figures/placed.png
cts: build/cts/4_cts.odb
route: build/route/5_route.odb
final: build/final/$(DESIGN).odb
gds: build/final/$(DESIGN).gds
routed-picture: doc/figures/routed.png

# Content stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage reruns
# when the content of an input changes and not when only its date does.
define content_stamp
build/stamps/$(1).md5: $$(inputs_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(inputs_$(1)) $$(more_inputs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $(1)"; fi
endef
STAMPS := views synth floorplan macros pins tapcell pdn scan_swap place scan_stitch resize picture

# RTL file list from design.json
build/synth/files.f: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time SRAM views
inputs_views := flow/sram_views.tcl
$(SRAM_LIBS) $(SRAM_LEFS) &: build/stamps/views.md5
	tclsh flow/sram_views.tcl build/views $(SRAM_MASTERS)

# Synthesis
inputs_synth := tools/synth.tcl tools/tools.mk constraints/func.sdc $(RTL_LIST) $(SRAM_LIBS)
more_inputs_synth = $(shell cat $(RTL_LIST))

# Floorplan steps, each reading the one before
flow_common := flow/settings.tcl flow/common.tcl tools/tools.mk constraints/func.sdc $(SRAM_LIBS) $(SRAM_LEFS)
inputs_floorplan := flow/floorplan.tcl $(flow_common) build/synth/$(DESIGN).v
inputs_macros := flow/macros.tcl $(flow_common) build/floorplan/floorplan.odb
inputs_pins := flow/pins.tcl $(flow_common) build/floorplan/macros.odb
inputs_tapcell := flow/tapcell.tcl $(flow_common) build/floorplan/pins.odb
inputs_pdn := flow/pdn.tcl $(flow_common) build/floorplan/tapcell.odb
inputs_scan_swap := flow/scan_swap.tcl $(flow_common) build/floorplan/pdn.odb

# Placement steps
inputs_place := flow/place.tcl $(flow_common) build/floorplan/scan_swap.odb
inputs_scan_stitch := flow/scan_stitch.tcl $(flow_common) build/place/place.odb
inputs_resize := flow/resize.tcl $(flow_common) build/place/scan_stitch.odb
$(PLACED_DEF): build/place/3_place.odb ;
build/place/$(DESIGN).v: build/place/3_place.odb ;

$(foreach step,floorplan macros pins tapcell pdn scan_swap,\
    $(eval $(call layout_step,$(step),build/floorplan/$(step).odb)))
$(foreach step,place scan_stitch,$(eval $(call layout_step,$(step),build/place/$(step).odb)))
$(eval $(call layout_step,resize,build/place/3_place.odb))

# Picture of the placed layout
inputs_picture := flow/picture.tcl $(PLACED_DEF) $(SRAM_LEFS)
doc/figures/placed.png: build/stamps/picture.md5
	@mkdir -p $(@D) build/logs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/logs/picture.log 2>&1 \
	    || { tail -20 build/logs/picture.log; exit 1; }

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# Directed cases from the reference model, at the RTL's tap count
TAPS := $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)
cases:
	python3 model/make_cases.py --taps $(TAPS) --out tests/cases

# Testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Checks of every landing
ci: bench place check-floorplan early equiv-place

# Clock tree and routing, each reading the stage before
flow_late := flow/corners.tcl $(flow_common) constraints/func.sdc constraints/shift.sdc
inputs_cts := flow/cts.tcl $(flow_late) build/place/3_place.odb
inputs_groute := flow/groute.tcl $(flow_late) build/cts/4_cts.odb
inputs_droute := flow/droute.tcl $(flow_late) build/route/5_1_groute.odb
inputs_finish := flow/finish.tcl $(flow_late) build/route/5_route.odb
$(eval $(call layout_step,cts,build/cts/4_cts.odb))
$(eval $(call layout_step,groute,build/route/5_1_groute.odb))
$(eval $(call layout_step,droute,build/route/5_route.odb))
$(eval $(call layout_step,finish,build/final/$(DESIGN).odb))
FINAL_DEF := build/final/$(DESIGN).def
FINAL_GDS := build/final/$(DESIGN).gds
$(FINAL_DEF) build/final/$(DESIGN).v: build/final/$(DESIGN).odb ;

# GDS of the routed block
# The cells' and the SRAMs' own layouts take the place of their LEF views.
SRAM_GDS := $(SRAM_MASTERS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)
GDS_CELLS := $(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)
inputs_gds := flow/gds.py $(FINAL_DEF) $(SRAM_LEFS)
$(FINAL_GDS): build/stamps/gds.md5
	klayout -zz -r flow/gds.py -rd tech=$(KIT_PLATFORM)/sky130hd.lyt -rd def_file=$(FINAL_DEF) -rd out=$@ \
	    -rd top=$(DESIGN) -rd "lefs=$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	    > build/logs/gds.log 2>&1 || { tail -20 build/logs/gds.log; exit 1; }
	@grep '^gds:' build/logs/gds.log

# Picture of the routed layout
inputs_routed_picture := flow/routed_picture.tcl $(FINAL_DEF) $(SRAM_LEFS)
doc/figures/routed.png: build/stamps/routed_picture.md5
	@mkdir -p $(@D) build/logs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > build/logs/routed_picture.log 2>&1 \
	    || { tail -20 build/logs/routed_picture.log; exit 1; }

# Hand-off views of both revisions
include flow/handoff.mk

# Whole sign-off from a clean checkout
# The project's own checks run after the sign-off command, each whatever the others gave, and the target
# fails if any of them does.
# The ECO revision is then applied to the base's final database and judged the same way, with its own checks.
OWN_CHECKS ?= check-floorplan scan-sim xcheck measure pins-check extra-bench
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS) doc/figures/routed.png handoff
	status=0; signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	echo "signoff: own checks $(OWN_CHECKS), status $$status"; \
	$(MAKE) eco-signoff || status=1; \
	echo "signoff: base and ECO revisions, status $$status"; exit $$status

STAMPS += cts groute droute finish gds routed_picture

# Pin order for the neighbours, from the layout under check
.PHONY: scan-sim xcheck measure pins pins-check extra-bench
pins: $(CHECK_DEF)
	python3 scripts/pin_order.py $(CHECK_DEF) --out doc/pins

# Clock tree figures of the layout under check, one corner a session
.PHONY: clock-report
CLOCK_REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_REPORT_DIR ?= build/clock_report
clock-report: $(CHECK_DATABASE)
	@mkdir -p $(CLOCK_REPORT_DIR) $(CHECK_LOGS)
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    CLOCK_REPORT_DATABASE=$(CHECK_DATABASE) CLOCK_REPORT_CORNER=$$corner \
	        CLOCK_REPORT_OUT=$(CLOCK_REPORT_DIR)/$$corner.rpt $(LAYOUT_RUN) scripts/clock_report.tcl \
	        > $(CHECK_LOGS)/clock_report_$$corner.log 2>&1; \
	    $(call check_log,$(CHECK_LOGS)/clock_report_$$corner.log,clock_report) || exit 1; \
	done

# SRAM path slack at the slow and the fast corner, with the parasitics of a sign-off run of the same layout
.PHONY: macro-paths
MACRO_PATHS_RUN ?= build/signoff/$(DESIGN)
macro-paths: $(CHECK_DATABASE)
	@mkdir -p $(CHECK_LOGS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    MACRO_DATABASE=$(CHECK_DATABASE) MACRO_SPEF=$(MACRO_PATHS_RUN)/parasitics/$$corner.spef MACRO_CORNER=$$corner \
	        $(LAYOUT_RUN) scripts/macro_paths.tcl > $(CHECK_LOGS)/macro_paths_$$corner.log 2>&1; \
	    $(call check_log,$(CHECK_LOGS)/macro_paths_$$corner.log,macro_paths) || exit 1; \
	done

# Compare the layout under check with the pin order handed over
pins-check: $(CHECK_DEF)
	python3 scripts/pin_order.py $(CHECK_DEF) --check doc/pins

# Stamp every stage, once all inputs are named
$(foreach stamp,$(STAMPS),$(eval $(call content_stamp,$(stamp))))

clean:
	rm -rf build/synth build/views build/floorplan build/place build/stamps build/logs \
	    build/cts build/route build/final build/handoff build/signoff build/eco
