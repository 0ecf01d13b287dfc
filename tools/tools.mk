# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ==============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
EQCHECK := eqcheck
POPPY   := poppy

export FLOW_HOME ?= /opt/orfs/flow

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT RVT, \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(LIB_DIR)/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,out_dir,top,lanes,sdc,sources)
define synthesize
	mkdir -p $(1)
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) $(5) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# $(call synthesize_following,base|patched,out_dir,choices,sdc,sources)
# The base run repeats the frozen synthesis and writes its choices; the
# patched run builds its operators as those choices tell (FLOW-063 counts
# what it followed).
define synthesize_following
	mkdir -p $(2)
	$(GATESYN) tools/synth_eco.tcl $(1) $(3) $(2) $(DESIGN) $(LANES) $(THREADS) $(4) $(5) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-063\|PROOF-001" $(2)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Layout scripts keep to OpenROAD's commands, and laypnr's own are hooks
export LAYOUT_HOOKS := tools/layout_hooks.tcl
export ECO_HOOKS    := tools/eco_hooks.tcl

# Any error, or a constraint that names nothing, fails the stage
LAYOUT_FAULTS := ERROR|STA-0101|STA-0349|STA-0351|STA-0354|STA-0355|STA-0359|STA-0361|STA-0363|STA-0366

# $(call layout,script,log)
define layout
	$(LAYPNR) -exit $(1) > $(2) 2>&1 || { grep -E "$(LAYOUT_FAULTS)|Error" $(2) | head -20; exit 1; }
	! grep -E "$(LAYOUT_FAULTS)" $(2)
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call prove_equal,folder,netlist,stages,sources)
# The checker refuses links and inputs beside its job, so it runs in the real
# folder with its inputs one level down. Scan outputs leave both designs, and
# taps, which have no function, are ignored.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -G LANES=$(LANES) --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(4) > $(1)/ref/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' $(2) > $(1)/net/net.v
	cp -r $(3) $(1)/st
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/net.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, pclk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	  "hints: ['st']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep "Verdict" $(1)/eqcheck.log
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_SEED ?= 1

# $(call simulate,folder,top,sources,plusargs)
# Four-state, with cell timing off. An $error or a failed assertion fails the run.
define simulate
	mkdir -p $(1)
	$(POPPY) sim --top $(2) --seed $(SIM_SEED) --threads 4 --build-threads 4 -nospecify $(3) $(4) \
	  > $(1)/sim.log 2>&1 || { tail -60 $(1)/sim.log; exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,
