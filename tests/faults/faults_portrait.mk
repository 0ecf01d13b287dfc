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

.PHONY: plant_eco3_ready_late plant_eco3_no_abandon plant_eco3_out_load

# The revision's H port closes its link only under the unit's reset
plant_eco3_ready_late:
	grep -q "h_ready    <= rst_n_pin & " $(ECO3_SRC)/rtl/fzm_h_port.sv
	sed -i "s/h_ready    <= rst_n_pin & /h_ready    <= /" $(ECO3_SRC)/rtl/fzm_h_port.sv

# The revision's H port never abandons an estimate
plant_eco3_no_abandon:
	grep -q "assign abandon = in_estimate" $(ECO3_SRC)/rtl/fzm_h_port.sv
	sed -i "s/assign abandon = in_estimate/assign abandon = 1'b0 \& in_estimate/" $(ECO3_SRC)/rtl/fzm_h_port.sv

# The revision's output register loads at the edge where the reset acts
plant_eco3_out_load:
	grep -q "assign out_load  = rst_n & " $(ECO3_SRC)/rtl/fzm_apply.sv
	sed -i "s/assign out_load  = rst_n & /assign out_load  = /" $(ECO3_SRC)/rtl/fzm_apply.sv
