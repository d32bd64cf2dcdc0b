POPPY ?= poppy
EQCHECK ?= eqcheck
CHECK_THREADS ?= 4
CHECKS_DIR ?= build/$(DESIGN)_checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= $(wildcard rtl/macros/*.sv)

# Included after tools.mk, these targets leave the default goal to the Makefile.
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: checks scan_shift scan_capture scan_capture_prepare reset_x reset_x_rtl reset_x_synth reset_x_layout equiv \
        equiv_synth equiv_layout equiv_layout_synth layout_netlist equiv_stages

checks: scan_shift scan_capture reset_x equiv

# Each simulation and proof takes CHECK_THREADS, so the checks run one at a time.
.NOTPARALLEL: checks scan_capture reset_x equiv

# NETLISTS
# The checks read the flow's results and never rebuild them, so nothing under BUILD_DIR is a prerequisite.
# The latest layout is the final netlist once the flow writes it, else one written from the placed database.
SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
LAYOUT_NETLIST ?= $(or $(wildcard $(BUILD_DIR)/6_final.v),$(CHECKS_DIR)/3_place.v)

# $(1) files that must exist
define inputs
@for file in $(1); do test -s $$file || { echo "missing input $$file"; exit 1; }; done
endef

layout_netlist:
	@if [ "$(LAYOUT_NETLIST)" = "$(CHECKS_DIR)/3_place.v" ]; then \
	  test -s $(BUILD_DIR)/3_place.odb || { echo "missing input $(BUILD_DIR)/3_place.odb"; exit 1; }; \
	  if [ ! $(LAYOUT_NETLIST) -nt $(BUILD_DIR)/3_place.odb ] || [ ! $(LAYOUT_NETLIST) -nt scripts/write_netlist.tcl ]; then \
	    mkdir -p $(CHECKS_DIR) && rm -f $(LAYOUT_NETLIST); \
	    echo "netlist of $(BUILD_DIR)/3_place.odb > $(LAYOUT_NETLIST)"; \
	    LAYOUT_DB=$(BUILD_DIR)/3_place.odb LAYOUT_NETLIST=$(LAYOUT_NETLIST) $(LAYPNR) -threads $(CHECK_THREADS) -no_splash \
	      -exit -log $(LAYOUT_NETLIST).log scripts/write_netlist.tcl > /dev/null || { tail -20 $(LAYOUT_NETLIST).log; exit 1; }; \
	  fi; \
	fi
	$(call inputs,$(LAYOUT_NETLIST))

# SIMULATION
# $(1) run folder with files.f, $(2) bench top, $(3) time-out in seconds, $(4) log name, $(5) plusargs,
# $(6) first word of the bench's verdict line
define simulate
@echo "$(2) $(5) > $(1)/$(4).log"
@timeout $(3) $(POPPY) sim -f $(1)/files.f --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) $(5) \
  > $(1)/$(4).log 2>&1 || { status=$$?; grep -v warning $(1)/$(4).log | tail -30; \
  echo "$(2): exit status $$status$$( [ $$status = 124 ] && echo ', time-out')"; exit 1; }
@grep -E '^$(6) (PASS|FAIL)' $(1)/$(4).log && grep -q '^$(6) PASS' $(1)/$(4).log
endef

# $(1) run folder, $(2) sources
define sim_files
@rm -rf $(1) && mkdir -p $(1)
@$(PYTHON) scripts/sim_files.py --cells $(CELL_MODELS) --out $(1) $(addprefix --define ,$(RTL_DEFINES)) $(2)
endef

# SCAN SHIFT
# A pattern through every chain of the layout netlist, in shift mode at 200 MHz.
SCAN_CHAIN_REPORT ?= $(BUILD_DIR)/reports/3_4_scan_chains.rpt
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_TIMEOUT ?= 900

scan_shift: layout_netlist
	$(call inputs,$(SCAN_CHAIN_REPORT))
	@echo "scan shift: $(LAYOUT_NETLIST), chains from $(SCAN_CHAIN_REPORT)"
	$(call sim_files,$(SCAN_DIR),$(LAYOUT_NETLIST) $(MACRO_MODELS) tests/cases/scan_shift_tb.sv)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_CHAIN_REPORT) $(SCAN_DIR)/chains.txt
	$(call simulate,$(SCAN_DIR),scan_shift_tb,$(SCAN_TIMEOUT),shift,+chains=$(SCAN_DIR)/chains.txt,SCAN)

# SCAN CAPTURE
# The chains of the layout netlist load a random state, take one capture edge with scan_en low and unload.
# The expected state comes from the synthesized netlist, with the same state put on its flops without scan,
# the same inputs and the same macro read data. Each case is one capture: test_mode high, test_mode high with
# both resets asserted, and the func mode.
CAPTURE_DIR = $(CHECKS_DIR)/scan_capture
CAPTURE_SEED ?= 1
CAPTURE_TIMEOUT ?= 600
CAPTURE_CASES ?= test reset func
CAPTURE_TARGETS = $(CAPTURE_CASES:%=scan_capture_%)
capture_args_test = +test_mode=1 +reset=0
capture_args_reset = +test_mode=1 +reset=1
capture_args_func = +test_mode=0 +reset=0
capture_common = +seed=$(CAPTURE_SEED) +cycles=$$(wc -l < $(CAPTURE_DIR)/data/shift_in.mem)
capture_reference = +role=reference $(capture_args_$*) $(capture_common) +dump=$(CAPTURE_DIR)/$*/reference.txt
capture_layout = +role=layout $(capture_args_$*) $(capture_common) +shift_in=$(CAPTURE_DIR)/data/shift_in.mem \
  +expected=$(CAPTURE_DIR)/$*/expected.mem +outputs=$(CAPTURE_DIR)/$*/outputs.mem

.PHONY: $(CAPTURE_TARGETS)
scan_capture: $(CAPTURE_TARGETS)

scan_capture_prepare: layout_netlist
	$(call inputs,$(SYNTH_NETLIST) $(BUILD_DIR)/1_synth.sync)
	@echo "scan capture: $(LAYOUT_NETLIST) against $(SYNTH_NETLIST)"
	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
	@$(PYTHON) scripts/scan_capture.py prepare --layout $(LAYOUT_NETLIST) --synth $(SYNTH_NETLIST) \
	  --sync $(BUILD_DIR)/1_synth.sync --top $(TOP) --seed $(CAPTURE_SEED) --out $(CAPTURE_DIR)/data
	$(call sim_files,$(CAPTURE_DIR)/reference,$(SYNTH_NETLIST) $(MACRO_MODELS) $(CAPTURE_DIR)/data/hooks_reference.sv tests/cases/scan_capture_tb.sv)
	$(call sim_files,$(CAPTURE_DIR)/layout,$(LAYOUT_NETLIST) $(MACRO_MODELS) $(CAPTURE_DIR)/data/hooks_layout.sv tests/cases/scan_capture_tb.sv)

$(CAPTURE_TARGETS): scan_capture_%: scan_capture_prepare
	@mkdir -p $(CAPTURE_DIR)/$*
	$(call simulate,$(CAPTURE_DIR)/reference,scan_capture_tb,$(CAPTURE_TIMEOUT),$*,$(capture_reference),REFERENCE)
	@$(PYTHON) scripts/scan_capture.py expect --prepared $(CAPTURE_DIR)/data --reference $(CAPTURE_DIR)/$*/reference.txt \
	  --out $(CAPTURE_DIR)/$*
	$(call simulate,$(CAPTURE_DIR)/layout,scan_capture_tb,$(CAPTURE_TIMEOUT),$*,$(capture_layout),CAPTURE)

# RESET
# Both resets held, then released with idle inputs: sinks ready, then not.
RESET_DIR = $(CHECKS_DIR)/reset_x
RESET_TIMEOUT ?= 300

# $(1) design name, $(2) sources
define reset_check
$(call sim_files,$(RESET_DIR)/$(1),$(2) $(MACRO_MODELS) tests/cases/reset_x_tb.sv)
$(call simulate,$(RESET_DIR)/$(1),reset_x_tb,$(RESET_TIMEOUT),ready1,+ready=1,RESET)
$(call simulate,$(RESET_DIR)/$(1),reset_x_tb,$(RESET_TIMEOUT),ready0,+ready=0,RESET)
endef

reset_x: reset_x_rtl reset_x_synth reset_x_layout

reset_x_rtl:
	$(call reset_check,rtl,$(RTL_FILES))

reset_x_synth:
	$(call inputs,$(SYNTH_NETLIST))
	$(call reset_check,synth,$(SYNTH_NETLIST))

reset_x_layout: layout_netlist
	$(call reset_check,layout,$(LAYOUT_NETLIST))

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/. The synthesis runs again with its inner stages, which guide the
# proofs, and must give the flow's netlist byte for byte.
EQUIV_DIR = $(CHECKS_DIR)/equiv
EQUIV_BUDGET ?= 1800
comma := ,
liberty_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIB_FILES)))

