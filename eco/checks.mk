# ECO revision checks

ECO_BASE_DEF ?= build/final/$(DESIGN).def
ECO_CHECK_DATABASE ?= $(ECO_FINAL).odb
ECO_CHECK_DEF ?= $(ECO_FINAL).def
ECO_CHECK_NETLIST ?= $(ECO_FINAL).v
ECO_SCAN_CHAINS_REPORT ?= $(ECO_DIR)/final/scan_chains.rpt
ECO_CHECK_LOGS ?= $(ECO_DIR)/logs/checks
ECO_INSTANCE_LIMIT ?= 400
ECO_OWN_CHECKS ?= eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure \
    eco-extra-bench

# logged(COMMAND, LOG): run a check into its log, show the log and keep the check's exit status
logged = mkdir -p $(ECO_CHECK_LOGS); $(1) > $(ECO_CHECK_LOGS)/$(2) 2>&1; status=$$?; cat $(ECO_CHECK_LOGS)/$(2); exit $$status

.PHONY: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure \
    eco-extra-bench eco-own-checks eco-clock-report

# Count the instances that the ECO adds, moves, removes and resizes
eco-count: $(ECO_BASE_DEF) $(ECO_CHECK_DEF) $(SRAM_LEFS)
	@$(call logged,python3 scripts/count_eco.py $(ECO_BASE_DEF) $(ECO_CHECK_DEF) $(CELL_LEF:%=--lef %) $(SRAM_LEFS:%=--lef %) \
	    --limit $(ECO_INSTANCE_LIMIT) --list $(ECO_CHECK_LOGS)/eco_changes.txt,count_eco.log)

# Hold every macro to its place in the base
eco-check-macros: $(ECO_BASE_DEF) $(ECO_CHECK_DEF) $(SRAM_LEFS)
	@$(call logged,python3 scripts/check_macros.py $(ECO_BASE_DEF) $(ECO_CHECK_DEF) $(SRAM_LEFS:%=--lef %),check_macros.log)

# Floorplan and scan targets on the ECO layout
eco-check-floorplan: $(ECO_CHECK_DEF)
	@$(call logged,python3 scripts/check_floorplan.py $(ECO_CHECK_DEF),check_floorplan.log)

# Compare the ECO pins with the pin order handed to the neighbours
eco-pins-check: $(ECO_CHECK_DEF)
	@$(call logged,python3 scripts/pin_order.py $(ECO_CHECK_DEF) --check doc/pins,pins_check.log)

# Run the base's simulations and measurements on the ECO layout
eco-scan-sim: $(ECO_CHECK_NETLIST) $(ECO_SCAN_CHAINS_REPORT)
	$(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(ECO_CHECK_NETLIST) \
	    SCAN_CHAINS_REPORT=$(ECO_SCAN_CHAINS_REPORT) CHECK_LOGS=$(ECO_CHECK_LOGS)

eco-xcheck: $(ECO_CHECK_NETLIST)
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(ECO_CHECK_NETLIST) CHECK_LOGS=$(ECO_CHECK_LOGS)

# The extra bench's servo runs on the patched RTL, with the ECO revision's cases
eco-extra-bench: eco-rtl eco-cases
	$(MAKE) --no-print-directory extra-bench EXTRA_DESIGN=designs/$(DESIGN)_eco.json \
	    EXTRA_CASES=$(ECO_DIR)/tests/cases EXTRA_RUNS="servo_class_race servo_relock_take servo_late_slot0" \
	    CHECK_LOGS=$(ECO_CHECK_LOGS)

eco-measure: $(ECO_CHECK_DATABASE)
	$(MAKE) --no-print-directory measure CHECK_DATABASE=$(ECO_CHECK_DATABASE) MEASURE_CLOCK_TREE=1 \
	    CHECK_LOGS=$(ECO_CHECK_LOGS)

# Clock tree report of the ECO layout at each corner
eco-clock-report: $(ECO_CHECK_DATABASE)
	$(MAKE) --no-print-directory clock-report CHECK_DATABASE=$(ECO_CHECK_DATABASE) CHECK_LOGS=$(ECO_CHECK_LOGS) \
	    CLOCK_REPORT_DIR=$(ECO_DIR)/clock_report

# Every check of the ECO revision, each whatever the others gave
eco-own-checks:
	@status=0; for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo "eco-own-checks: $(ECO_OWN_CHECKS), status $$status"; exit $$status
