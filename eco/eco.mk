# LATE ECO
# The completion budgets rise to 425 ps and the icpl_ bus moves to the south edge, on the routed base. The
# base database is only read; constraints, databases, reports and checks of the ECO go to ECO_DIR.
ECO_BASE ?= build/$(DESIGN)
ECO_DIR ?= build/$(DESIGN)_eco
ECO_STAMPS = $(ECO_DIR)/stamps
BASE_CONSTRAINTS := $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/ats_common.sdc
ECO_SDC := $(ECO_DIR)/constraints/$(notdir $(SDC_FILE))
ECO_SHIFT_SDC := $(ECO_DIR)/constraints/$(notdir $(SHIFT_SDC_FILE))
ECO_MODES := $(addprefix $(ECO_DIR)/constraints/,$(notdir $(BASE_CONSTRAINTS)))
ECO_SETUP = flow/setup.tcl tools/layout.tcl flow/config.tcl flow/timing.tcl flow/test_controls.tcl flow/port_buffers.tcl

eco_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco eco-layout eco-clocks eco-changes eco-pins eco-equiv eco-handoff eco-clock-fault eco-scan eco-flow-check \
        eco-flow-fault eco-wiring-fault

# The checks of tools/checks.mk run on the ECO in a make of their own with BUILD_DIR at ECO_DIR, whose
# Makefile rules would clash with the ECO's stages; that make leaves them out.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

# Every step of the ECO runs with the ECO's folder and constraints.
ECO_TARGETS = eco eco-layout eco-clocks eco-changes eco-pins eco-clock-fault eco-flow-check eco-flow-fault \
    eco-wiring-fault
$(ECO_DIR)/% $(ECO_TARGETS): BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/% $(ECO_TARGETS): SDC_FILE = $(ECO_SDC)
$(ECO_DIR)/% $(ECO_TARGETS): SHIFT_SDC_FILE = $(ECO_SHIFT_SDC)

eco: eco-layout eco-clocks eco-changes eco-pins
eco-layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/eco_before.timing.rpt \
    $(ECO_DIR)/reports/6_final.timing.rpt

# $(1) stage, $(2) files whose content counts, $(3) settings that count, $(4) files that must exist first
define eco_sum
$(ECO_STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D) $(ECO_DIR)/logs $(ECO_DIR)/reports
	@for file in $(2); do test -s $$$$file || { echo "missing input $$$$file"; exit 1; }; done
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# CONSTRAINTS
# A copy of the base constraints with the ECO's patch; the base files stay as they are.
$(ECO_MODES) &: $(BASE_CONSTRAINTS) eco/constraints.patch
	@rm -rf $(ECO_DIR)/constraints && mkdir -p $(ECO_DIR)/constraints
	cp $(filter %.sdc,$^) $(ECO_DIR)/constraints/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/constraints.patch

# PINS
# The icpl_ pins move to the south edge, and their nets are routed globally anew.
$(eval $(call eco_sum,eco_1_pins,$(ECO_BASE)/6_final.odb $(ECO_SETUP) $(ECO_MODES) eco/pins.tcl, \
    $(LAYOUT_ENV),$(ECO_SDC)))
$(ECO_DIR)/eco_1_pins.odb: $(ECO_STAMPS)/eco_1_pins.sum
	$(call layout,eco/pins.tcl,eco_1_pins,BUILD_DIR=$(ECO_BASE) ECO_DIR=$(ECO_DIR))

# REPAIR ON GLOBAL ROUTES
# Timing at global route in both modes at both corners, repair with the clock network and the unchanged
# cells held, and the gate for detailed routing.
$(eval $(call eco_sum,eco_2_repair,$(ECO_DIR)/eco_1_pins.odb $(ECO_SETUP) $(ECO_MODES) eco/scenes.tcl \
    tools/eco.tcl eco/repair.tcl,$(LAYOUT_ENV),$(ECO_DIR)/eco_1_pins.odb))
$(ECO_DIR)/eco_2_repair.odb: $(ECO_STAMPS)/eco_2_repair.sum
	$(call layout,eco/repair.tcl,eco_2_repair)

# DETAILED ROUTE
$(eval $(call eco_sum,eco_3_route,$(ECO_DIR)/eco_2_repair.odb $(ECO_SETUP) $(ECO_MODES) tools/eco.tcl \
    eco/route.tcl,$(LAYOUT_ENV),$(ECO_DIR)/eco_2_repair.odb))
$(ECO_DIR)/eco_3_route.odb: $(ECO_STAMPS)/eco_3_route.sum
	$(call layout,eco/route.tcl,eco_3_route)

# FINISH
# Fill, the checks of the base's finish, and the results under the base's file names.
$(eval $(call eco_sum,6_final,$(ECO_DIR)/eco_3_route.odb $(ECO_DIR)/eco_2_repair.locked $(ECO_SETUP) \
    $(ECO_MODES) tools/eco.tcl eco/finish.tcl,$(LAYOUT_ENV),$(ECO_DIR)/eco_3_route.odb))
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/6_final.sum
	$(call layout,eco/finish.tcl,6_final)

$(eval $(call eco_sum,6_final_gds,$(ECO_DIR)/6_final.def flow/merge_gds.py,$(GDS_ARGS),$(ECO_DIR)/6_final.odb))
$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/6_final_gds.sum
	$(call merge_gds,$(ECO_DIR)/6_final.def,$@)

# TIMING REPORTS
# The base and the ECO layout, each on its own extracted wires, with the ECO's constraints.
$(eval $(call eco_sum,eco_before_timing,$(ECO_BASE)/6_final.odb $(ECO_SETUP) $(ECO_MODES) eco/scenes.tcl \
    eco/report.tcl,$(LAYOUT_ENV),$(ECO_SDC)))
