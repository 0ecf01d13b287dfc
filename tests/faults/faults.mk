# ==============================================================================
# faults.mk : planted faults and the checks that must catch them
# ==============================================================================

FAULTS        := tests/faults
FAULT_THREADS ?= 4

PLANTS := plant_slow_stage_placed plant_slow_stage_routed plant_lifted_sram plant_moved_ram_gate plant_west_pin \
          plant_cut_chain plant_pslverr_no_reset plant_short_arc

.PHONY: $(PLANTS) as_built_check_stages as_built_check_stages_routed \
        as_built_check_floorplan as_built_check_floorplan_routed as_built_check_views

# ------------------------------------------------------------------------------
# Planting
# ------------------------------------------------------------------------------

# Each fault damages a built file in place. The targets have no
# prerequisites, so that nothing is rebuilt over the damage.
$(PLANTS): export FLOW_THREADS := $(FAULT_THREADS)

plant_slow_stage_placed: export FAULT_CHECKPOINT := place_repair
plant_slow_stage_routed: export FAULT_CHECKPOINT := final

plant_slow_stage_placed plant_slow_stage_routed:
	@mkdir -p $(BUILD)/logs
	$(call layout,$(FAULTS)/slow_stage.tcl,$(BUILD)/logs/$@.log)
	@grep "^fault:" $(BUILD)/logs/$@.log

plant_lifted_sram:
	@mkdir -p $(BUILD)/logs
	$(call layout,$(FAULTS)/lift_sram.tcl,$(BUILD)/logs/$@.log)
	@grep "^fault:" $(BUILD)/logs/$@.log

plant_moved_ram_gate:
	@mkdir -p $(BUILD)/logs
	$(call layout,$(FAULTS)/move_ram_gate.tcl,$(BUILD)/logs/$@.log)
	@grep "^fault:" $(BUILD)/logs/$@.log

plant_west_pin:
	@mkdir -p $(BUILD)/logs
	$(call layout,$(FAULTS)/west_pin.tcl,$(BUILD)/logs/$@.log)
	@grep "^fault:" $(BUILD)/logs/$@.log

plant_cut_chain:
	tclsh $(FAULTS)/cut_chain.tcl $(FINAL).v

plant_pslverr_no_reset:
	tclsh $(FAULTS)/pslverr_no_reset.tcl $(FINAL).v

plant_short_arc:
	tclsh $(FAULTS)/short_arc.tcl $(VIEWS_DIR)/$(DESIGN)_ss.lib

# ------------------------------------------------------------------------------
# Checks on the files as built
# ------------------------------------------------------------------------------

# $(call as_built,check,built files,log,prefix)
# The built files are taken as they stand, whatever their times. On a failure
# the layout macro shows only the error, so the check's own lines follow it.
define as_built
	$(MAKE) --no-print-directory THREADS=$(FAULT_THREADS) $(addprefix -o ,$(2)) $(1) \
	  || { grep "^$(4)" $(3); exit 1; }
endef

as_built_check_stages:
	$(call as_built,check_stages,$(PLACED).odb,$(BUILD)/logs/check_stages.log,stage)

as_built_check_stages_routed:
	$(call as_built,check_stages_routed,$(FINAL).odb,$(BUILD)/logs/check_stages_routed.log,stage)

as_built_check_floorplan:
	$(call as_built,check_floorplan,$(PLACED).odb,$(BUILD)/logs/check_floorplan.log,floorplan:)

as_built_check_floorplan_routed:
	$(call as_built,check_floorplan_routed,$(FINAL).odb,$(BUILD)/logs/check_floorplan_routed.log,floorplan:)

# This check prints its own lines whether it passes or fails
as_built_check_views:
	$(MAKE) --no-print-directory THREADS=$(FAULT_THREADS) $(addprefix -o ,$(VIEW_FILES)) check_views
