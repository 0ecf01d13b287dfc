# ==============================================================================
# Makefile : fuzhou_mmse synthesis, layout and checks
# ==============================================================================

DESIGN  := fuzhou_mmse
LANES   ?= 3
THREADS ?= 8
BUILD   := build/$(DESIGN)
SIGNOFF := signoff run signoff/$(DESIGN).toml
GRADE   := signoff run signoff/$(DESIGN)_g1100.toml
PYTHON  ?= python3

# Sign-off holds every view of the layout in memory at once. With 14 cores
# run 4 took about 7 GB.
SIGNOFF_CORES ?= 14

# Jobs of the sign-off checks that CI runs, where set
SIGNOFF_JOBS_FLAG = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include tools/report.mk

export BUILD_DIR    := $(BUILD)
export FLOW_THREADS := $(THREADS)

# The layout is built for the 1.1 GHz grade, and the same database is signed
# off at both grades. The period in ps reaches every constraint file.
export CORE_PERIOD ?= 909

# Synthesis is redone when the period changes
PERIOD_STAMP := $(BUILD)/core_period.txt
$(shell mkdir -p $(BUILD) && \
  { [ "$$(cat $(PERIOD_STAMP) 2>/dev/null)" = "$(CORE_PERIOD)" ] || echo "$(CORE_PERIOD)" > $(PERIOD_STAMP); })

.PHONY: all ci pins synth floorplan pdn scan_swap place scan_stitch place_repair \
        cts route eco gds picture signoff \
        equivalence early check_floorplan check_stages check_stages_synth check_stages_cts check_stages_routed stage_report \
        check_floorplan_routed hold_buffers ram_gates clock_insertion scan_enable port_paths sram_write_hold cell_count function clean
.DELETE_ON_ERROR:

all: place_repair

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(RTL) constraints/func.sdc tools/synth.tcl $(PERIOD_STAMP)
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/synth.start
	$(call synthesize,$(BUILD)/synth,$(DESIGN),$(LANES),constraints/func.sdc,$(RTL))
	@echo "synth $$(( $$(date +%s) - $$(cat $(BUILD)/logs/synth.start) )) s" | tee -a $(BUILD)/logs/times.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage starts from the checkpoint of the one before
STAGES := floorplan pdn scan_swap place scan_stitch place_repair cts route

previous_floorplan    := $(BUILD)/synth/synth.v constraints/func.sdc
previous_pdn          := $(BUILD)/floorplan/floorplan.odb
previous_scan_swap    := $(BUILD)/pdn/pdn.odb
previous_place        := $(BUILD)/scan_swap/scan_swap.odb
previous_scan_stitch  := $(BUILD)/place/place.odb
previous_place_repair := $(BUILD)/scan_stitch/scan_stitch.odb constraints/place_windows.sdc
previous_cts          := $(BUILD)/place_repair/place_repair.odb constraints/flow.sdc
previous_route        := $(BUILD)/cts/cts.odb

define stage_rule
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/$(1).odb: $(previous_$(1)) flow/$(1).tcl flow/settings.tcl $(LAYOUT_HOOKS)
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/$(1).start
	$$(call layout,flow/$(1).tcl,$(BUILD)/logs/$(1).log)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/logs/$(1).start) )) s" | tee -a $(BUILD)/logs/times.txt
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# ------------------------------------------------------------------------------
# ECO and final views
# ------------------------------------------------------------------------------

# The ECO stage writes the final database, DEF and netlist
FINAL := $(BUILD)/final/final

eco: $(FINAL).odb

$(FINAL).odb: $(BUILD)/route/route.odb flow/eco.tcl flow/settings.tcl $(LAYOUT_HOOKS)
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/eco.start
	$(call layout,flow/eco.tcl,$(BUILD)/logs/eco.log)
	@echo "eco $$(( $$(date +%s) - $$(cat $(BUILD)/logs/eco.start) )) s" | tee -a $(BUILD)/logs/times.txt

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).odb flow/gds.py
	@date +%s > $(BUILD)/logs/gds.start
	$(PYTHON) flow/gds.py --def $(FINAL).def --top $(DESIGN) --out $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/logs/gds.log
	@echo "gds $$(( $$(date +%s) - $$(cat $(BUILD)/logs/gds.start) )) s" | tee -a $(BUILD)/logs/times.txt

