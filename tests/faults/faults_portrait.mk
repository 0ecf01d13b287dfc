# ==============================================================================
# faults_portrait.mk : planted faults of the portrait and its ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Portrait derivative
# ------------------------------------------------------------------------------

.PHONY: plant_removed_island portrait_as_built_check_spares_routed portrait_check_scan

plant_removed_island: export FLOW_THREADS := $(FAULT_THREADS)
plant_removed_island: export FAULT_CHECKPOINT := final
plant_removed_island:
	@mkdir -p $(PT_BUILD)/logs
	BUILD_DIR=$(PT_BUILD) $(call layout,$(FAULTS)/remove_island.tcl,$(PT_BUILD)/logs/$@.log)
	@grep "^fault:" $(PT_BUILD)/logs/$@.log

portrait_as_built_check_spares_routed:
	$(MAKE) --no-print-directory THREADS=$(FAULT_THREADS) -o $(PT_FINAL).odb portrait_check_spares_routed

# The scan shift on the derivative's routed netlist as it stands
portrait_check_scan:
	$(PT_MAKE) check_scan

# ------------------------------------------------------------------------------
# Portrait ECO of release 1.5
# ------------------------------------------------------------------------------

.PHONY: plant_eco2_old_id plant_eco2_active

# The ECO's copy of the APB block keeps release 1.3's ID
plant_eco2_old_id:
	grep -q "32'h464D_0003" $(ECO2_SRC)/rtl/fzm_apb_regs.sv
	sed -i "s/32'h464D_0003/32'h464D_0002/" $(ECO2_SRC)/rtl/fzm_apb_regs.sv

# An active shape of a placed cell moved in the ECO's GDS
plant_eco2_active:
	$(PYTHON) $(FAULTS)/../masks/alter.py --gds $(ECO2_FINAL).gds --out $(ECO2_FINAL).gds --top $(DESIGN) --change active
