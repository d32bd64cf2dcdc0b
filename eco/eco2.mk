# FUNCTIONAL ECO: THE INJECTION-COUNT REVISION
# INJECT_COUNT (0x034) comes in as an ECO on the routed database of the late ECO, which is only read. The RTL,
# model and bench change is a set of patches that make applies to copies under ECO2_DIR/src; rtl/, model/ and
# tb/ stay as they are. Databases, reports and checks of this revision go to ECO2_DIR.
ECO2_BASE ?= build/ats_eco
ECO2_DIR ?= build/ats_eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_STAMPS = $(ECO2_DIR)/stamps
ECO2_PATCHES = $(sort $(wildcard eco/eco2_*.patch))
ECO2_ORIGINALS = $(wildcard rtl/*.sv) model/ats_ref_model.sv tb/ats_tb.sv tb/ats_tests.svh

eco2_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco2-src eco2-synth eco2 eco2-layout eco2-clocks eco2-changes eco2-pins eco2-clock-fault eco2-equiv \
        eco2-scan eco2-handoff eco2-image eco2-faults eco2-flow-check

# PATCHED COPIES
# The copies are made again whenever the sum of the originals and the patches changes; a patch that does not
# apply cleanly stops the build.
$(ECO2_STAMPS)/src.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_ORIGINALS) $(ECO2_PATCHES); } > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO2_SRC); then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/.patched: $(ECO2_STAMPS)/src.sum
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	@cp -r rtl model tb $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do echo "patch < $$patch"; \
	  patch -p1 -s -d $(ECO2_SRC).new --no-backup-if-mismatch -F0 < $$patch || exit 1; done
	@rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC) && touch $@

# The revision's design description names the late ECO's constraints, which this revision keeps, so the
# copies come with them: a sign-off of the revision's function alone needs no layout.
eco2-src: $(ECO2_SRC)/.patched $(ECO_MODES)

# REFERENCE NETLIST
# The patched RTL synthesized as the base is, in a make of its own with DESIGN=ats_eco2.
eco2-synth: eco2-src
	$(MAKE) DESIGN=ats_eco2 synth THREADS=$(THREADS)

# LAYOUT STAGES
# Every stage runs with the ECO2 folder and the late ECO's constraints, which this revision keeps.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO2_DIR)))
ECO2_SETUP = flow/setup.tcl tools/layout.tcl flow/config.tcl flow/timing.tcl flow/test_controls.tcl flow/port_buffers.tcl
ECO2_MODES = $(ECO_MODES)
ECO2_TARGETS = eco2 eco2-layout eco2-clocks eco2-changes eco2-pins eco2-clock-fault eco2-image eco2-flow-check
$(ECO2_DIR)/% $(ECO2_TARGETS): BUILD_DIR = $(ECO2_DIR)
$(ECO2_DIR)/% $(ECO2_TARGETS): SDC_FILE = $(ECO_SDC)
$(ECO2_DIR)/% $(ECO2_TARGETS): SHIFT_SDC_FILE = $(ECO_SHIFT_SDC)

# $(1) stage, $(2) files whose content counts, $(3) settings that count, $(4) files that must exist first
define eco2_sum
$(ECO2_STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D) $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@for file in $(2); do test -s $$$$file || { echo "missing input $$$$file"; exit 1; }; done
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCH
# The logic that the change needs, from the reference netlist into the late ECO's netlist.
$(ECO2_DIR)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory eco2-synth THREADS=$(THREADS)

$(eval $(call eco2_sum,eco2_0_edits,$(ECO2_BASE)/6_final.v $(ECO2_DIR)/1_synth.v scripts/eco_patch.py,$(SLOW_LIB_FILES),$(strip \
    $(ECO2_DIR)/1_synth.v)))
$(ECO2_DIR)/eco2_0_edits.tcl: $(ECO2_STAMPS)/eco2_0_edits.sum
	$(PYTHON) scripts/eco_patch.py $(ECO2_BASE)/6_final.v $(ECO2_DIR)/1_synth.v --liberty $(SLOW_LIB_FILES) \
	  --edits $@ --report $(ECO2_DIR)/reports/eco2_0_edits.rpt

# The edits on the late ECO's database: new cells next to their connections, the new registers on leaves of
# their clocks and in the nearest scan chains, and the changed nets routed globally anew.
$(eval $(call eco2_sum,eco2_1_patch,$(ECO2_BASE)/6_final.odb $(ECO2_DIR)/eco2_0_edits.tcl $(ECO2_SETUP) \
    $(ECO2_MODES) eco/eco2_patch.tcl,$(LAYOUT_ENV),$(ECO_SDC) $(ECO2_DIR)/eco2_0_edits.tcl))
$(ECO2_DIR)/eco2_1_patch.odb: $(ECO2_STAMPS)/eco2_1_patch.sum
	$(call layout,eco/eco2_patch.tcl,eco2_1_patch,BUILD_DIR=$(ECO2_BASE) ECO2_DIR=$(ECO2_DIR) \
	  ECO2_EDITS=$(ECO2_DIR)/eco2_0_edits.tcl)

# REPAIR ON GLOBAL ROUTES
# Repair on the changed nets and their neighbours, in both modes at both corners, and the gate for detailed
# routing.
$(eval $(call eco2_sum,eco2_2_repair,$(ECO2_DIR)/eco2_1_patch.odb $(ECO2_DIR)/eco2_1_patch.changed $(ECO2_SETUP) \
    $(ECO2_MODES) eco/scenes.tcl tools/eco.tcl eco/eco2_repair.tcl,$(LAYOUT_ENV),$(ECO2_DIR)/eco2_1_patch.odb))
$(ECO2_DIR)/eco2_2_repair.odb: $(ECO2_STAMPS)/eco2_2_repair.sum
	$(call layout,eco/eco2_repair.tcl,eco2_2_repair)

# DETAILED ROUTE
$(eval $(call eco2_sum,eco2_3_route,$(ECO2_DIR)/eco2_2_repair.odb $(ECO2_SETUP) $(ECO2_MODES) tools/eco.tcl \
    eco/eco2_route.tcl,$(LAYOUT_ENV),$(ECO2_DIR)/eco2_2_repair.odb))
$(ECO2_DIR)/eco2_3_route.odb: $(ECO2_STAMPS)/eco2_3_route.sum
	$(call layout,eco/eco2_route.tcl,eco2_3_route)

# FINISH
$(eval $(call eco2_sum,6_final,$(ECO2_DIR)/eco2_3_route.odb $(ECO2_DIR)/eco2_1_patch.locked $(ECO2_SETUP) \
    $(ECO2_MODES) tools/eco.tcl eco/eco2_finish.tcl,$(LAYOUT_ENV),$(ECO2_DIR)/eco2_3_route.odb))
$(ECO2_DIR)/6_final.odb: $(ECO2_STAMPS)/6_final.sum
	$(call layout,eco/eco2_finish.tcl,6_final)

$(eval $(call eco2_sum,6_final_gds,$(ECO2_DIR)/6_final.def flow/merge_gds.py,$(GDS_ARGS),$(ECO2_DIR)/6_final.odb))
$(ECO2_DIR)/6_final.gds: $(ECO2_STAMPS)/6_final_gds.sum
	$(call merge_gds,$(ECO2_DIR)/6_final.def,$@)

# TIMING AND CLOCK REPORTS
# The layout on its extracted wires with the late ECO's constraints, as the late ECO's own report gives it, and
# the new registers' clock arrival against the other sinks of their leaves.
$(eval $(call eco2_sum,6_final_timing,$(ECO2_DIR)/6_final.odb $(ECO2_SETUP) $(ECO2_MODES) eco/scenes.tcl \
    eco/report.tcl,$(LAYOUT_ENV),$(ECO2_DIR)/6_final.odb))
$(ECO2_DIR)/reports/6_final.timing.rpt: $(ECO2_STAMPS)/6_final_timing.sum
	$(call layout,eco/report.tcl,6_final_timing,ECO_DIR=$(ECO2_DIR) REPORT_NAME=6_final)
	@grep -E "^(slack|slew|router|wiring)" $@

$(eval $(call eco2_sum,6_final_clocks,$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef \
    $(ECO2_DIR)/reports/eco2_1_patch.rpt $(ECO2_DIR)/eco2_0_edits.tcl $(ECO2_SETUP) $(ECO2_MODES) eco/eco2_clocks.tcl,$(LAYOUT_ENV),$(strip \
    $(ECO2_DIR)/reports/6_final.timing.rpt)))
$(ECO2_DIR)/reports/eco2_clocks.rpt: $(ECO2_STAMPS)/6_final_clocks.sum
	$(call layout,eco/eco2_clocks.tcl,6_final_clocks)
	@cat $@

eco2-layout: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/reports/6_final.timing.rpt $(ECO2_DIR)/reports/eco2_clocks.rpt

# CHECKS
# The clock network against the late ECO's, with the new registers named as the only new sinks; the cells
# added, removed, resized and moved against the 1% bound; placement and pins by the floorplan check's ECO
# revision.
eco2: eco2-layout eco2-clocks eco2-changes eco2-pins eco2-image

eco2-clocks: $(ECO2_DIR)/6_final.odb
	$(call eco_check,scripts/compare_clocks.py $(ECO2_BASE)/6_final.def $(ECO2_DIR)/6_final.def --new-flops-ok, \
	  $(ECO2_DIR)/reports/eco2_clocks_compare.rpt)

eco2-changes: $(ECO2_DIR)/6_final.odb
	$(call eco_check,scripts/eco_changes.py $(ECO2_BASE)/6_final.def $(ECO2_DIR)/6_final.def --limit-pct 1 --list 1000, \
	  $(ECO2_DIR)/reports/eco2_changes.rpt)

eco2-pins: $(ECO2_DIR)/6_final.odb
	$(call eco_check,scripts/check_floorplan.py $(ECO2_DIR)/6_final.def --settings flow/config.tcl --revision eco, \
	  $(ECO2_DIR)/reports/eco2_pins.rpt)

# The layout with the added cells in red and the places of the removed ones in blue, whole and around them
eco2-image: eco2-changes
	$(PYTHON) scripts/eco_picture.py $(ECO2_BASE)/6_final.def $(ECO2_DIR)/6_final.def \
	  --changes $(ECO2_DIR)/reports/eco2_changes.rpt --lef $(CELL_LEFS) --out $(ECO2_DIR)/6_final.png \
	  --zoom-out $(ECO2_DIR)/6_final_changes.png

# The clock comparison must find the one difference in a copy of this layout with one clock buffer moved by
# one site, with the new registers still accepted.
eco2-clock-fault: $(ECO2_DIR)/6_final.odb
	@mkdir -p $(ECO2_DIR)/scratch
	$(call layout,eco/move_clock_buffer.tcl,eco2_clock_fault,ECO_FAULT_DEF=$(ECO2_DIR)/scratch/clock_moved.def)
	@$(ECO_PYTHON) scripts/compare_clocks.py $(ECO2_BASE)/6_final.def $(ECO2_DIR)/scratch/clock_moved.def --new-flops-ok \
	  > $(ECO2_DIR)/scratch/clock_moved.rpt 2>&1; status=$$?; grep -E '^(DIFF|compare_clocks)' $(ECO2_DIR)/scratch/clock_moved.rpt; \
	  if [ $$status -ne 1 ] || [ $$(grep -c '^DIFF' $(ECO2_DIR)/scratch/clock_moved.rpt) -ne 1 ] || \
	    ! grep -q '^DIFF clock cell .* moved from' $(ECO2_DIR)/scratch/clock_moved.rpt; then \
	    echo "eco2-clock-fault: the moved clock buffer was not caught alone (exit $$status)"; exit 1; fi

# FLOW CHECK
# The final report judged as the base's and the late ECO's are
eco2-flow-check: $(ECO2_DIR)/reports/6_final.timing.rpt
	$(PYTHON) flow/flow_check.py --design $(notdir $(ECO2_DIR)) --report $< --pending signoff/pending

# EQUIVALENCE
# The checks of tools/checks.mk on this revision's netlist against the patched RTL and its synthesized
# netlist, which are the reference, and the synthesis of the patched RTL against that RTL.
eco2-equiv: eco2-src
	$(MAKE) DESIGN=ats_eco2 equiv BUILD_DIR=$(ECO2_DIR) CHECKS_DIR=$(ECO2_DIR)/checks

# SCAN
# Every chain, the new registers in it, must shift a pattern through this revision's netlist.
eco2-scan:
	$(MAKE) DESIGN=ats_eco2 scan_shift BUILD_DIR=$(ECO2_DIR) CHECKS_DIR=$(ECO2_DIR)/checks \
	  SCAN_CHAIN_REPORT=$(ECO2_DIR)/reports/3_4_scan_chains.rpt

# FAULTS
# Faults written by hand into the revision's own RTL, each judged by the revision's bench in a copy of its own; the
# table goes to ECO2_DIR/faults/faults.txt, and a fault that the bench misses ends it with status 1.
eco2-faults: eco2-src
	eco/eco2_faults.sh $(THREADS)

# HAND-OFF
eco2-handoff:
	$(MAKE) handoff BUILD_DIR=$(ECO2_DIR) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)
endif

.DEFAULT_GOAL := $(eco2_default_goal)
