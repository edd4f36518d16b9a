# Project checks on the layout under check

# Log folder, which the ECO revision points at its own
CHECK_LOGS ?= build/logs

# Gate-level simulation with the kit's cell models, without their timing
SIM_GATES = $(SIM_TOOL) sim --seed 1 -nospecify --threads $(THREADS) -DFUNCTIONAL -DUNIT_DELAY= $(GATE_MODELS)

# check_log(LOG, NAME): show the check's lines, and pass only on a clean exit that printed "NAME: PASS"
check_log = status=$$?; grep -E '^($(2): |FATAL|poppy: error|Error)' $(1) || tail -20 $(1); \
    test $$status -eq 0 && grep -q '^$(2): PASS' $(1)

# Flush every scan chain of the netlist under check, at the lengths of the stitching report
# The shift runs in this simulator rather than in Verilator, which in zero delay lost 1 to 25 bits a chain
# where a chain passes between flops behind different clock gates. Here and in Icarus every chain gave its
# stitched length.
scan-sim: $(CHECK_NETLIST) $(SCAN_CHAINS_REPORT)
	@mkdir -p $(CHECK_LOGS)
	@if grep -vqE '^chain [0-9]+ clock [^ ]+ length [0-9]+ first [^ ]+ last [^ ]+$$' $(SCAN_CHAINS_REPORT); then \
	    echo "scan-sim: unread line in $(SCAN_CHAINS_REPORT)"; exit 1; fi
	$(SIM_GATES) --top scan_shift_tb $(CHECK_NETLIST) tb/scan_shift_tb.sv \
	    $$(awk '{ printf "+length%s=%s ", $$2, $$6 }' $(SCAN_CHAINS_REPORT)) > $(CHECK_LOGS)/scan_sim.log 2>&1; \
	    $(call check_log,$(CHECK_LOGS)/scan_sim.log,scan_shift)

# Reset the netlist under check from unknown state and watch its control outputs
xcheck: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	$(SIM_GATES) --top power_up_tb $(CHECK_NETLIST) tb/power_up_tb.sv > $(CHECK_LOGS)/xcheck.log 2>&1; \
	    $(call check_log,$(CHECK_LOGS)/xcheck.log,power_up)

# Measure the layout under check at the slow and the fast corner
measure: $(CHECK_DATABASE)
	@mkdir -p $(CHECK_LOGS)
	for corner in slow fast; do \
	    MEASURE_DATABASE=$(CHECK_DATABASE) MEASURE_CORNER=$$corner MEASURE_CLOCK_TREE=$(MEASURE_CLOCK_TREE) \
	        $(LAYOUT_RUN) scripts/measure.tcl > $(CHECK_LOGS)/measure_$$corner.log 2>&1; \
	    $(call check_log,$(CHECK_LOGS)/measure_$$corner.log,measure) || exit 1; \
	done

# Runs of the sign-off configuration's extra bench, on the RTL in the simulator. Coverage and mutants count
# them, but the sign-off's bench check runs only the twelve of the design description. A run passes on a
# clean exit whose last line is "BENCH PASS".
EXTRA_DESIGN ?= design.json
EXTRA_CASES ?= tests/cases
EXTRA_RUNS ?= servo_class_race servo_relock_take servo_late_slot0
extra-bench:
	@mkdir -p $(CHECK_LOGS)
	@files=$$(python3 scripts/design_files.py $(EXTRA_DESIGN)) || exit 1; status=0; \
	for run in $(EXTRA_RUNS); do \
	    log=$(CHECK_LOGS)/extra_bench_$$run.log; \
	    $(SIM_TOOL) sim --seed 1 --timescale 1ns/1ps --top cocoa_exc_tb $$files $(SRAM_MASTERS:%=tb/models/%.v) \
	        +test=$$run +cases=$(EXTRA_CASES) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "extra-bench: $$run PASS"; \
	    else echo "extra-bench: $$run FAIL (exit $$code)"; grep -m 5 -E 'ERROR|error' $$log; status=1; fi; \
	done; echo "extra-bench: status $$status"; exit $$status