picture: doc/layout.png

doc/layout.png: $(FINAL).odb scripts/picture.py
	$(PYTHON) scripts/picture.py $(FINAL).def $@ 800 > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/picture.log; exit 1; }

# The pin positions of release 1.0, which every later layout keeps, are
# generated from the committed abstract (views/), whose pins stay where they
# are
pins:
	tclsh scripts/pins_from_lef.tcl views/$(DESIGN).lef flow/pins.tcl 1.0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Abstract, timing models, netlist, parasitics, constraints and GDS of the
# routed macro. Each corner's model is written in a session of its own, and
# so are the constraints of each mode and corner, written out as that session
# holds them.
VIEWS_DIR  ?= $(BUILD)/views

# Grades by their core period in ps. The layout is built for the last, and
# the timing models, which do not depend on the period, are written with it.
GRADES       := g1000 g1100
period_g1000 := 1000
period_g1100 := 909
LAYOUT_GRADE := g1100

SDC_NAMES  := $(foreach mode,func shift,$(addprefix $(mode)_,$(GRADES))) views_$(LAYOUT_GRADE)
SDC_VIEWS  := $(foreach name,$(SDC_NAMES),$(foreach corner,ss ff,$(VIEWS_DIR)/$(name)_$(corner).sdc))
MODE_VIEWS := $(filter-out $(VIEWS_DIR)/views_%,$(SDC_VIEWS))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _ss.lib _ff.lib .v .spef .gds) $(SDC_VIEWS)
VIEW_DEPS  := $(FINAL).odb flow/views.tcl flow/settings.tcl constraints/views.sdc constraints/func.sdc

.PHONY: views check_views check_sdc_views

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/views_$(LAYOUT_GRADE)_ss.sdc &: $(VIEW_DEPS)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_CORNER=ss VIEWS_GRADE=$(LAYOUT_GRADE) CORE_PERIOD=$(period_$(LAYOUT_GRADE)) VIEWS_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/views_ss.log)

$(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/views_$(LAYOUT_GRADE)_ff.sdc &: $(VIEW_DEPS)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_CORNER=ff VIEWS_GRADE=$(LAYOUT_GRADE) CORE_PERIOD=$(period_$(LAYOUT_GRADE)) VIEWS_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/views_ff.log)

# A view's name holds its mode, grade and corner
$(MODE_VIEWS): $(VIEWS_DIR)/%.sdc: $(VIEW_DEPS) constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_GRADE=$(word 2,$(subst _, ,$*)) VIEWS_CORNER=$(word 3,$(subst _, ,$*)) \
	  CORE_PERIOD=$(period_$(word 2,$(subst _, ,$*))) VIEWS_DIR=$(VIEWS_DIR) \
	  $(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/$*.log)

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/$(DESIGN)%: $(FINAL).odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL)$* $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Flat timing of the routed netlist against the models, at each corner
# $(call check_view,corner,side)
define check_view
	CHECK_CORNER=$(1) CHECK_SIDE=$(2) VIEWS_GRADE=$(LAYOUT_GRADE) CORE_PERIOD=$(period_$(LAYOUT_GRADE)) \
	  VIEWS_DIR=$(VIEWS_DIR) $(call layout,scripts/check_views.tcl,$(VIEWS_DIR)/check/$(2)_$(1).log)

endef

check_views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)/check
	$(foreach corner,ss ff,$(foreach side,flat model,$(call check_view,$(corner),$(side))))
	@grep -h "^views:" $(VIEWS_DIR)/check/model_ss.log $(VIEWS_DIR)/check/model_ff.log
	@! grep -q "^views: FAIL" $(VIEWS_DIR)/check/model_ss.log $(VIEWS_DIR)/check/model_ff.log