$(ECO_DIR)/reports/eco_before.timing.rpt: $(ECO_STAMPS)/eco_before_timing.sum
	$(call layout,eco/report.tcl,eco_before_timing,BUILD_DIR=$(ECO_BASE) ECO_DIR=$(ECO_DIR) REPORT_NAME=eco_before)
	@grep -E "^(slack|slew|router|wiring)" $@

$(eval $(call eco_sum,6_final_timing,$(ECO_DIR)/6_final.odb $(ECO_SETUP) $(ECO_MODES) eco/scenes.tcl \
    eco/report.tcl,$(LAYOUT_ENV),$(ECO_DIR)/6_final.odb))
$(ECO_DIR)/reports/6_final.timing.rpt: $(ECO_STAMPS)/6_final_timing.sum
	$(call layout,eco/report.tcl,6_final_timing,ECO_DIR=$(ECO_DIR) REPORT_NAME=6_final)
	@grep -E "^(slack|slew|router|wiring)" $@

# CHECKS
# The clock network and the instances against the base, and the placement and pins by the floorplan
# check's ECO revision.
ECO_PYTHON = QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit -no_splash

# $(1) script and its arguments, $(2) report
define eco_check
$(ECO_PYTHON) $(1) > $(2) 2>&1; status=$$?; grep -v -E '^\[(INFO|WARNING ORD)' $(2); exit $$status
endef

eco-clocks: $(ECO_DIR)/6_final.odb
	$(call eco_check,scripts/compare_clocks.py $(ECO_BASE)/6_final.def $(ECO_DIR)/6_final.def, \
	  $(ECO_DIR)/reports/eco_clocks.rpt)

eco-changes: $(ECO_DIR)/6_final.odb
	$(call eco_check,scripts/eco_changes.py $(ECO_BASE)/6_final.def $(ECO_DIR)/6_final.def --limit-pct 4, \
	  $(ECO_DIR)/reports/eco_changes.rpt)

eco-pins: $(ECO_DIR)/6_final.odb
	$(call eco_check,scripts/check_floorplan.py $(ECO_DIR)/6_final.def --settings flow/config.tcl --revision eco, \
	  $(ECO_DIR)/reports/eco_pins.rpt)

# The clock comparison must find the one difference in a copy of the ECO layout with one clock buffer moved
# by one site; a crash (exit 2) is no catch.
eco-clock-fault: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/scratch
	$(call layout,eco/move_clock_buffer.tcl,eco_clock_fault,ECO_FAULT_DEF=$(ECO_DIR)/scratch/clock_moved.def)
	@$(ECO_PYTHON) scripts/compare_clocks.py $(ECO_DIR)/6_final.def $(ECO_DIR)/scratch/clock_moved.def \
	  > $(ECO_DIR)/scratch/clock_moved.rpt 2>&1; status=$$?; grep -E '^(DIFF|compare_clocks)' $(ECO_DIR)/scratch/clock_moved.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q '^DIFF clock cell .* moved from' $(ECO_DIR)/scratch/clock_moved.rpt; then \
	    echo "eco-clock-fault: the moved clock buffer was not caught (exit $$status)"; exit 1; fi

# FLOW CHECK
# The final report is judged as the base's is: router violations, wiring faults and slack in both modes at
# both corners, each a miss unless signoff/pending lists it.
eco-flow-check: $(ECO_DIR)/reports/6_final.timing.rpt
	$(PYTHON) flow/flow_check.py --design $(notdir $(ECO_DIR)) --report $< --pending signoff/pending

# The flow check must pass on a copy of that report and fail on copies with one fault written into each:
# three router violations, two wiring faults, a negative slack, and a missing, unreadable or repeated line.
eco-flow-fault: $(ECO_DIR)/reports/6_final.timing.rpt
	PYTHON=$(PYTHON) scripts/flow_check_faults.sh $< $(notdir $(ECO_DIR)) $(ECO_DIR)/scratch/flow_faults

# The wiring count in that report must rise when one net of the final layout loses its wiring.
eco-wiring-fault: $(ECO_DIR)/6_final.odb
	$(call layout,eco/unroute_net.tcl,eco_wiring_fault)
	@grep '^wiring-fault:' $(ECO_DIR)/logs/eco_wiring_fault.log

# EQUIVALENCE
# The checks of tools/checks.mk on the ECO's netlist. The ECO changes no function, so its synthesised
# netlist is the base's.
eco-equiv:
	@mkdir -p $(ECO_DIR)
	@for file in 1_synth.v 1_synth.hier.v; do \
	  test -s $(ECO_BASE)/$$file || { echo "missing input $(ECO_BASE)/$$file"; exit 1; }; \
	  cmp -s $(ECO_BASE)/$$file $(ECO_DIR)/$$file || cp $(ECO_BASE)/$$file $(ECO_DIR)/$$file; done
	$(MAKE) equiv_layout equiv_layout_synth BUILD_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks

# SCAN
# The ECO adds no flop, so the base's chain report stands, and every chain must still shift a pattern
# through the ECO's netlist.
eco-scan:
	$(MAKE) scan_shift BUILD_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	  SCAN_CHAIN_REPORT=$(ECO_BASE)/reports/3_4_scan_chains.rpt

# HAND-OFF
# The Makefile's hand-off views of the ECO's final files, with the ECO's constraints in both modes. Like the
# base's, they take the final files as they stand, so a change to a flow script never rebuilds the ECO here.
eco-handoff:
	$(MAKE) handoff BUILD_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)

endif

.DEFAULT_GOAL := $(eco_default_goal)
