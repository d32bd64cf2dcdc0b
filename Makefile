DESIGN ?= ats
TOP ?= ats_agent
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= constraints/ats_func.sdc
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
PYTHON ?= python3

# SOURCES
# design.json lists the RTL; the memories' behavioral models stay out, since their Liberty and LEF stand for them.
design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json")).get(sys.argv[1]) or []))' $(1) 2>/dev/null)
RTL_FILES ?= $(filter-out rtl/macros/%,$(or $(call design_key,files),$(wildcard rtl/*.sv)))
RTL_INCLUDES ?= $(call design_key,inc)

include tools/tools.mk

STAMPS = $(BUILD_DIR)/stamps
SETUP = flow/setup.tcl flow/config.tcl
CONSTRAINTS = $(SDC_FILE) constraints/ats_common.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish clean clean_layout FORCE
FORCE:

all: place
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png $(BUILD_DIR)/reports/3_place.timing.rpt

# Later stages are stubs yet.
cts route finish:
	@echo "$@: flow/$@.tcl is a stub, so the flow ends at placement"; exit 1

# CONTENT SUMS
# A stage runs again when the sum of its inputs' content changes, whatever the files' dates.
# $(1) stage, $(2) files whose content counts, $(3) stages that must exist first, $(4) settings that count
define content_sum
$(STAMPS)/$(1).sum: FORCE | $(3)
	@mkdir -p $$(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(2); printf '%s\n' '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call content_sum,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) flow/config.tcl,,$(SYNTH_ENV) $(ELAB_ARGS)))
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
    flow/scan_stitch.tcl,$(BUILD_DIR)/3_1_global_place.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch.sum
	$(call layout,flow/scan_stitch.tcl,3_2_scan_stitch)

$(eval $(call content_sum,3_3_resize,$(BUILD_DIR)/3_2_scan_stitch.odb $(SETUP) $(CONSTRAINTS) \
    flow/resize.tcl,$(BUILD_DIR)/3_2_scan_stitch.odb,$(LAYOUT_ENV)))
$(BUILD_DIR)/3_3_resize.odb: $(STAMPS)/3_3_resize.sum
	$(call layout,flow/resize.tcl,3_3_resize)

$(eval $(call content_sum,3_4_detail_place,$(BUILD_DIR)/3_3_resize.odb $(SETUP) $(CONSTRAINTS) \
    flow/detail_place.tcl,$(BUILD_DIR)/3_3_resize.odb,$(LAYOUT_ENV)))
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

clean_layout:
	rm -rf $(BUILD_DIR)/2_* $(BUILD_DIR)/3_* $(STAMPS)/2_* $(STAMPS)/3_*

clean:
	rm -rf $(BUILD_DIR)
