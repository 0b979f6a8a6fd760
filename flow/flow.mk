# Layout flow of sbvh_builder, through placement

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN := sbvh_builder

# where a run builds, and from which sources
FLOW_BUILD ?= $(REPO)/build/flow
RTL_DIR ?= $(REPO)/rtl
RTL_FILES ?= $(RTL_DIR)/sbvh_pkg.sv $(filter-out $(RTL_DIR)/sbvh_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RTL_PARAMETERS ?=
FLOW_SDC := $(REPO)/constraints/func.sdc

# Pin the thread count, so that runs repeat.
NUM_CORES := 8

MACRO_MASTERS := fakeram_256x128 fakeram7_256x32 fakeram7_64x256

# Barred cells: the platform's own list, the scan flops other than SDFH, DFFHQx4
# and the flops with set or reset, which have no scan twin, and SLVT flops, since
# flops stay LVT. The list goes on the flow's command line, because the
# platform's settings would replace it otherwise.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN* DFFL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

include $(REPO)/tools/tools.mk

# The second macro arrangement, with the staging macros in the north-west
# corner, runs as its own variant of the flow.
FLOW_VARIANT ?= base
ifeq ($(FLOW_VARIANT),staging_nw)
MACRO_ARRANGEMENT := staging_northwest
else
MACRO_ARRANGEMENT := south_row
endif

SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(FLOW_BUILD)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
FLOORPLAN_SIZE := $(RESULTS)/floorplan.mk

export SBVH_ROOT := $(REPO)
export SBVH_BUILD := $(FLOW_BUILD)
export SBVH_RESULTS := $(RESULTS)
export SBVH_REPORTS := $(REPORTS)
export SBVH_FLOORPLAN_SIZE := $(FLOORPLAN_SIZE)
export SBVH_RTL_FILES := $(RTL_FILES)
export SBVH_SYNTH_ODB := $(RESULTS)/1_synth.odb
export MACRO_ARRANGEMENT

# The flow's own make, with synthesis kept out: -o marks the netlist and its
# constraints as current, so no stage is redone before the one asked for.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
        -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS := $(addprefix $(REPO)/flow/,config.mk dont_use.tcl scan_swap.tcl macro_row.tcl macro_place.tcl pins.tcl pdn.tcl)
PLACE_HOOKS := $(addprefix $(REPO)/flow/,config.mk scan_stitch.tcl scan_enable_tree.tcl report_place.tcl)

.PHONY: synth floorplan place congestion check_floorplan

# synthesis
synth: $(RESULTS)/1_synth.odb

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT_FILE)
	$(run_synthesis)

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	SCAN_EN_FREE=1 $(ORFS) do-1_synth

# floorplan, sized from the synthesized area
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN_SIZE): $(SBVH_SYNTH_ODB) $(REPO)/flow/floorplan_size.tcl
	$(call run_layout_script,$(REPO)/flow/floorplan_size.tcl,$(RESULTS)/floorplan_size.log)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SIZE) $(FLOORPLAN_HOOKS)
	SCAN_EN_FREE=1 $(ORFS) do-floorplan

# global and detailed placement; the placed timing goes to reports/.../place_timing.txt
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	SCAN_EN_FREE=1 $(ORFS) do-place

# trial global route of the placed design, for overflow
congestion: $(REPORTS)/place_congestion.log

$(REPORTS)/place_congestion.log: $(RESULTS)/3_place.odb $(REPO)/flow/congestion.tcl
	$(call run_layout_script,$(REPO)/flow/congestion.tcl,$@)
	grep -iE "overflow|total" $@ | tail -8

# floorplan and scan targets, on the placed design unless CHECK_DB names another
CHECK_DB ?= $(RESULTS)/3_place.odb

check_floorplan: $(CHECK_DB)
	CHECK_DB=$< $(PNR_EXE) -exit -no_init $(REPO)/scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v "^read \|^generated-by" $(REPORTS)/check_floorplan.log; exit $$status
