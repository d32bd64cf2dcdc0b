DESIGN ?= ats
TOP ?= ats_agent
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= constraints/ats_func.sdc
SHIFT_SDC_FILE ?= constraints/ats_shift.sdc
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
PYTHON ?= python3

# THE 1.25 GHz GRADE
# DESIGN=ats_fast builds the base revision at an 800 ps clk in build/ats_fast: its own functional constraints and
# flow settings that come after flow/config.tcl's. The targets below run it from the base's make.
ifeq ($(DESIGN),ats_fast)
SDC_FILE = constraints/ats_fast_func.sdc
DESIGN_JSON = design_fast.json
FLOW_SETTINGS = flow/fast.tcl
FLOORPLAN_REVISION = base
endif
# THE LOW-POWER REVISION
# DESIGN=ats_lp builds the base at the base's constraints in build/ats_lp: a clock gate in front of each
# memory clock pin (a define, which the base's netlist does not see), and flow settings that come after
# flow/config.tcl's.
ifeq ($(DESIGN),ats_lp)
DESIGN_JSON = design_lp.json
RTL_DEFINES = ATS_MEMORY_CLOCK_GATES
FLOW_SETTINGS = flow/lp.tcl
FLOORPLAN_REVISION = base
endif
# THE COMPACT REVISION
# DESIGN=ats_compact builds the low-power revision's RTL (its define) at the base's constraints on an outline of
# its own, with spare cells, in build/ats_compact; its flow settings (floorplan figures, spare cells, placement
# density and the low-power revision's clock and hold settings) come after flow/config.tcl's.
ifeq ($(DESIGN),ats_compact)
DESIGN_JSON = design_compact.json
RTL_DEFINES = ATS_MEMORY_CLOCK_GATES
FLOW_SETTINGS = flow/compact.tcl
FLOORPLAN_REVISION = compact
SCAN_CHAIN_REPORT = $(BUILD_DIR)/reports/4_1_scan_chains.rpt
ROUTE_FIX = 1
SPARE_PREFIX = spare_
endif
# THE INJECTION-COUNT REVISION
# DESIGN=ats_eco2 synthesizes the patched copies of the RTL (eco/eco2.mk) in build/ats_eco2, with the base's
# synthesis settings, as the reference of the functional ECO and the source of its new logic.
ifeq ($(DESIGN),ats_eco2)
DESIGN_JSON = design_eco2.json
endif
DESIGN_JSON ?= design.json

