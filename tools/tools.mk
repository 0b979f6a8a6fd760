# Tool bindings for the flow

SYNTH_TOOL ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

export OPENROAD_EXE := $(PNR_EXE)
export PNR_TOOL := laypnr

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# slow corner, LVT only, macros apart
SYNTH_CELL_LIBS := $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
SYNTH_MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(ASAP7_LIB)/$(m).lib)
SYNTH_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(foreach m,$(MACRO_MASTERS),$(ASAP7_LEF)/$(m).lef)

# synthesis script and its run
SYNTH_SCRIPT_FILE := $(REPO)/tools/synth.tcl

# clock gates that synthesis adds on load enables shared by this many bits or more
SYNTH_CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS := 8

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE_CELL=$(SYNTH_CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_EXCEPT="$(SYNTH_CLOCK_GATE_EXCEPT)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_INCLUDE=$(RTL_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT_FILE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# layout tool batch run of a Tcl script; LAYOUT_BATCH alone is the command
# that takes the script, for recipes that handle its exit status themselves
LAYOUT_BATCH := $(PNR_EXE) -exit -no_init

define run_layout_script
	$(LAYOUT_BATCH) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# The tree builder's bound on skew, from the flow's CTS_MAX_SKEW. The doubled $
# passes the reference on, so that the flow's own make fills it in from config.mk.
export CTS_SKEW_ARGS = -max_skew $$(CTS_MAX_SKEW)

# The layout tool's hold repair pads every endpoint below the margin and then goes on
# buffering endpoints that already meet it. Its own option keeps it to the endpoints
# that miss; the flow's hold repairs pass these arguments.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Messages of the layout tool's timer, beside the standard ones, that tell of a
# constraint naming nothing; the flow check fails on them.
FLOW_CHECK_MESSAGES := STA-9730
