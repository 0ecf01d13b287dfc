# ==============================================================================
# portrait_eco2.mk : metal-only ECO of release 1.5 on the portrait
# ==============================================================================

# Part A is the portrait with spare cells (portrait.mk). The change of the
# ECO's revision is a patch set in eco/eco2 on a copy of release 1.3's
# patched sources, and its layout is made on part A's routed, filled
# database with the spares of the plan, in metal and vias alone.
ECO2        := $(DESIGN)_portrait_eco2
ECO2_BUILD  := build/$(ECO2)
ECO2_SRC    := $(ECO2_BUILD)/src
ECO2_RTL    := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_FINAL  := $(ECO2_BUILD)/final/final
ECO2_PLAN   := flow/portrait_eco2/plan.tcl
ECO2_PATCHES := eco/rtl.patch eco/verification.patch eco/eco2/rtl.patch eco/eco2/verification.patch

.PHONY: eco2_src eco2_synth eco2_route eco2 eco2_gds eco2_views eco2_masks eco2_function

# ------------------------------------------------------------------------------
# Sources and reference netlist
# ------------------------------------------------------------------------------

eco2_src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl model tb tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(ECO2_RTL): $(ECO2_SRC)/applied

# The patched sources with the base script, as sign-off's reference for
# the ECO's routed netlist
eco2_synth: $(ECO2_BUILD)/synth/synth.v

$(ECO2_BUILD)/synth/synth.v: $(ECO2_SRC)/applied constraints/func.sdc tools/synth.tcl $(PERIOD_STAMP)
	@mkdir -p $(ECO2_BUILD)/logs
	$(call synthesize,$(ECO2_BUILD)/synth,$(DESIGN),$(LANES),constraints/func.sdc,$(ECO2_RTL))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Connections and routing of the changed nets in a scratch session, with
# every other net held
eco2_route: $(ECO2_BUILD)/eco/routed.def

$(ECO2_BUILD)/eco/routed.def: $(PT_FINAL).odb flow/portrait_eco2/route.tcl $(ECO2_PLAN) $(PT_SETTINGS) $(LAYOUT_HOOKS)
	@mkdir -p $(ECO2_BUILD)/logs
	BUILD_DIR=$(ECO2_BUILD) ECO_START_DEF=$(PT_FINAL).def \
	  $(call layout,flow/portrait_eco2/route.tcl,$(ECO2_BUILD)/logs/route.log)
	@grep "^eco:" $(ECO2_BUILD)/logs/route.log | grep -v "new net"

# The routed nets spliced into part A's DEF, then the database, netlist,
# parasitics and reports
eco2: $(ECO2_FINAL).odb

$(ECO2_FINAL).def: $(ECO2_BUILD)/eco/routed.def flow/portrait_eco2/splice.tcl
	@mkdir -p $(ECO2_BUILD)/final
	tclsh flow/portrait_eco2/splice.tcl $(PT_FINAL).def $< $(ECO2_BUILD)/eco/nets.txt $@

$(ECO2_FINAL).odb: $(ECO2_FINAL).def flow/portrait_eco2/final.tcl $(PT_SETTINGS) $(LAYOUT_HOOKS)
	BUILD_DIR=$(ECO2_BUILD) $(call layout,flow/portrait_eco2/final.tcl,$(ECO2_BUILD)/logs/final.log)

eco2_gds: $(ECO2_FINAL).gds

$(ECO2_FINAL).gds: $(ECO2_FINAL).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO2_FINAL).def --top $(DESIGN) --out $@ > $(ECO2_BUILD)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO2_BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO2_BUILD)/logs/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The portrait's view rules on the ECO's build, with the level's name on
# every file and library
ECO2_MAKE := $(MAKE) --no-print-directory PT_BUILD=$(ECO2_BUILD) PT_VIEW_NAME=$(ECO2) \
             PT_CHECKS=build/checks_portrait_eco2 PT_RTL="$(ECO2_RTL)" -o $(ECO2_FINAL).odb -o $(ECO2_FINAL).gds

# The portrait's rules see the ECO's database as old, so that they never
# make it again, and would then keep views older than it: each new
# database makes them all again behind a stamp
eco2_views: $(ECO2_BUILD)/views/made

$(ECO2_BUILD)/views/made: $(ECO2_FINAL).gds $(ECO2_FINAL).odb flow/portrait/views.tcl constraints/views.sdc \
                          constraints/func.sdc constraints/shift.sdc
	$(ECO2_MAKE) -B portrait_views
	touch $@

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: eco2_check_spares eco2_checks eco2_reports eco2_stage_report eco2_as_built_masks

# The mask report against part A's GDS: any change below M1 fails
eco2_masks: $(ECO2_FINAL).gds $(PT_FINAL).gds
	$(PYTHON) scripts/mask_compare.py --before $(PT_FINAL).gds --after $(ECO2_FINAL).gds --top $(DESIGN) \
	  --out $(ECO2_BUILD)/final/masks.txt > $(ECO2_BUILD)/logs/masks.log 2>&1; status=$$?; \
	  grep " changed$$" $(ECO2_BUILD)/final/masks.txt; tail -1 $(ECO2_BUILD)/final/masks.txt; [ $$status -eq 0 ]