# SOURCES
# design.json lists the RTL; the memories' behavioral models stay out, since their Liberty and LEF stand for them.
design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2])).get(sys.argv[1]) or []))' $(1) $(DESIGN_JSON) 2>/dev/null)
RTL_FILES ?= $(filter-out rtl/macros/%,$(or $(call design_key,files),$(wildcard rtl/*.sv)))
RTL_INCLUDES ?= $(call design_key,inc)

include tools/tools.mk
include tools/checks.mk
include eco/eco.mk
include eco/eco2.mk

STAMPS = $(BUILD_DIR)/stamps
SETUP = flow/setup.tcl flow/port_buffers.tcl tools/layout.tcl
CONSTRAINTS = $(SDC_FILE) constraints/ats_common.sdc
MODES = $(CONSTRAINTS) $(SHIFT_SDC_FILE)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts global_route route finish handoff flow-check clean clean_layout FORCE
FORCE:

all: finish
.DEFAULT_GOAL := all
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png $(BUILD_DIR)/reports/3_place.timing.rpt
cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png $(BUILD_DIR)/reports/6_final.timing.rpt

# CONTENT SUMS
# A stage runs again when the sum of its inputs' content changes, whatever the files' dates. Of
# flow/config.tcl only the sections ahead of $(5) count, since the settings come in the order of the
# stages that read them; the stages up to placement stop at the clock tree's.
# $(1) stage, $(2) files whose content counts, $(3) stages that must exist first, $(4) settings that count,
# $(5) the first section of flow/config.tcl that the stage does not read
define content_sum
$(STAMPS)/$(1).sum: FORCE | $(3)
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(2); printf '%s\n' '$(4)'; for file in flow/config.tcl $(FLOW_SETTINGS); do \
	   sed -n '/^# $(or $(5),CLOCK TREE)$$$$/q;p' $$$$file; done | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call content_sum,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),,$(SYNTH_ENV) $(ELAB_ARGS),SCAN))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@echo "elaborate > $(BUILD_DIR)/logs/1_synth.hier.log"
	@$(ELAB_CMD) > $(BUILD_DIR)/logs/1_synth.hier.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.hier.log; exit 1; }
	@echo "synthesize > $(BUILD_DIR)/logs/1_synth.log"
	@$(SYNTH_CMD) > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/reports/1_synth.cells.rpt

# FLOORPLAN
# 2_1 reads the netlist and builds the floorplan and grid; 2_2 swaps the flops for scan flops.
$(eval $(call content_sum,2_1_floorplan,$(BUILD_DIR)/1_synth.v $(SETUP) $(CONSTRAINTS) flow/init_floorplan.tcl \
    $(wildcard $(FLOORPLAN_TCL) $(PDN_TCL)),$(BUILD_DIR)/1_synth.v,$(LAYOUT_ENV)))
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sum
	$(call layout,flow/init_floorplan.tcl,2_1_floorplan)

$(eval $(call content_sum,2_2_scan_swap,$(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/1_synth.sync $(SETUP) \
    $(CONSTRAINTS) flow/scan_swap.tcl,$(BUILD_DIR)/2_1_floorplan.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/2_2_scan_swap.odb: $(STAMPS)/2_2_scan_swap.sum
	$(call layout,flow/scan_swap.tcl,2_2_scan_swap)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_2_scan_swap.odb
	cp $(<:.odb=.def) $(@:.odb=.def)
	cp $< $@

# PLACEMENT
# 3_1 places globally, 3_2 stitches the scan chains by location, 3_3 repairs, 3_4 legalizes.
$(eval $(call content_sum,3_1_global_place,$(BUILD_DIR)/2_floorplan.odb $(SETUP) $(CONSTRAINTS) \
    flow/global_place.tcl,$(BUILD_DIR)/2_floorplan.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sum
	$(call layout,flow/global_place.tcl,3_1_global_place)

$(eval $(call content_sum,3_2_scan_stitch,$(BUILD_DIR)/3_1_global_place.odb $(SETUP) $(CONSTRAINTS) \
    flow/scan_stitch.tcl flow/spare_cells.tcl,$(BUILD_DIR)/3_1_global_place.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch.sum
	$(call layout,flow/scan_stitch.tcl,3_2_scan_stitch)

$(eval $(call content_sum,3_3_resize,$(BUILD_DIR)/3_2_scan_stitch.odb $(SETUP) $(CONSTRAINTS) \
    flow/resize.tcl flow/port_buffer_places.tcl,$(BUILD_DIR)/3_2_scan_stitch.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_3_resize.odb: $(STAMPS)/3_3_resize.sum
	$(call layout,flow/resize.tcl,3_3_resize)

$(eval $(call content_sum,3_4_detail_place,$(BUILD_DIR)/3_3_resize.odb $(SETUP) $(CONSTRAINTS) \
    flow/scan_check.tcl flow/test_controls.tcl flow/detail_place.tcl,$(BUILD_DIR)/3_3_resize.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_4_detail_place.odb: $(STAMPS)/3_4_detail_place.sum
	$(call layout,flow/detail_place.tcl,3_4_detail_place)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_4_detail_place.odb
	cp $(<:.odb=.def) $(@:.odb=.def)
	cp $< $@

# REPORTS AND PICTURE
$(eval $(call content_sum,3_place_timing,$(BUILD_DIR)/3_place.odb $(SETUP) $(CONSTRAINTS) \
    flow/report_timing.tcl,$(BUILD_DIR)/3_place.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/reports/3_place.timing.rpt: $(STAMPS)/3_place_timing.sum
	$(call layout,flow/report_timing.tcl,3_place_timing)
	@grep -E "^(wns|tns)" $@

$(eval $(call content_sum,3_place_image,$(BUILD_DIR)/3_place.def flow/image.tcl,$(BUILD_DIR)/3_place.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_place.png: $(STAMPS)/3_place_image.sum
	$(call image,$(BUILD_DIR)/3_place.def,$@)

# CLOCK TREE
# 4_1 builds the trees and hangs the memories on them; 4_2 reads the constraints on the tree and repairs
# setup and hold in both modes at both corners.
$(eval $(call content_sum,4_1_cts,$(BUILD_DIR)/3_place.odb $(SETUP) $(MODES) flow/test_controls.tcl flow/cts.tcl \
    flow/scan_leaf_order.tcl flow/scan_check.tcl,$(BUILD_DIR)/3_place.odb,$(LAYOUT_ENV),ROUTING))
$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts.sum
	$(call layout,flow/cts.tcl,4_1_cts)

$(eval $(call content_sum,4_2_cts_repair,$(BUILD_DIR)/4_1_cts.odb $(SETUP) $(MODES) flow/test_controls.tcl tools/repair.tcl flow/cts_repair.tcl,$(BUILD_DIR)/4_1_cts.odb,$(LAYOUT_ENV),ROUTING))
$(BUILD_DIR)/4_2_cts_repair.odb: $(STAMPS)/4_2_cts_repair.sum
	$(call layout,flow/cts_repair.tcl,4_2_cts_repair)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_2_cts_repair.odb
	cp $(<:.odb=.def) $(@:.odb=.def)
	cp $< $@

# ROUTING
# 5_1 routes globally and repairs on the global routes; overflow stops it. 5_2 starts detailed routing
# only when the timing at global route passes its gate, then repairs on extracted wires and checks
# antennas and the router's rules.
$(eval $(call content_sum,5_1_global_route,$(BUILD_DIR)/4_cts.odb $(SETUP) $(MODES) flow/test_controls.tcl tools/repair.tcl flow/global_route.tcl,$(BUILD_DIR)/4_cts.odb,$(LAYOUT_ENV),FINISH))
$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sum
	$(call layout,flow/global_route.tcl,5_1_global_route)

$(eval $(call content_sum,5_2_route,$(BUILD_DIR)/5_1_global_route.odb $(SETUP) $(MODES) flow/timing.tcl flow/test_controls.tcl flow/route.tcl,$(BUILD_DIR)/5_1_global_route.odb,$(LAYOUT_ENV),FINISH))
$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/5_2_route.sum
	$(call layout,flow/route.tcl,5_2_route)

# A revision that sets ROUTE_FIX takes the violations that detailed routing left out by a fix stage on the
# routed database (flow/route_fix.tcl).
ifeq ($(ROUTE_FIX),1)
$(eval $(call content_sum,5_3_route_fix,$(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/reports/5_2_route.drc.rpt $(SETUP) \
    $(MODES) flow/timing.tcl flow/test_controls.tcl flow/route_fix.tcl,$(BUILD_DIR)/5_2_route.odb,$(LAYOUT_ENV),HAND-OFF))
$(BUILD_DIR)/5_3_route_fix.odb: $(STAMPS)/5_3_route_fix.sum
	$(call layout,flow/route_fix.tcl,5_3_route_fix)
ROUTE_LAST = $(BUILD_DIR)/5_3_route_fix.odb
else
ROUTE_LAST = $(BUILD_DIR)/5_2_route.odb
endif
$(BUILD_DIR)/5_route.odb: $(ROUTE_LAST)
	cp $(<:.odb=.def) $(@:.odb=.def)
	cp $< $@

# FINISH
# Fill, final checks and the netlists; then the final timing on extracted wires, the merged GDS and a picture.
$(eval $(call content_sum,6_final,$(BUILD_DIR)/5_route.odb $(SETUP) $(MODES) flow/test_controls.tcl flow/finish.tcl,$(BUILD_DIR)/5_route.odb,$(LAYOUT_ENV),HAND-OFF))
$(BUILD_DIR)/6_final.odb: $(STAMPS)/6_final.sum
	$(call layout,flow/finish.tcl,6_final)

$(eval $(call content_sum,6_final_timing,$(BUILD_DIR)/6_final.odb $(SETUP) $(MODES) flow/timing.tcl flow/test_controls.tcl flow/final_report.tcl,$(BUILD_DIR)/6_final.odb,$(LAYOUT_ENV),HAND-OFF))
$(BUILD_DIR)/reports/6_final.timing.rpt: $(STAMPS)/6_final_timing.sum
	$(call layout,flow/final_report.tcl,6_final_timing)
	@grep -E "^(slack|slew|router|wiring)" $@

# The clock trees: insertion delay, levels and spread at the registers, skew and the worst path's clock paths
.PHONY: clock-report
clock-report: $(BUILD_DIR)/reports/6_final.clock.rpt
$(eval $(call content_sum,6_final_clock,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(SETUP) $(MODES) \
    flow/timing.tcl flow/clock_report.tcl,$(BUILD_DIR)/reports/6_final.timing.rpt,$(LAYOUT_ENV),HAND-OFF))
$(BUILD_DIR)/reports/6_final.clock.rpt: $(STAMPS)/6_final_clock.sum
	$(call layout,flow/clock_report.tcl,6_final_clock)
	@sed -n '4,8p' $@

# The hold buffers: count, area, their chains by the pins they end on, and their power at TT
.PHONY: hold-report
hold-report: $(BUILD_DIR)/reports/6_final.hold.rpt
$(eval $(call content_sum,6_final_hold,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(SETUP) $(MODES) \
    flow/hold_report.tcl,$(BUILD_DIR)/reports/6_final.timing.rpt,$(LAYOUT_ENV) LIB_FILES="$(TYPICAL_LIB_FILES)",HAND-OFF))
$(BUILD_DIR)/reports/6_final.hold.rpt: $(STAMPS)/6_final_hold.sum
	$(call layout,flow/hold_report.tcl,6_final_hold,LIB_FILES="$(TYPICAL_LIB_FILES)")
	@cat $@

$(eval $(call content_sum,6_final_gds,$(BUILD_DIR)/6_final.def flow/merge_gds.py,$(BUILD_DIR)/6_final.odb,$(GDS_ARGS)))
$(BUILD_DIR)/6_final.gds: $(STAMPS)/6_final_gds.sum
	$(call merge_gds,$(BUILD_DIR)/6_final.def,$@)

$(eval $(call content_sum,6_final_image,$(BUILD_DIR)/6_final.def flow/image.tcl,$(BUILD_DIR)/6_final.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/6_final.png: $(STAMPS)/6_final_image.sum
	$(call image,$(BUILD_DIR)/6_final.def,$@)

# HAND-OFF VIEWS
# The views read the revision's final files as they stand and never rebuild them, so that the ECO's layout,
# which its own script writes under the same names, is handed on by the same rules. Each timing view comes from
# a session that loads one corner and one mode. The func session of a corner extracts the parasitics, and the
# shift session of that corner reads them back. The views read all of flow/config.tcl.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_INPUTS = $(addprefix $(BUILD_DIR)/6_final.,odb def v gds)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(TOP),.odb .def .gds .lef .v .sdc .pins.tsv)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_FUNC_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SHIFT_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_shift_%.lib)
HANDOFF_SHIFT_SDC = $(HANDOFF_DIR)/$(TOP)_shift.sdc
handoff_libs_SS = $(SLOW_LIB_FILES)
handoff_libs_TT = $(TYPICAL_LIB_FILES)
handoff_libs_FF = $(FAST_LIB_FILES)

# $(1) script, $(2) log, $(3) further settings
handoff_session = $(call layout_session,$(1),$(HANDOFF_DIR)/logs/$(2).log,$(3))
# $(1) corner
handoff_corner = CORNER=$(1) LIB_FILES="$(handoff_libs_$(1))"
HANDOFF_FUNC = HANDOFF_MODE=func
HANDOFF_SHIFT = HANDOFF_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE)

# The sessions run one at a time, since each holds the whole block.
.PHONY: handoff-inputs
.NOTPARALLEL: handoff
handoff: $(HANDOFF_FUNC_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_FILES) $(HANDOFF_SHIFT_SDC)
	$(PYTHON) scripts/check_handoff_pins.py --top $(TOP) --netlist $(BUILD_DIR)/6_final.v --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --verilog $(HANDOFF_DIR)/$(TOP).v --liberty $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "missing input $$file"; exit 1; }; done

# FUNC TIMING VIEWS AND PARASITICS
# TT has no corner of its own in the flow, so its sessions read the typical libraries as the slow ones.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call content_sum,handoff_$(corner),$(BUILD_DIR)/6_final.odb \
    $(SETUP) $(MODES) flow/timing.tcl flow/handoff_timing.tcl,handoff-inputs,$(strip \
    $(LAYOUT_ENV) $(HANDOFF_FUNC) $(call handoff_corner,$(corner))),END)))
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(STAMPS)/handoff_%.sum
	$(call handoff_session,flow/handoff_timing.tcl,$*,$(HANDOFF_FUNC) $(call handoff_corner,$*))

# SHIFT TIMING VIEWS
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call content_sum,handoff_shift_$(corner),$(BUILD_DIR)/6_final.odb \
    $(HANDOFF_DIR)/$(TOP)_$(corner).spef $(SETUP) $(MODES) flow/timing.tcl flow/handoff_timing.tcl,$(strip \
    $(HANDOFF_DIR)/$(TOP)_$(corner).spef),$(strip $(LAYOUT_ENV) $(HANDOFF_SHIFT) $(call handoff_corner,$(corner))),END)))
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(STAMPS)/handoff_shift_%.sum
	$(call handoff_session,flow/handoff_timing.tcl,shift_$*,$(HANDOFF_SHIFT) $(call handoff_corner,$*))

# LAYOUT, ABSTRACT, NETLIST AND CONSTRAINTS
$(eval $(call content_sum,handoff_views,$(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(TOP)_SS.spef $(SETUP) $(MODES) \
    flow/handoff_views.tcl,$(HANDOFF_DIR)/$(TOP)_SS.spef,$(LAYOUT_ENV) $(HANDOFF_FUNC),END))
$(HANDOFF_FILES) &: $(STAMPS)/handoff_views.sum
	$(call handoff_session,flow/handoff_views.tcl,views,$(HANDOFF_FUNC))
	@for suffix in odb def gds; do cp $(BUILD_DIR)/6_final.$$suffix $(HANDOFF_DIR)/$(TOP).$$suffix; done

$(eval $(call content_sum,handoff_shift_views,$(BUILD_DIR)/6_final.odb $(HANDOFF_DIR)/$(TOP)_SS.spef $(SETUP) \
    $(MODES) flow/handoff_views.tcl,$(HANDOFF_DIR)/$(TOP)_SS.spef,$(LAYOUT_ENV) $(HANDOFF_SHIFT),END))
$(HANDOFF_SHIFT_SDC): $(STAMPS)/handoff_shift_views.sum
	$(call handoff_session,flow/handoff_views.tcl,shift_views,$(HANDOFF_SHIFT))

# FLOW CHECK
# The routed layout passes when the final report shows no router violation, no wiring fault and no negative
# slack, or when signoff/pending lists what fails. A missing or unreadable line fails it.
flow-check: $(BUILD_DIR)/reports/6_final.timing.rpt
	$(PYTHON) flow/flow_check.py --design $(DESIGN) --report $< --pending signoff/pending

clean_layout:
	rm -rf $(BUILD_DIR)/[2-6]_* $(HANDOFF_DIR) $(STAMPS)/[2-6]_* $(STAMPS)/handoff_*

clean:
	rm -rf $(BUILD_DIR)

# PROTOCOL MODELS
# Run outside CI: the rumur model checker (Debian package rumur) and a C compiler.
.PHONY: model model-broken
model:
	model/murphi/run.sh
model-broken:
	model/murphi/run.sh broken

# OWN LAYOUT CHECKS
# The placed layout against the floorplan and scan targets, and the final layout against the SLVT bound.
FLOORPLAN_REVISION ?= base
floorplan-check: $(BUILD_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $< \
	  --settings flow/config.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) --revision $(FLOORPLAN_REVISION)

vt-check: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/check_vt.py $<

# INTEGRATION AND SIGN-OFF
# test is what CI runs. signoff rebuilds the layout and its views and runs the whole sign-off and the own checks.
.PHONY: test signoff floorplan-check vt-check
test:
	scripts/run_tests.sh

# THE GRADE'S TARGETS
# The 1.25 GHz grade in its own make, under build/ats_fast.
FAST_DIR = build/ats_fast
.PHONY: fast fast-handoff fast-checks
fast:
	$(MAKE) DESIGN=ats_fast finish THREADS=$(THREADS)
fast-handoff:
	$(MAKE) DESIGN=ats_fast handoff THREADS=$(THREADS)
fast-checks:
	$(MAKE) DESIGN=ats_fast flow-check checks floorplan-check vt-check THREADS=$(THREADS)

# THE LOW-POWER REVISION'S TARGETS
# The low-power revision in its own make, under build/ats_lp.
LP_DIR = build/ats_lp
.PHONY: lp lp-handoff lp-checks
lp:
	$(MAKE) DESIGN=ats_lp finish THREADS=$(THREADS)
lp-handoff:
	$(MAKE) DESIGN=ats_lp handoff THREADS=$(THREADS)
lp-checks:
	$(MAKE) DESIGN=ats_lp flow-check checks floorplan-check vt-check THREADS=$(THREADS)

# THE COMPACT REVISION'S TARGETS
# The compact revision in its own make, under build/ats_compact.
COMPACT_DIR = build/ats_compact
.PHONY: compact compact-handoff compact-checks compact-spares
compact:
	$(MAKE) DESIGN=ats_compact finish THREADS=$(THREADS)
compact-handoff:
	$(MAKE) DESIGN=ats_compact handoff THREADS=$(THREADS)
compact-checks:
	$(MAKE) DESIGN=ats_compact flow-check checks floorplan-check vt-check THREADS=$(THREADS)
# The floorplan check is seen to fail on the placement with one group of spare cells removed, on that item alone.
COMPACT_FAULT = $(COMPACT_DIR)/fault/3_place_without_spare_g050.def
.PHONY: compact-spare-fault
compact-spare-fault:
	@test -s $(COMPACT_DIR)/3_place.def || { echo "no placement of the compact revision: make DESIGN=ats_compact place"; exit 1; }
	@mkdir -p $(dir $(COMPACT_FAULT))
	$(PYTHON) scripts/drop_spare_group.py $(COMPACT_DIR)/3_place.def $(COMPACT_FAULT) --group spare_g050_
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $(COMPACT_FAULT) \
	  --settings flow/config.tcl --settings flow/compact.tcl --revision compact > $(COMPACT_FAULT:.def=.log) 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(COMPACT_FAULT:.def=.log); \
	  test $$status = 1 && test "$$(grep -c '^FAIL' $(COMPACT_FAULT:.def=.log))" = 1 && grep -q '^FAIL spares: ' $(COMPACT_FAULT:.def=.log) \
	  && echo "compact-spare-fault: the check fails on the spare cells alone, as it must"

# The committed table of the spare cells, written from the routed layout
compact-spares: $(COMPACT_DIR)/6_final.def
	$(PYTHON) scripts/spare_table.py $< --settings flow/compact.tcl --out doc/spare_cells.csv

# The routed layout's picture for the records, 900 pixels across: runs/<design>_layout.png
.PHONY: picture
picture: $(BUILD_DIR)/6_final.def
	@echo "$(OPENROAD) flow/image.tcl > $(BUILD_DIR)/logs/picture.log"
	@IMAGE_DEF=$< IMAGE_FILE=runs/$(DESIGN)_layout.png IMAGE_WIDTH=900 $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(BUILD_DIR)/logs/picture.log flow/image.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }

# The six configurations are built and judged, one sign-off run at a time, each on SIGNOFF_JOBS cores (one run
# holds about 36 GB, so two never run side by side); SIGNOFF_ARGS may add --record or --release. Once the base is
# routed, the late ECO with the injection-count revision on top of it, the grade, the low-power and the compact
# revisions build side by side, each on THREADS threads.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 11
.PHONY: signoff-eco-revisions signoff-grade signoff-lp signoff-compact signoff-builds
signoff-eco-revisions:
	$(MAKE) -j1 eco eco-handoff THREADS=$(THREADS)
	$(MAKE) -j1 eco2 eco2-handoff THREADS=$(THREADS)
signoff-grade:
	$(MAKE) -j1 fast fast-handoff THREADS=$(THREADS)
signoff-lp:
	$(MAKE) -j1 lp lp-handoff THREADS=$(THREADS)
signoff-compact:
	$(MAKE) -j1 compact compact-handoff THREADS=$(THREADS)
signoff-builds:
	$(MAKE) finish THREADS=$(THREADS)
	$(MAKE) -j 5 handoff signoff-eco-revisions signoff-grade signoff-lp signoff-compact THREADS=$(THREADS)

# Own checks of the six configurations
.PHONY: own-checks
own-checks:
	$(MAKE) flow-check checks floorplan-check vt-check THREADS=$(THREADS)
	$(MAKE) eco-flow-check eco-flow-fault eco-wiring-fault eco-equiv eco-clock-fault eco-scan THREADS=$(THREADS)
	$(MAKE) fast-checks THREADS=$(THREADS)
	$(MAKE) eco2-flow-check eco2-equiv eco2-clock-fault eco2-scan THREADS=$(THREADS)
	$(MAKE) lp-checks THREADS=$(THREADS)
	$(MAKE) compact-checks compact-spare-fault THREADS=$(THREADS)

signoff: signoff-builds
	signoff run signoff/ats.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD_DIR)/signoff.status
	signoff run signoff/ats_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(ECO_DIR)/signoff.status
	signoff run signoff/ats_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(FAST_DIR)/signoff.status
	signoff run signoff/ats_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(ECO2_DIR)/signoff.status
	signoff run signoff/ats_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(LP_DIR)/signoff.status
	signoff run signoff/ats_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(COMPACT_DIR)/signoff.status
	$(MAKE) own-checks THREADS=$(THREADS)
	@echo "sign-off exit status: base $$(cat $(BUILD_DIR)/signoff.status), ECO $$(cat $(ECO_DIR)/signoff.status)," \
	  "1.25 GHz grade $$(cat $(FAST_DIR)/signoff.status), injection count $$(cat $(ECO2_DIR)/signoff.status)," \
	  "low power $$(cat $(LP_DIR)/signoff.status), compact $$(cat $(COMPACT_DIR)/signoff.status)"
	@test "$$(cat $(BUILD_DIR)/signoff.status)$$(cat $(ECO_DIR)/signoff.status)$$(cat $(FAST_DIR)/signoff.status)$$(cat \
	  $(ECO2_DIR)/signoff.status)$$(cat $(LP_DIR)/signoff.status)$$(cat $(COMPACT_DIR)/signoff.status)" = 000000

# RELEASE 1.4, NARROW
# Six whole sign-off runs do not fit in one working session, so the release run may judge the base, the late ECO
# and the compact revision with the release bars, and rebuild the other three byte for byte against release 1.3:
# runs/release_1_3.sha256 holds the SHA-256 of their netlists and layouts from a clean build of release 1.3, and
# release 1.3's verdicts stand for layouts equal to its own. The own checks run on all six.
RELEASE_1_3_SUMS = runs/release_1_3.sha256
RELEASE_1_3_FILES = build/ats/1_synth.v build/ats/6_final.def build/ats/6_final.v \
                    build/ats_eco/6_final.def build/ats_eco/6_final.v \
                    build/ats_fast/1_synth.v build/ats_fast/6_final.def build/ats_fast/6_final.v \
                    build/ats_eco2/1_synth.v build/ats_eco2/6_final.def build/ats_eco2/6_final.v \
                    build/ats_lp/1_synth.v build/ats_lp/6_final.def build/ats_lp/6_final.v
.PHONY: release-sums release-compare release-narrow
# Run in a clean build of release 1.3's commit, made with that commit's own make (make -f <this Makefile>
# release-sums RELEASE_1_3_SUMS=<file> there)
release-sums:
	@{ echo "# Generated by make release-sums in a clean build of commit $$(git rev-parse --short HEAD); do not edit."; \
	   sha256sum $(RELEASE_1_3_FILES); } > $(RELEASE_1_3_SUMS).new
	@mv $(RELEASE_1_3_SUMS).new $(RELEASE_1_3_SUMS)
	@cat $(RELEASE_1_3_SUMS)
release-compare:
	@grep -v '^#' $(RELEASE_1_3_SUMS) | sha256sum --check --strict -
release-narrow: signoff-builds
	$(MAKE) release-compare; echo $$? > build/release-compare.status
	signoff run signoff/ats.toml -j $(SIGNOFF_JOBS) --release; echo $$? > $(BUILD_DIR)/signoff.status
	signoff run signoff/ats_eco.toml -j $(SIGNOFF_JOBS) --release; echo $$? > $(ECO_DIR)/signoff.status
	signoff run signoff/ats_compact.toml -j $(SIGNOFF_JOBS) --release; echo $$? > $(COMPACT_DIR)/signoff.status
	$(MAKE) own-checks THREADS=$(THREADS)
	@echo "byte for byte against release 1.3: $$(cat build/release-compare.status); sign-off exit status: base" \
	  "$$(cat $(BUILD_DIR)/signoff.status), ECO $$(cat $(ECO_DIR)/signoff.status), compact $$(cat $(COMPACT_DIR)/signoff.status)"
	@test "$$(cat build/release-compare.status)$$(cat $(BUILD_DIR)/signoff.status)$$(cat $(ECO_DIR)/signoff.status)$$(cat \
	  $(COMPACT_DIR)/signoff.status)" = 0000