# The hand-off netlist and parasitics timed with each source constraint file
# and again with its written view, one session each, per mode, grade and
# corner
SDC_LOGS := $(foreach name,$(SDC_NAMES),$(foreach corner,ss ff,$(VIEWS_DIR)/check/sdc_$(name)_$(corner)_written.log))

# $(call check_sdc_view,mode_grade,corner)
define check_sdc_view
	$(foreach side,source written,CHECK_MODE=$(word 1,$(subst _, ,$(1))) CHECK_GRADE=$(word 2,$(subst _, ,$(1))) \
	  CORE_PERIOD=$(period_$(word 2,$(subst _, ,$(1)))) CHECK_CORNER=$(2) CHECK_SIDE=$(side) VIEWS_DIR=$(VIEWS_DIR) \
	  $(call layout,scripts/check_sdc_views.tcl,$(VIEWS_DIR)/check/sdc_$(1)_$(2)_$(side).log)
	)

endef

check_sdc_views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)/check
	@rm -f $(SDC_LOGS)
	$(foreach name,$(SDC_NAMES),$(foreach corner,ss ff,$(call check_sdc_view,$(name),$(corner))))
	@grep -h "^sdc:" $(SDC_LOGS)
	@! grep -q "^sdc: FAIL" $(SDC_LOGS)
	@! grep -L "^sdc: pass" $(SDC_LOGS) | grep .

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

PLACED := $(BUILD)/place_repair/place_repair

equivalence: $(PLACED).odb
	$(call prove_equal,$$(readlink -f $(BUILD))/equivalence,$(PLACED).v,$(BUILD)/synth/stages,$(RTL))

early: $(PLACED).odb
	$(SIGNOFF) --early $(PLACED).def $(SIGNOFF_JOBS_FLAG)
	$(GRADE) --early $(PLACED).def --out build/signoff_early_g1100 $(SIGNOFF_JOBS_FLAG)

check_floorplan: $(PLACED).odb
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log)
	@grep "^floorplan:" $(BUILD)/logs/check_floorplan.log

check_stages: $(PLACED).odb
	$(call layout,scripts/check_stages.tcl,$(BUILD)/logs/check_stages.log)
	@grep "^stage" $(BUILD)/logs/check_stages.log

check_stages_synth: export CHECK_DESIGN := synth
check_stages_synth: $(BUILD)/synth/synth.v
	$(call layout,scripts/check_stages.tcl,$(BUILD)/logs/check_stages_synth.log)
	@grep "^stage" $(BUILD)/logs/check_stages_synth.log

# The placed design with its clock tree, judged by slack
check_stages_cts: export CHECK_DESIGN := cts
check_stages_cts: $(BUILD)/cts/cts.odb
	$(call layout,scripts/check_stages.tcl,$(BUILD)/logs/check_stages_cts.log)
	@grep "^stage\|^clock" $(BUILD)/logs/check_stages_cts.log

check_floorplan_routed: export CHECK_DESIGN := final
check_floorplan_routed: $(FINAL).odb
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_routed.log)
	@grep "^floorplan:" $(BUILD)/logs/check_floorplan_routed.log

check_stages_routed: export CHECK_DESIGN := final
check_stages_routed: $(FINAL).odb
	$(call layout,scripts/check_stages.tcl,$(BUILD)/logs/check_stages_routed.log)
	@grep "^stage\|^clock" $(BUILD)/logs/check_stages_routed.log

# Placed cells and their area, of the routed design or of CHECK_DESIGN
cell_count: $(FINAL).odb
	$(call layout,scripts/cell_count.tcl,$(BUILD)/logs/cell_count.log)
	@grep "^cells:" $(BUILD)/logs/cell_count.log

# Hold buffers of the routed design by what they drive
hold_buffers: $(FINAL).odb
	$(call layout,scripts/hold_buffers.tcl,$(BUILD)/logs/hold_buffers.log)
	@grep "^hold:" $(BUILD)/logs/hold_buffers.log