eco2_as_built_masks:
	$(MAKE) --no-print-directory -o $(ECO2_FINAL).gds -o $(PT_FINAL).gds -o $(ECO2_FINAL).odb -o $(PT_FINAL).odb eco2_masks

# The spares of the plan are off their tie nets by design
eco2_check_spares: $(ECO2_FINAL).odb
	$(call pt_check_spares,final,$(ECO2_BUILD)/logs/check_spares.log,$(ECO2_PLAN),$(ECO2_BUILD))

# The portrait's stage table at 0.909 ns, on the ECO's database
eco2_stage_report: $(ECO2_FINAL).odb
	BUILD_DIR=$(ECO2_BUILD) $(PT_STAGES_TABLE) CHECK_DESIGN=final CHECK_REPORT=doc/stage_slack_portrait_eco2.rst \
	  $(call layout,scripts/check_stages.tcl,$(ECO2_BUILD)/logs/stage_report.log)
	@grep "^stage\|^clock" $(ECO2_BUILD)/logs/stage_report.log

eco2_checks: eco2_views eco2_masks eco2_check_spares eco2_busy
	$(ECO2_MAKE) portrait_check_floorplan_routed portrait_check_views
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) CHECKS=build/checks_portrait_eco2 RTL="$(ECO2_RTL)" \
	  SCAN_TRACE=tests/scan/scan_chains_spares.tcl -o $(ECO2_FINAL).odb -o $(ECO2_FINAL).gds check_scan check_reset_x check_reset_x_netlist

eco2_reports: $(ECO2_FINAL).odb
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) CHECKS=build/checks_portrait_eco2 RTL="$(ECO2_RTL)" \
	  -o $(ECO2_FINAL).odb -o $(ECO2_FINAL).gds ram_gates hold_buffers clock_insertion scan_enable port_paths cell_count

# The patched bench at both grades
eco2_function: $(ECO2_SRC)/applied
	signoff run signoff/$(ECO2).toml --only lock,design,bench --out build/signoff_function_eco2 $(SIGNOFF_JOBS_FLAG)
	signoff run signoff/$(ECO2)_g1100.toml --only lock,design,bench --out build/signoff_function_eco2_g1100 \
	  $(SIGNOFF_JOBS_FLAG)

# ------------------------------------------------------------------------------
# Busy hand-over at the status snapshot
# ------------------------------------------------------------------------------

# The bench's runs in a wrapper that probes the snapshot's load strobe, the
# busy term it loads and the last filter row written, which sign-off's
# bench cannot reach since it also runs on the routed netlist
ECO2_BUSY       := build/checks_portrait_eco2/busy
ECO2_BUSY_FILES := $(ECO2_RTL) $(addprefix $(ECO2_SRC)/,tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
                   tests/models/ICGx4_ASAP7_75t_L.sv model/fzm_model_pkg.sv tb/fzm_tb_pkg.sv tb/fzm_tb_reference_pkg.sv \
                   tb/fzm_tb.sv tests/eco2_busy/fzm_busy_tb.sv)
ECO2_RUNS       := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "~") \
                     for run in json.load(open("design_eco2.json"))["bench"]["plusargs"]))')

# $(call eco2_busy_run,plusargs with ~ for spaces)
define eco2_busy_run
	$(call simulate,$(ECO2_BUSY)/$(subst +,_,$(subst =,_,$(subst ~,,$(1)))),fzm_busy_tb,$(ECO2_BUSY_FILES),$(subst ~, ,$(1)))
	@grep -h "busy checked" $(ECO2_BUSY)/$(subst +,_,$(subst =,_,$(subst ~,,$(1))))/sim.log

endef

.PHONY: eco2_busy

eco2_busy: $(ECO2_SRC)/applied
	rm -rf $(ECO2_BUSY)
	$(foreach run,$(ECO2_RUNS),$(call eco2_busy_run,$(run)))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: portrait_picture_spares eco2_picture

ECO2_USED := $(shell sed -n '/^set eco_spares {/,/^}/p' $(ECO2_PLAN) | awk 'NF > 1 && $$1 ~ /^spare_/ {print $$1}')

portrait_picture_spares: doc/layout_spares.png

doc/layout_spares.png: $(PT_FINAL).odb scripts/portrait/picture_spares.py
	$(PYTHON) scripts/portrait/picture_spares.py $(PT_FINAL).def $@ 600 > $(PT_BUILD)/logs/picture_spares.log 2>&1 \
	  || { tail -5 $(PT_BUILD)/logs/picture_spares.log; exit 1; }
	@grep "^picture:" $(PT_BUILD)/logs/picture_spares.log

eco2_picture: doc/layout_eco2.png

doc/layout_eco2.png: $(ECO2_FINAL).odb scripts/portrait/picture_spares.py $(ECO2_PLAN)
	$(PYTHON) scripts/portrait/picture_spares.py $(ECO2_FINAL).def $@ 600 "$(ECO2_USED)" > $(ECO2_BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO2_BUILD)/logs/picture.log; exit 1; }
	@grep "^picture:" $(ECO2_BUILD)/logs/picture.log
