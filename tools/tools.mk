GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# SYNTHESIS
SYNTH_EFFORT ?= high
SYNTH_VTS ?= LVT RVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
vt_tag = $(patsubst %VT,%,$(1))

SLOW_LIB_FILES = $(foreach vt,$(SYNTH_VTS),$(call vt_libs,$(vt),SS)) $(MACROS:%=$(LIB_DIR)/%.lib)
FAST_LIB_FILES = $(foreach vt,$(SYNTH_VTS),$(call vt_libs,$(vt),FF)) $(MACROS:%=$(LIB_DIR)/%.lib)
TYPICAL_LIB_FILES = $(foreach vt,$(SYNTH_VTS),$(call vt_libs,$(vt),TT)) $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
            $(MACROS:%=$(LEF_DIR)/%.lef)

SYNTH_ENV = TOP=$(TOP) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FILE) \
            SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
            SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)"
# A grade's defines and flow settings join the settings only where it has them, so that the base's stay as they were.
ifneq ($(RTL_DEFINES),)
SYNTH_ENV += SYNTH_DEFINES="$(RTL_DEFINES)"
endif
ifneq ($(FLOW_SETTINGS),)
SYNTH_ENV += FLOW_SETTINGS=$(FLOW_SETTINGS)
endif
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = THREADS=$(THREADS) $(SYNTH_ENV) $(GATESYN) $(SYNTH_SCRIPT)

# The hierarchy as written, from which the synchronizer instances are found
ELAB_ARGS = --top $(TOP) --keep-hier $(addprefix --lib ,$(SLOW_LIB_FILES)) $(addprefix -I ,$(RTL_INCLUDES)) \
            -o $(BUILD_DIR)/1_synth.hier.v $(RTL_FILES)
ifneq ($(RTL_DEFINES),)
ELAB_ARGS += $(addprefix -D ,$(RTL_DEFINES))
endif
ELAB_CMD = $(GATESYN) elab --threads $(THREADS) $(ELAB_ARGS)

# LAYOUT
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_ENV = TOP=$(TOP) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) \
             SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) FLOORPLAN_TCL=$(FLOORPLAN_TCL) PDN_TCL=$(PDN_TCL) \
             LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
             TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" RCX_RULES=$(RCX_RULES) THREADS=$(THREADS)
ifneq ($(FLOW_SETTINGS),)
LAYOUT_ENV += FLOW_SETTINGS=$(FLOW_SETTINGS)
endif
# $(1) script, $(2) log, $(3) further settings
layout = @echo "$(LAYPNR) $(1) > $(BUILD_DIR)/logs/$(2).log"; $(LAYOUT_ENV) $(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(BUILD_DIR)/logs/$(2).log $(1) > /dev/null \
         || { grep -B2 -A2 -E 'ERROR|Error' $(BUILD_DIR)/logs/$(2).log | tail -20; exit 1; }

# A session whose log goes elsewhere than the build's logs folder
# $(1) script, $(2) log file, $(3) further settings
layout_session = @mkdir -p $(dir $(2)); echo "$(LAYPNR) $(1) > $(2)"; \
  $(LAYOUT_ENV) $(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
  || { grep -B2 -A2 -E 'ERROR|Error' $(2) | tail -20; exit 1; }

# GDS
# KLayout merges the cells' layouts into the routed DEF. The memories have no layout and stay empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS = $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_ARGS = --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
           --allow-empty 'fake.*' --top $(TOP)
# $(1) DEF, $(2) GDS
merge_gds = @echo "klayout flow/merge_gds.py > $(BUILD_DIR)/logs/$(notdir $(2)).log"; \
            $(KLAYOUT_PYTHON) flow/merge_gds.py $(GDS_ARGS) --def $(1) --out $(2) > $(BUILD_DIR)/logs/$(notdir $(2)).log 2>&1 \
            || { tail -20 $(BUILD_DIR)/logs/$(notdir $(2)).log; exit 1; }

# PICTURES
# $(1) DEF, $(2) picture
image = @echo "$(OPENROAD) flow/image.tcl > $(BUILD_DIR)/logs/$(notdir $(2)).log"; \
        IMAGE_DEF=$(1) IMAGE_FILE=$(2) $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) \
        -no_splash -exit -log $(BUILD_DIR)/logs/$(notdir $(2)).log flow/image.tcl > /dev/null \
        || { tail -20 $(BUILD_DIR)/logs/$(notdir $(2)).log; exit 1; }
