# ==============================================================================
# portrait.mk : the portrait derivative of release 1.4
# ==============================================================================

# The derivative has the function of release 1.3 in an outline of 1:1.5 turned
# upright. It is synthesized afresh from the patched copy of the sources that
# the ECO rules produce, with the base synthesis script and settings, and laid
# out by stage scripts of its own (flow/portrait/). No file that the base or
# the ECO reads is changed for it.
PORTRAIT    := $(DESIGN)_portrait
PT_BUILD    := build/$(PORTRAIT)
PT_RTL      := $(ECO_RTL)
PT_SOURCES  := $(ECO_SRC)/applied
PT_FINAL    := $(PT_BUILD)/final/final
PT_PLACED   := $(PT_BUILD)/place_repair/place_repair
PT_SETTINGS := flow/portrait/settings.tcl flow/settings.tcl

.PHONY: portrait_synth portrait_place portrait portrait_gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

portrait_synth: $(PT_BUILD)/synth/synth.v

$(PT_BUILD)/synth/synth.v: $(PT_SOURCES) constraints/func.sdc tools/synth.tcl $(PERIOD_STAMP)
	@mkdir -p $(PT_BUILD)/logs
	$(call synthesize,$(PT_BUILD)/synth,$(DESIGN),$(LANES),constraints/func.sdc,$(PT_RTL))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Stages whose script only sources the base's also depend on that script
PT_STAGES := floorplan pdn scan_swap place scan_stitch spares place_repair cts route

pt_previous_floorplan    := $(PT_BUILD)/synth/synth.v constraints/func.sdc flow/portrait/pins.tcl
pt_previous_pdn          := $(PT_BUILD)/floorplan/floorplan.odb flow/pdn.tcl
pt_previous_scan_swap    := $(PT_BUILD)/pdn/pdn.odb flow/scan_swap.tcl
pt_previous_place        := $(PT_BUILD)/scan_swap/scan_swap.odb flow/place.tcl
pt_previous_scan_stitch  := $(PT_BUILD)/place/place.odb
pt_previous_spares       := $(PT_BUILD)/scan_stitch/scan_stitch.odb
pt_previous_place_repair := $(PT_BUILD)/spares/spares.odb flow/place_repair.tcl constraints/place_windows.sdc
pt_previous_cts          := $(PT_BUILD)/place_repair/place_repair.odb constraints/flow.sdc
pt_previous_route        := $(PT_BUILD)/cts/cts.odb flow/route.tcl

define pt_stage_rule
portrait_$(1): $(PT_BUILD)/$(1)/$(1).odb

$(PT_BUILD)/$(1)/$(1).odb: $(pt_previous_$(1)) flow/portrait/$(1).tcl $(PT_SETTINGS) $(LAYOUT_HOOKS)
	@mkdir -p $(PT_BUILD)/logs
	@date +%s > $(PT_BUILD)/logs/$(1).start
	BUILD_DIR=$(PT_BUILD) $$(call layout,flow/portrait/$(1).tcl,$(PT_BUILD)/logs/$(1).log)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(PT_BUILD)/logs/$(1).start) )) s" | tee -a $(PT_BUILD)/logs/times.txt
endef

$(foreach stage,$(PT_STAGES),$(eval $(call pt_stage_rule,$(stage))))

portrait_place: $(PT_PLACED).odb

# The ECO stage writes the final database, DEF and netlist
portrait: $(PT_FINAL).odb

$(PT_FINAL).odb: $(PT_BUILD)/route/route.odb flow/portrait/eco.tcl flow/eco.tcl $(PT_SETTINGS) $(LAYOUT_HOOKS)
	@date +%s > $(PT_BUILD)/logs/eco.start
	BUILD_DIR=$(PT_BUILD) $(call layout,flow/portrait/eco.tcl,$(PT_BUILD)/logs/eco.log)
	@echo "eco $$(( $$(date +%s) - $$(cat $(PT_BUILD)/logs/eco.start) )) s" | tee -a $(PT_BUILD)/logs/times.txt

portrait_gds: $(PT_FINAL).gds