# Insertion delay of each clock at SS and at FF, each corner in a session
# of its own
clock_insertion: $(FINAL).odb
	CORNER=ss $(call layout,scripts/clock_insertion.tcl,$(BUILD)/logs/clock_insertion_ss.log)
	CORNER=ff $(call layout,scripts/clock_insertion.tcl,$(BUILD)/logs/clock_insertion_ff.log)
	@grep -h "^insertion:" $(BUILD)/logs/clock_insertion_ss.log $(BUILD)/logs/clock_insertion_ff.log

# Paths and transitions of scan_en in the shift mode, each corner in a
# session of its own (SPEF_SS and SPEF_FF may name other parasitics)
scan_enable: $(FINAL).odb
	CORNER=ss $(if $(SPEF_SS),SPEF=$(SPEF_SS)) $(call layout,scripts/scan_enable.tcl,$(BUILD)/logs/scan_enable_ss.log)
	CORNER=ff $(if $(SPEF_FF),SPEF=$(SPEF_FF)) $(call layout,scripts/scan_enable.tcl,$(BUILD)/logs/scan_enable_ff.log)
	@grep -h "^scan_en:" $(BUILD)/logs/scan_enable_ss.log $(BUILD)/logs/scan_enable_ff.log

# Hold into SRAM write data at FF: the tree stage and the routed stage with
# the placement estimate, the routed and final stages extracted
# $(call write_hold,stage,parasitics)
define write_hold
	CHECK_DESIGN=$(1) PARASITICS=$(2) CORNER=ff \
	  $(call layout,scripts/sram_write_hold.tcl,$(BUILD)/logs/write_hold_$(1)_$(2).log)

endef

WRITE_HOLD_RUNS := cts_estimate route_estimate route_extracted final_extracted

sram_write_hold: $(FINAL).odb
	$(foreach run,$(WRITE_HOLD_RUNS),$(call write_hold,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run)))))
	@grep -h "^write_hold:" $(foreach run,$(WRITE_HOLD_RUNS),$(BUILD)/logs/write_hold_$(run).log)

# Enable slack, delay and clock arrival of each SRAM clock gate, routed
ram_gates: $(FINAL).odb
	$(call layout,scripts/ram_gates.tcl,$(BUILD)/logs/ram_gates.log)
	@grep "^ram_gates:" $(BUILD)/logs/ram_gates.log

# Setup slack of the H and vector input ports, routed, at SS
port_paths: $(FINAL).odb
	$(call layout,scripts/port_paths.tcl,$(BUILD)/logs/port_paths.log)
	@grep "^ports:" $(BUILD)/logs/port_paths.log

# The routed stage check, which also writes the stage slack report when
# every stage passes
STAGE_REPORT ?= doc/stage_slack.rst

stage_report: export CHECK_DESIGN := final
stage_report: export CHECK_REPORT := $(STAGE_REPORT)
stage_report: $(FINAL).odb
	$(call layout,scripts/check_stages.tcl,$(BUILD)/logs/stage_report.log)
	@grep "^stage\|^clock" $(BUILD)/logs/stage_report.log

# The grade's bench runs clk at 0.909 ns
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants $(SIGNOFF_JOBS_FLAG)
	$(GRADE) --only lock,design,bench --out build/signoff_function_g1100 $(SIGNOFF_JOBS_FLAG)

# The whole flow again from synthesis, the portrait with spare cells (part A)
# and the link repairs of release 1.6, then every check of sign-off in the six
# configurations, four at a time, and the own checks of the three databases.
# The ECOs of releases 1.3 and 1.5 stay buildable from their rules here, and
# their release build is that of commit 226c778.
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_g1100 $(DESIGN)_portrait $(DESIGN)_portrait_g1100 \
                   $(DESIGN)_portrait_eco3 $(DESIGN)_portrait_eco3_g1100
SIGNOFF_AT_ONCE := 4

run_signoff_%:
	signoff run signoff/$*.toml -j $$(( $(SIGNOFF_CORES) / $(SIGNOFF_AT_ONCE) ))

signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(PT_BUILD) $(ECO2_BUILD) $(ECO3_BUILD)
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory portrait_gds portrait_views
	$(MAKE) --no-print-directory eco3_gds eco3_views
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_AT_ONCE) $(addprefix run_signoff_,$(SIGNOFF_CONFIGS))
	$(MAKE) --no-print-directory check_floorplan_routed stage_report check_views check_sdc_views check_scan check_reset_x \
	  check_reset_x_netlist ram_gates hold_buffers clock_insertion scan_enable port_paths
	$(MAKE) --no-print-directory portrait_checks portrait_reports portrait_check_spares_routed portrait_frozen \
	  portrait_frozen_routed
	$(MAKE) --no-print-directory eco3_checks eco3_reports eco3_busy

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI runs in lanes side by side, each a chain of steps that stops at its
# first failure. The lanes read release 1.3's and release 1.6's patched
# sources, which are made first. The layouts and the equivalence proof keep the thread count of
# the release builds, since the placed databases of the base and of part A
# are held to those of their releases, and the sign-off checks get four jobs
# each.
CI_LANES               := base portrait eco3 bench portrait_bench eco3_bench
ci_lane_base           := place_repair frozen check_floorplan early check_scan equivalence
ci_lane_portrait       := portrait_place portrait_frozen portrait_check_spares portrait_check_floorplan portrait_early
ci_lane_eco3           := eco3_early
ci_lane_bench          := function
ci_lane_portrait_bench := portrait_function check_reset_x
ci_lane_eco3_bench     := eco3_function eco3_busy
CI_SETTINGS        := THREADS=8 SIGNOFF_JOBS=4
CI_DIR             := build/ci

.PHONY: frozen $(addprefix ci_lane_,$(CI_LANES))

# Every build input of release 1.3 and the base's placed database, against
# the checksums taken from that release's commit and its build
frozen: $(PLACED).odb
	tclsh tests/frozen/check_frozen.tcl tests/frozen/release_1_3.sha256

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory eco1_src eco3_src > $(CI_DIR)/sources.log 2>&1 || { cat $(CI_DIR)/sources.log; exit 1; }
	-@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci_lane_,$(CI_LANES))
	@steps="$(foreach lane,$(CI_LANES),$(ci_lane_$(lane)))"; passed=0; failed=0; \
	for step in $$steps; do \
	  if [ -f $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "ci: $$step did not pass"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	[ $$failed -eq 0 ]

$(addprefix ci_lane_,$(CI_LANES)): ci_lane_%:
	@for step in $(ci_lane_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CI_SETTINGS) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    touch $(CI_DIR)/$$step.pass; \
	    echo "ci: pass  $$step, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: FAIL  $$step, $$(( $$(date +%s) - start )) s"; \
	    tail -40 $(CI_DIR)/$$step.log; \
	    exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------

# The routed netlist once the ECO stage has written it, else the placed one
CHECKS        := build/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL).v) $(PLACED).v)
SCAN_TRACE    ?= tests/scan/scan_chains.tcl
CELL_MODELS   := $(addprefix $(CHECKS)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v)
GATE_MODELS   := $(CELL_MODELS) tb/models/fakeram_256x128.sv

.PHONY: check_scan check_reset_x check_reset_x_netlist

$(CELL_MODELS) &: tests/cell_models.sh
	tests/cell_models.sh $(CHECKS)/cells

check_scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	tclsh $(SCAN_TRACE) $(CHECK_NETLIST) $(CHECKS)/scan
	$(call simulate,$(CHECKS)/scan,fzm_scan_tb,$(GATE_MODELS) $(CHECK_NETLIST) tests/scan/fzm_scan_tb.sv,+chains=$(CHECKS)/scan/chains.txt)
	@grep "^scan:" $(CHECKS)/scan/sim.log
	@grep -q "^scan: pass" $(CHECKS)/scan/sim.log