# The stages are made again whenever the flow's netlist differs from the one made with them.
equiv_stages:
	$(call inputs,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.hier.v)
	@if ! cmp -s $(EQUIV_DIR)/synth/1_synth.v $(BUILD_DIR)/1_synth.v || [ ! -s $(EQUIV_DIR)/in/stages/hints.lec ]; then \
	  rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/synth && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth/reports \
	  && cp $(BUILD_DIR)/1_synth.hier.v $(EQUIV_DIR)/synth/ \
	  && echo "synthesis with stages > $(EQUIV_DIR)/synth/synth.log" \
	  && env $(SYNTH_ENV) BUILD_DIR=$(EQUIV_DIR)/synth THREADS=$(CHECK_THREADS) SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
	       STAGES_DIR=$(EQUIV_DIR)/in/stages $(GATESYN) tools/eqcheck_stages.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }; \
	  cmp $(EQUIV_DIR)/synth/1_synth.v $(BUILD_DIR)/1_synth.v \
	  || { echo "the synthesis with stages differs from $(BUILD_DIR)/1_synth.v: is the flow's netlist up to date?"; exit 1; }; \
	fi
	$(call inputs,$(EQUIV_DIR)/in/stages/hints.lec)

# References: the RTL as written, with and without scan_out, which the layout drives from the chains.
# $(1) reference, $(2) ports to remove
define reference
$(EQUIV_DIR)/in/$(1).v: $(RTL_FILES)
	@mkdir -p $$(@D)
	@echo "reference $$@"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --threads $(CHECK_THREADS) $(addprefix --remove-port ,$(2)) -o $$@ --findings $$@.findings \
	  $(RTL_FILES) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call reference,reference_scan,))