$(PT_FINAL).gds: $(PT_FINAL).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(PT_FINAL).def --top $(DESIGN) --out $@ > $(PT_BUILD)/logs/gds.log 2>&1 \
	  || { tail -5 $(PT_BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(PT_BUILD)/logs/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views as the base writes them, each corner, mode and grade in a session of
# its own, with the derivative's name on every file and library
PT_VIEWS_DIR   := $(PT_BUILD)/views
PT_VIEW_NAME   := $(PORTRAIT)
PT_SDC_VIEWS   := $(foreach name,$(SDC_NAMES),$(foreach corner,ss ff,$(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_$(name)_$(corner).sdc))
PT_MODE_VIEWS  := $(filter-out $(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_views_%,$(PT_SDC_VIEWS))
PT_VIEW_FILES  := $(addprefix $(PT_VIEWS_DIR)/$(PT_VIEW_NAME),.lef _ss.lib _ff.lib .v .spef .gds) $(PT_SDC_VIEWS)
PT_VIEW_DEPS   := $(PT_FINAL).odb flow/portrait/views.tcl $(PT_SETTINGS) constraints/views.sdc constraints/func.sdc

.PHONY: portrait_views

portrait_views: $(PT_VIEW_FILES)

$(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_ss.lib $(PT_VIEWS_DIR)/$(PT_VIEW_NAME).lef $(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_views_$(LAYOUT_GRADE)_ss.sdc &: $(PT_VIEW_DEPS)
	@mkdir -p $(PT_VIEWS_DIR)/logs
	BUILD_DIR=$(PT_BUILD) VIEWS_NAME=$(PT_VIEW_NAME) VIEWS_CORNER=ss VIEWS_GRADE=$(LAYOUT_GRADE) CORE_PERIOD=$(period_$(LAYOUT_GRADE)) VIEWS_DIR=$(PT_VIEWS_DIR) \
	  $(call layout,flow/portrait/views.tcl,$(PT_VIEWS_DIR)/logs/views_ss.log)

$(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_ff.lib $(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_views_$(LAYOUT_GRADE)_ff.sdc &: $(PT_VIEW_DEPS)
	@mkdir -p $(PT_VIEWS_DIR)/logs
	BUILD_DIR=$(PT_BUILD) VIEWS_NAME=$(PT_VIEW_NAME) VIEWS_CORNER=ff VIEWS_GRADE=$(LAYOUT_GRADE) CORE_PERIOD=$(period_$(LAYOUT_GRADE)) VIEWS_DIR=$(PT_VIEWS_DIR) \
	  $(call layout,flow/portrait/views.tcl,$(PT_VIEWS_DIR)/logs/views_ff.log)

$(PT_MODE_VIEWS): $(PT_VIEWS_DIR)/$(PT_VIEW_NAME)_%.sdc: $(PT_VIEW_DEPS) constraints/shift.sdc
	@mkdir -p $(PT_VIEWS_DIR)/logs
	BUILD_DIR=$(PT_BUILD) VIEWS_NAME=$(PT_VIEW_NAME) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_GRADE=$(word 2,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 3,$(subst _, ,$*)) CORE_PERIOD=$(period_$(word 2,$(subst _, ,$*))) VIEWS_DIR=$(PT_VIEWS_DIR) \
	  $(call layout,flow/portrait/views.tcl,$(PT_VIEWS_DIR)/logs/$*.log)

$(PT_VIEWS_DIR)/$(PT_VIEW_NAME).v $(PT_VIEWS_DIR)/$(PT_VIEW_NAME).spef: $(PT_VIEWS_DIR)/$(PT_VIEW_NAME)%: $(PT_FINAL).odb
	@mkdir -p $(PT_VIEWS_DIR)
	cp $(PT_FINAL)$* $@

$(PT_VIEWS_DIR)/$(PT_VIEW_NAME).gds: $(PT_FINAL).gds
	@mkdir -p $(PT_VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: portrait_check_floorplan portrait_check_floorplan_routed portrait_early

portrait_early: $(PT_PLACED).odb
	signoff run signoff/$(PORTRAIT).toml --early $(PT_PLACED).def --out build/signoff_early_portrait $(SIGNOFF_JOBS_FLAG)
	signoff run signoff/$(PORTRAIT)_g1100.toml --early $(PT_PLACED).def --out build/signoff_early_portrait_g1100 \
	  $(SIGNOFF_JOBS_FLAG)

portrait_check_floorplan: $(PT_PLACED).odb
	BUILD_DIR=$(PT_BUILD) $(call layout,scripts/portrait/check_floorplan.tcl,$(PT_BUILD)/logs/check_floorplan.log)
	@grep "^floorplan:" $(PT_BUILD)/logs/check_floorplan.log

portrait_check_floorplan_routed: $(PT_FINAL).odb
	BUILD_DIR=$(PT_BUILD) CHECK_DESIGN=final \
	  $(call layout,scripts/portrait/check_floorplan.tcl,$(PT_BUILD)/logs/check_floorplan_routed.log)
	@grep "^floorplan:" $(PT_BUILD)/logs/check_floorplan_routed.log

# The stage check reads the derivative's own stage table
PT_STAGES_TABLE := STAGE_TABLE=doc/stages_portrait.rst STAGE_SECTION=1 STAGE_SOURCE="the stage table of the portrait"
PT_STAGE_REPORT := doc/stage_slack_portrait.rst

.PHONY: portrait_check_stages portrait_check_stages_cts portrait_stage_report

portrait_check_stages: $(PT_PLACED).odb
	BUILD_DIR=$(PT_BUILD) $(PT_STAGES_TABLE) $(call layout,scripts/check_stages.tcl,$(PT_BUILD)/logs/check_stages.log)
	@grep "^stage" $(PT_BUILD)/logs/check_stages.log

portrait_stage_report: $(PT_FINAL).odb
	BUILD_DIR=$(PT_BUILD) $(PT_STAGES_TABLE) CHECK_DESIGN=final CHECK_REPORT=$(PT_STAGE_REPORT) \
	  $(call layout,scripts/check_stages.tcl,$(PT_BUILD)/logs/stage_report.log)
	@grep "^stage\|^clock" $(PT_BUILD)/logs/stage_report.log

# Views, own checks and reports that hold nothing of the outline run the
# base rules on the derivative's build, and must not rebuild its database.
# The base's view checks read the views by the base's file names, which a
# folder of links gives them.
PT_CHECKS     := build/checks_portrait
PT_VIEW_LINKS := $(PT_BUILD)/views_check
PT_MAKE       := $(MAKE) --no-print-directory BUILD=$(PT_BUILD) CHECKS=$(PT_CHECKS) RTL="$(PT_RTL)" \
                 SCAN_TRACE=tests/scan/scan_chains_spares.tcl \
                 -o $(PT_FINAL).odb -o $(PT_FINAL).gds

.PHONY: portrait_checks portrait_reports portrait_check_views portrait_picture portrait_function

# $(call pt_check_view,corner,side)
define pt_check_view
	BUILD_DIR=$(PT_BUILD) CHECK_CORNER=$(1) CHECK_SIDE=$(2) VIEWS_GRADE=$(LAYOUT_GRADE) \
	  CORE_PERIOD=$(period_$(LAYOUT_GRADE)) VIEWS_DIR=$(PT_VIEW_LINKS) \
	  $(call layout,scripts/check_views.tcl,$(PT_VIEW_LINKS)/check/$(2)_$(1).log)

endef

portrait_check_views: $(PT_VIEW_FILES)
	rm -rf $(PT_VIEW_LINKS) && mkdir -p $(PT_VIEW_LINKS)/check
	for file in $(notdir $(PT_VIEW_FILES)); do \
	  ln -s ../views/$$file $(PT_VIEW_LINKS)/$$(echo $$file | sed 's/^$(PT_VIEW_NAME)_\(func\|shift\|views\)/\1/; s/^$(PT_VIEW_NAME)/$(DESIGN)/'); \
	done
	$(foreach corner,ss ff,$(foreach side,flat model,$(call pt_check_view,$(corner),$(side))))
	@grep -h "^views:" $(PT_VIEW_LINKS)/check/model_ss.log $(PT_VIEW_LINKS)/check/model_ff.log
	@! grep -q "^views: FAIL" $(PT_VIEW_LINKS)/check/model_ss.log $(PT_VIEW_LINKS)/check/model_ff.log
	$(MAKE) --no-print-directory check_sdc_views VIEWS_DIR=$(PT_VIEW_LINKS) BUILD=$(PT_BUILD) -o $(PT_FINAL).odb \
	  $(addprefix -o ,$(VIEW_FILES:$(VIEWS_DIR)/%=$(PT_VIEW_LINKS)/%))

portrait_checks: portrait_views portrait_stage_report portrait_check_floorplan_routed portrait_check_views
	$(PT_MAKE) check_scan check_reset_x check_reset_x_netlist

portrait_reports: $(PT_FINAL).odb
	$(PT_MAKE) ram_gates hold_buffers clock_insertion scan_enable port_paths cell_count

# The bench of release 1.3 at both grades, against the derivative's
# configurations
portrait_function: $(ECO_SRC)/applied
	signoff run signoff/$(PORTRAIT).toml --only lock,design,bench --out build/signoff_function_portrait \
	  $(SIGNOFF_JOBS_FLAG)
	signoff run signoff/$(PORTRAIT)_g1100.toml --only lock,design,bench --out build/signoff_function_portrait_g1100 \
	  $(SIGNOFF_JOBS_FLAG)

# The stages on the placed design with its clock tree, judged by slack
portrait_check_stages_cts: $(PT_BUILD)/cts/cts.odb
	BUILD_DIR=$(PT_BUILD) $(PT_STAGES_TABLE) CHECK_DESIGN=cts \
	  $(call layout,scripts/check_stages.tcl,$(PT_BUILD)/logs/check_stages_cts.log)
	@grep "^stage\|^clock" $(PT_BUILD)/logs/check_stages_cts.log

portrait_picture: doc/layout_portrait.png

doc/layout_portrait.png: $(PT_FINAL).odb scripts/picture.py
	$(PYTHON) scripts/picture.py $(PT_FINAL).def $@ 800 > $(PT_BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(PT_BUILD)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

.PHONY: portrait_check_spares portrait_check_spares_routed

# $(call pt_check_spares,stage,log,plan,build)
define pt_check_spares
	BUILD_DIR=$(or $(4),$(PT_BUILD)) CHECK_DESIGN=$(1) $(if $(3),SPARE_PLAN=$(3)) \
	  $(call layout_report,scripts/portrait/check_spares.tcl,$(2),spares:)
	@grep -q "^spares: PASS" $(2)
endef

portrait_check_spares: $(PT_PLACED).odb
	$(call pt_check_spares,place_repair,$(PT_BUILD)/logs/check_spares.log)

portrait_check_spares_routed: $(PT_FINAL).odb
	$(call pt_check_spares,final,$(PT_BUILD)/logs/check_spares_routed.log)

# ------------------------------------------------------------------------------
# Part A as signed off
# ------------------------------------------------------------------------------

.PHONY: portrait_frozen portrait_frozen_routed

# Build inputs and placed database of part A, against the checksums of the
# commit and build on which it was signed off
portrait_frozen: $(PT_PLACED).odb
	tclsh tests/frozen/check_frozen.tcl tests/frozen/part_a.sha256

# Its routed DEF and GDS, which the ECO's plan was made on
portrait_frozen_routed: $(PT_FINAL).gds
	tclsh tests/frozen/check_frozen.tcl tests/frozen/part_a_routed.sha256

# Threshold-voltage counts through the clock tree stage, run again in a
# scratch folder from the placed database
.PHONY: portrait_vt_trace

portrait_vt_trace: $(PT_PLACED).odb
	rm -rf build/vt_trace && mkdir -p build/vt_trace/place_repair
	cp $(PT_PLACED).odb build/vt_trace/place_repair/
	BUILD_DIR=build/vt_trace $(call layout_report,scripts/portrait/vt_trace.tcl,build/vt_trace/trace.log,vt:)