check_reset_x:
	$(call simulate,$(CHECKS)/reset_x,fzm_reset_x_tb,$(RTL) tb/models/*.sv tests/models/*.sv tests/reset_x/fzm_reset_x_tb.sv,)
	@grep "^reset_x:" $(CHECKS)/reset_x/sim.log
	@grep -q "^reset_x: pass" $(CHECKS)/reset_x/sim.log

check_reset_x_netlist: $(CELL_MODELS)
	$(call simulate,$(CHECKS)/reset_x_netlist,fzm_reset_x_tb,$(GATE_MODELS) $(CHECK_NETLIST) tests/reset_x/fzm_reset_x_tb.sv,)
	@grep "^reset_x:" $(CHECKS)/reset_x_netlist/sim.log
	@grep -q "^reset_x: pass" $(CHECKS)/reset_x_netlist/sim.log

include tests/faults/faults.mk
include tests/faults/faults_portrait.mk

# ------------------------------------------------------------------------------
# ECO of release 1.3
# ------------------------------------------------------------------------------

# The frozen design above stays as it is. The patches in eco/ apply to a copy
# of its sources, which is synthesized following the base synthesis and laid
# into the routed database of the base by a script of its own.
ECO_BUILD   := build/$(DESIGN)_eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_FROZEN  := $(RTL) $(wildcard model/*.sv tb/*.sv tb/models/*.sv tests/accuracy/* tests/models/*.sv)
ECO_FINAL   := $(ECO_BUILD)/final/final

.PHONY: eco1_src eco1_synth eco1_difference eco1_netlist eco1_update eco1_route eco1 eco1_gds eco1_views

eco1_src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied

# The base synthesis again with its choices written, which must give the base
# netlist byte for byte, then the patched copy following those choices
eco1_synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/base_synth/synth.v: $(BUILD)/synth/synth.v tools/synth_eco.tcl
	$(call synthesize_following,base,$(ECO_BUILD)/base_synth,$(ECO_BUILD)/base_synth/choices.txt,constraints/func.sdc,$(RTL))
	cmp $@ $(BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/base_synth/synth.v $(ECO_SRC)/applied
	$(call synthesize_following,patched,$(ECO_BUILD)/synth,$(ECO_BUILD)/base_synth/choices.txt,constraints/func.sdc,$(ECO_RTL))

# Cells of the base netlist that the ECO netlist keeps, changes and adds
eco1_difference: $(ECO_BUILD)/synth/synth.v
	@mkdir -p $(ECO_BUILD)/logs
	BASE_NETLIST=$(BUILD)/synth/synth.v ECO_NETLIST=$(ECO_BUILD)/synth/synth.v \
	  $(call layout,tools/netlist_difference.tcl,$(ECO_BUILD)/logs/difference.log)
	@grep "^difference:" $(ECO_BUILD)/logs/difference.log

# Scan twins and chains of the ECO netlist, from the routed base netlist
eco1_netlist: $(ECO_BUILD)/netlist/eco.v

$(ECO_BUILD)/netlist/eco.v: $(ECO_BUILD)/synth/synth.v $(FINAL).odb flow/eco1_netlist.tcl flow/settings.tcl
	@mkdir -p $(ECO_BUILD)/netlist $(ECO_BUILD)/logs
	ECO_BASE_NETLIST=$(FINAL).v ECO_SYNTH_NETLIST=$(ECO_BUILD)/synth/synth.v ECO_SCAN_NETLIST=$@ \
	  $(call layout,flow/eco1_netlist.tcl,$(ECO_BUILD)/logs/eco1_netlist.log)
	@grep "^eco netlist:" $(ECO_BUILD)/logs/eco1_netlist.log | grep -v "joins the chain"

# The routed base takes on the ECO netlist, and the new sinks go on the
# leaves of their trees
eco1_update: $(ECO_BUILD)/eco1_update/eco1_update.odb

$(ECO_BUILD)/eco1_update/eco1_update.odb: $(ECO_BUILD)/netlist/eco.v $(FINAL).odb flow/eco1_update.tcl flow/settings.tcl $(LAYOUT_HOOKS)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BASE_DB=$(FINAL).odb ECO_SCAN_NETLIST=$(ECO_BUILD)/netlist/eco.v BUILD_DIR=$(ECO_BUILD) \
	  $(call layout,flow/eco1_update.tcl,$(ECO_BUILD)/logs/eco1_update.log)
	@grep "^eco update:" $(ECO_BUILD)/logs/eco1_update.log

eco1_route: $(ECO_BUILD)/route/route.odb

$(ECO_BUILD)/route/route.odb: $(ECO_BUILD)/eco1_update/eco1_update.odb flow/eco1_route.tcl flow/settings.tcl $(LAYOUT_HOOKS)
	BUILD_DIR=$(ECO_BUILD) $(call layout,flow/eco1_route.tcl,$(ECO_BUILD)/logs/eco1_route.log)

# Repair on extracted parasitics and fill, by the ECO stage of the base flow
eco1: $(ECO_FINAL).odb

$(ECO_FINAL).odb: $(ECO_BUILD)/route/route.odb flow/eco.tcl flow/settings.tcl $(LAYOUT_HOOKS)
	BUILD_DIR=$(ECO_BUILD) $(call layout,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log)

eco1_gds: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_FINAL).def --top $(DESIGN) --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO_BUILD)/logs/gds.log

# Views, own checks and reports of the ECO run the base rules on the ECO
# build and its patched sources, and must not rebuild the ECO database. The
# stage check reads the stage table of release 1.3.
ECO_CHECKS := build/checks_eco1
ECO_MAKE   := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) RTL="$(ECO_RTL)" \
              -o $(ECO_FINAL).odb -o $(ECO_FINAL).gds
ECO_STAGES := STAGE_TABLE=doc/stages_release_1_3.rst STAGE_SECTION=1 STAGE_SOURCE="the stage table of release 1.3"
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco1.toml
ECO_GRADE   := signoff run signoff/$(DESIGN)_eco1_g1100.toml

.PHONY: eco1_checks eco1_reports eco1_stage_report eco1_function eco1_picture eco1_counter eco1_accuracy

eco1_views: $(ECO_FINAL).gds
	$(ECO_MAKE) views

# The ECO's layout with its new cells marked
eco1_picture: doc/layout_release_1_3.png

doc/layout_release_1_3.png: $(ECO_FINAL).odb $(FINAL).odb scripts/picture_eco.py
	$(PYTHON) scripts/picture_eco.py $(FINAL).def $(ECO_FINAL).def $@ 800 > $(ECO_BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/picture.log; exit 1; }
	@grep "^picture:" $(ECO_BUILD)/logs/picture.log

eco1_stage_report: $(ECO_FINAL).odb
	$(ECO_STAGES) $(ECO_MAKE) stage_report STAGE_REPORT=doc/stage_slack_release_1_3.rst

eco1_checks: eco1_views eco1_stage_report
	$(ECO_MAKE) check_floorplan_routed check_views check_sdc_views check_scan check_reset_x check_reset_x_netlist

eco1_reports: $(ECO_FINAL).odb
	$(ECO_MAKE) ram_gates hold_buffers clock_insertion scan_enable port_paths cell_count
	$(ECO_MAKE) sram_write_hold WRITE_HOLD_RUNS="route_extracted final_extracted"

# The saturation of COUNT_FILTER_SAT at 0xFFFF, on the sequencer and the
# APB block of the patched copy, and the accuracy test with the patched model
eco1_counter: $(ECO_SRC)/applied
	sh $(ECO_SRC)/tests/eco_counter/run.sh

eco1_accuracy: $(ECO_SRC)/applied
	sh $(ECO_SRC)/tests/accuracy/run.sh

# The patched bench at both grades
eco1_function: $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff_function_eco1 $(SIGNOFF_JOBS_FLAG)
	$(ECO_GRADE) --only lock,design,bench --out build/signoff_function_eco1_g1100 $(SIGNOFF_JOBS_FLAG)

# ------------------------------------------------------------------------------
# Portrait derivative of release 1.4
# ------------------------------------------------------------------------------

include flow/portrait.mk
include flow/portrait_eco2.mk
include flow/portrait_eco3.mk