$(eval $(call reference,reference,scan_out))

# $(1) job, $(2) job template, $(3) golden in in/, $(4) candidate netlist, $(5) its ports to remove, $(6) further
# options of the copy (a layout's spare cells, which drive nothing, are left out of it)
define equiv_run
@echo "equivalence $(1): $(3) against $(4)"
@$(PYTHON) scripts/strip_netlist.py $(4) $(EQUIV_DIR)/in/$(1).v --top $(TOP) $(addprefix --remove-port ,$(5)) $(6)
@sed -e "s|@GOLDEN@|$(3)|g" -e "s|@CANDIDATE@|$(1).v|g" -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(liberty_list)|" \
  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@JOB@|$(1)|g" $(2) > $(EQUIV_DIR)/$(1).yaml
@rm -f $(EQUIV_DIR)/$(1).json $(EQUIV_DIR)/$(1).status
@cd $$(realpath $(EQUIV_DIR)) && { timeout $$(($(EQUIV_BUDGET) + 300)) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; \
  echo $$? > $(1).status; }
@grep -E 'Verdict|diagnosis' $(EQUIV_DIR)/$(1).out | sed 's/^.*\] //' || true
@$(PYTHON) scripts/equiv_summary.py $(EQUIV_DIR)/$(1).json --status $(EQUIV_DIR)/$(1).status
endef

equiv: equiv_synth equiv_layout equiv_layout_synth

equiv_synth: $(EQUIV_DIR)/in/reference_scan.v equiv_stages
	$(call inputs,$(SYNTH_NETLIST))
	$(call equiv_run,synth,tools/eqcheck_rtl.yaml,reference_scan.v,$(SYNTH_NETLIST),)

equiv_layout: $(EQUIV_DIR)/in/reference.v equiv_stages layout_netlist
	$(call equiv_run,layout,tools/eqcheck_rtl.yaml,reference.v,$(LAYOUT_NETLIST),scan_out,$(addprefix --remove-spares ,$(SPARE_PREFIX)))

# The layout against synthesis, register by register, which is stricter than against the RTL.
equiv_layout_synth: layout_netlist
	$(call inputs,$(SYNTH_NETLIST))
	@mkdir -p $(EQUIV_DIR)/in
	@$(PYTHON) scripts/strip_netlist.py $(SYNTH_NETLIST) $(EQUIV_DIR)/in/synth_golden.v --top $(TOP) --remove-port scan_out
	$(call equiv_run,layout_synth,tools/eqcheck_netlist.yaml,synth_golden.v,$(LAYOUT_NETLIST),scan_out,$(addprefix --remove-spares ,$(SPARE_PREFIX)))

.DEFAULT_GOAL := $(checks_default_goal)
