# ECO layout pictures

ECO_PICTURES := doc/figures/routed_eco.png doc/figures/routed_eco_limiter.png
ECO_CHANGES := $(ECO_CHECK_LOGS)/eco_changes.txt

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES)

# List the cells that the ECO adds, with the instance count
$(ECO_CHANGES): $(ECO_BASE_DEF) $(ECO_CHECK_DEF) $(SRAM_LEFS) scripts/count_eco.py
	$(MAKE) eco-count

# Draw the ECO layout with its added cells picked out, whole and around the limiter
$(ECO_PICTURES) &: $(ECO_CHECK_DEF) $(ECO_CHANGES) $(SRAM_LEFS) flow/eco_picture.tcl flow/settings.tcl
	@mkdir -p $(@D) $(ECO_DIR)/logs
	ECO_DEF=$(ECO_CHECK_DEF) ECO_CHANGES=$(ECO_CHANGES) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/eco_picture.tcl > $(ECO_DIR)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	@grep '^eco_picture:' $(ECO_DIR)/logs/eco_picture.log
