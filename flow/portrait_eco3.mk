# ==============================================================================
# portrait_eco3.mk : link repairs of release 1.6 on the portrait
# ==============================================================================

# The revision's change is a patch set in eco/eco3 on a copy of release 1.5
# part B's patched sources. It adds flip-flops to the H port and changes the
# control of its skid buffer, which the spares cannot make in metal, so the
# layout is a new run of the portrait's stage scripts, spares included.
ECO3         := $(DESIGN)_portrait_eco3
ECO3_BUILD   := build/$(ECO3)
ECO3_SRC     := $(ECO3_BUILD)/src
ECO3_RTL     := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_FINAL   := $(ECO3_BUILD)/final/final
ECO3_PLACED  := $(ECO3_BUILD)/place_repair/place_repair
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3/rtl.patch eco/eco3/verification.patch

.PHONY: eco3_src eco3_synth eco3_place eco3 eco3_gds eco3_views

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

eco3_src: $(ECO3_SRC)/applied

$(ECO3_SRC)/applied: $(ECO3_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl model tb tests $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(ECO3_RTL): $(ECO3_SRC)/applied

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The portrait's rules on the revision's build, with its name on every view
ECO3_MAKE := $(MAKE) --no-print-directory PT_BUILD=$(ECO3_BUILD) PT_RTL="$(ECO3_RTL)" PT_SOURCES=$(ECO3_SRC)/applied \
             PT_VIEW_NAME=$(ECO3) PT_CHECKS=build/checks_portrait_eco3

eco3_synth: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_synth

eco3_place: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_place

eco3: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait

eco3_gds: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_gds

eco3_views: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_views

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: eco3_checks eco3_reports eco3_stage_report eco3_check_stages eco3_check_spares eco3_early eco3_function eco3_busy

# The portrait's stage table at 0.909 ns, on the revision's database
eco3_stage_report: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_stage_report PT_STAGE_REPORT=doc/stage_slack_portrait_eco3.rst

eco3_check_stages: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_check_stages

eco3_check_spares: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_check_spares portrait_check_spares_routed

eco3_checks: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_checks portrait_check_spares_routed PT_STAGE_REPORT=doc/stage_slack_portrait_eco3.rst

eco3_reports: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_reports

eco3_early: $(ECO3_SRC)/applied
	$(ECO3_MAKE) portrait_place
	signoff run signoff/$(ECO3).toml --early $(ECO3_PLACED).def --out build/signoff_early_eco3 $(SIGNOFF_JOBS_FLAG)
	signoff run signoff/$(ECO3)_g1100.toml --early $(ECO3_PLACED).def --out build/signoff_early_eco3_g1100 \
	  $(SIGNOFF_JOBS_FLAG)

# The patched bench at both grades
eco3_function: $(ECO3_SRC)/applied
	signoff run signoff/$(ECO3).toml --only lock,design,bench --out build/signoff_function_eco3 $(SIGNOFF_JOBS_FLAG)
	signoff run signoff/$(ECO3)_g1100.toml --only lock,design,bench --out build/signoff_function_eco3_g1100 \
	  $(SIGNOFF_JOBS_FLAG)

# The busy hand-over wrapper of release 1.5 on the revision's sources
ECO3_BUSY       := build/checks_portrait_eco3/busy
ECO3_BUSY_FILES := $(ECO3_RTL) $(addprefix $(ECO3_SRC)/,tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
                   tests/models/ICGx4_ASAP7_75t_L.sv model/fzm_model_pkg.sv tb/fzm_tb_pkg.sv tb/fzm_tb_reference_pkg.sv \
                   tb/fzm_tb.sv tests/eco2_busy/fzm_busy_tb.sv)
ECO3_RUNS       := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "~") \
                     for run in json.load(open("design_eco3.json"))["bench"]["plusargs"]))')

# $(call eco3_busy_run,plusargs with ~ for spaces)
define eco3_busy_run
	$(call simulate,$(ECO3_BUSY)/$(subst +,_,$(subst =,_,$(subst ~,,$(1)))),fzm_busy_tb,$(ECO3_BUSY_FILES),$(subst ~, ,$(1)))
	@grep -h "busy checked" $(ECO3_BUSY)/$(subst +,_,$(subst =,_,$(subst ~,,$(1))))/sim.log

endef

eco3_busy: $(ECO3_SRC)/applied
	rm -rf $(ECO3_BUSY)
	$(foreach run,$(ECO3_RUNS),$(call eco3_busy_run,$(run)))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: eco3_picture

eco3_picture: eco3
	$(PYTHON) scripts/portrait/picture_spares.py $(ECO3_FINAL).def doc/layout_eco3.png 600 > $(ECO3_BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO3_BUILD)/logs/picture.log; exit 1; }
	@grep "^picture:" $(ECO3_BUILD)/logs/picture.log
