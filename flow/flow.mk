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

# Registers that synthesis leaves ungated: the channel registers that a ready
# input loads. A ready has about 200 ps after its input delay, which a load
# multiplexer fits and a clock gate's enable setup, ahead of an early gate
# clock, does not.
SYNTH_CLOCK_GATE_EXCEPT := u_axi_rd/u_ar u_axi_wr/u_aw u_axi_wr/m_axi_w* u_axi_wr/w_beat*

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
FLOORPLAN_SIZE := $(FLOW_BUILD)/floorplan_derivation.txt

export SBVH_ROOT := $(REPO)
export SBVH_BUILD := $(FLOW_BUILD)
export SBVH_RESULTS := $(RESULTS)
export SBVH_REPORTS := $(REPORTS)
export SBVH_RTL_FILES := $(RTL_FILES)
export SBVH_SYNTH_ODB := $(RESULTS)/1_synth.odb
export SBVH_SDC := $(FLOW_SDC)
export MACRO_ARRANGEMENT

# The flow's own make, with synthesis kept out: -o marks the netlist and its
# constraints as current, so no stage is redone before the one asked for.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
        -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_HOOKS := $(addprefix $(REPO)/flow/,config.mk dont_use.tcl scan_swap.tcl macro_row.tcl macro_place.tcl pins.tcl pdn.tcl)
PLACE_HOOKS := $(addprefix $(REPO)/flow/,config.mk scan_stitch.tcl post_global_place.tcl port_buffers.tcl scan_enable_tree.tcl spare_cells.tcl report_place.tcl)

.PHONY: synth floorplan place congestion check_floorplan cts route eco final pictures views flow-check ci-flow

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

# floorplan in the frozen outline, with the utilization that the synthesized area gives
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN_SIZE): $(SBVH_SYNTH_ODB) $(REPO)/flow/floorplan_size.tcl $(REPO)/flow/config.mk
	SBVH_CORE_AREA="$$(sed -n 's/^export CORE_AREA *= *//p' $(REPO)/flow/config.mk)" \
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

# clock tree, macro clock taps and timing repair behind the tree
cts: $(RESULTS)/4_cts.odb

CTS_HOOKS := $(addprefix $(REPO)/flow/,config.mk cts.tcl post_cts.tcl scan_reorder.tcl scan_shift.tcl report_stage.tcl) $(REPO)/tools/tools.mk

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS) $(FLOW_SDC)
	$(ORFS) do-cts

# global route and repair on its wires; it stops on overflow
route: $(RESULTS)/5_route.odb

ROUTE_HOOKS := $(addprefix $(REPO)/flow/,config.mk grt_repair.tcl route.tcl report_stage.tcl) $(REPO)/tools/tools.mk

# On overflow the stage stops and leaves the congestion picture.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(ORFS) do-5_1_grt || { $(draw_congestion); exit 1; }

# antenna repair, detailed route and fill cells; the router's violation count ends the log
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "Number of violations|violations left" $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)/5_2_route.log | tail -1

# ECO on the routed design for the last violations, on parasitics extracted apart
eco: $(RESULTS)/6_1_fill.odb

SBVH_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
export SBVH_RCX_RULES
export SBVH_ROUTE_SPEF := $(RESULTS)/5_route.spef

$(RESULTS)/5_route.spef: $(RESULTS)/5_route.odb $(REPO)/flow/extract.tcl
	SBVH_EXTRACT_DB=$< SBVH_EXTRACT_SPEF=$@ $(call run_layout_script,$(REPO)/flow/extract.tcl,$(REPORTS)/5_route_extract.log)

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.spef $(REPO)/flow/config.mk $(REPO)/flow/eco.tcl $(REPO)/flow/scan_shift.tcl $(REPO)/flow/report_stage.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc

# final database, DEF, netlist and parasitics, GDS merged with the kit's cells,
# and the files where sign-off reads them
FINAL_DIR := $(FLOW_BUILD)/results

final: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.v $(FINAL_DIR)/synth.v

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb $(REPO)/flow/final.tcl $(REPO)/flow/scan_shift.tcl $(REPO)/flow/layer_rc.tcl
	$(ORFS) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(FINAL_DIR)/final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(FINAL_DIR)/final.v: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.v $@

$(FINAL_DIR)/final.gds: $(RESULTS)/6_final.gds
	cp $< $@

$(FINAL_DIR)/synth.v: $(RESULTS)/1_2_yosys.v
	cp $< $@

# pictures for the documents, drawn by OpenROAD from DEF files
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach m,$(MACRO_MASTERS),$(ASAP7_LEF)/$(m).lef)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen SBVH_PICTURE_LEFS="$(PICTURE_LEFS)" \
              SBVH_PICTURE_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
              openroad -no_init -exit $(REPO)/flow/picture.tcl

# Fewer colours keep each picture small enough to commit.
shrink_picture = magick $(1) -colors 48 $(1)

pictures: $(REPO)/doc/layout.png $(REPO)/doc/spares.png $(REPO)/doc/congestion.png

draw_congestion = SBVH_PICTURE=congestion SBVH_PICTURE_DEF=$(RESULTS)/5_1_grt.def \
  SBVH_PICTURE_FILE=$(REPO)/doc/congestion.png $(PICTURE_RUN) > $(REPORTS)/congestion_picture.log 2>&1 \
  && $(call shrink_picture,$(REPO)/doc/congestion.png) && ls -l $(REPO)/doc/congestion.png

$(REPO)/doc/layout.png: $(FINAL_DIR)/final.def $(REPO)/flow/picture.tcl
	SBVH_PICTURE=layout SBVH_PICTURE_DEF=$< SBVH_PICTURE_FILE=$@ $(PICTURE_RUN) > $(REPORTS)/layout_picture.log 2>&1
	$(call shrink_picture,$@)
	ls -l $@

$(REPO)/doc/spares.png: $(FINAL_DIR)/final.def $(REPO)/flow/picture.tcl
	SBVH_PICTURE=spares SBVH_PICTURE_DEF=$< SBVH_PICTURE_FILE=$@ $(PICTURE_RUN) > $(REPORTS)/spares_picture.log 2>&1
	$(call shrink_picture,$@)
	ls -l $@

$(REPO)/doc/congestion.png: $(RESULTS)/5_1_grt.odb $(REPO)/flow/picture.tcl
	$(draw_congestion)

# hand-off views, one session a corner
VIEWS_DIR ?= $(REPO)/build/views
VIEW_WORK := $(FLOW_BUILD)/views
VIEW_SDC := $(VIEW_WORK)/func_views.sdc
VIEW_LIBS_slow := $(foreach vt,LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                  $(foreach m,$(MACRO_MASTERS),$(ASAP7_LIB)/$(m).lib)
VIEW_LIBS_fast := $(foreach vt,LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) \
                  $(foreach m,$(MACRO_MASTERS),$(ASAP7_LIB)/$(m).lib)
VIEW_MODE_SDC_func := $(REPO)/constraints/func.sdc
VIEW_MODE_SDC_shift := $(REPO)/constraints/shift.sdc
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _slow.clock _fast.clock .func.sdc .shift.sdc)

views: $(VIEW_FILES)

# The constraints lose their set_driving_cell lines, which the model would count into every arc.
$(VIEW_SDC): $(FLOW_SDC)
	mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

# The slow session also writes the LEF abstract and the netlist.
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_slow.clock: $(VIEWS_DIR)/$(DESIGN)_slow.lib ;
$(VIEWS_DIR)/$(DESIGN)_fast.spef $(VIEWS_DIR)/$(DESIGN)_fast.clock: $(VIEWS_DIR)/$(DESIGN)_fast.lib ;

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(VIEW_SDC) $(REPO)/flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	SBVH_VIEW_CORNER=$* SBVH_VIEW_LIBS="$(VIEW_LIBS_$*)" SBVH_VIEW_SDC=$(VIEW_SDC) SBVH_VIEWS_DIR=$(VIEWS_DIR) \
	SBVH_VIEW_WORK=$(VIEW_WORK) SBVH_VIEW_FULL_SDC=$(FLOW_SDC) SBVH_DESIGN=$(DESIGN) SBVH_FINAL_DB=$< \
	  $(call run_layout_script,$(REPO)/flow/views.tcl,$(VIEW_WORK)/views_$*.log)

# integration constraints of each mode, resolved at the slow corner
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(RESULTS)/6_final.odb $(VIEWS_DIR)/$(DESIGN)_slow.spef $(REPO)/constraints/%.sdc $(REPO)/flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	SCAN_EN_FREE=0 SBVH_VIEW_MODE=$* SBVH_VIEW_MODE_SDC=$(VIEW_MODE_SDC_$*) SBVH_VIEW_LIBS="$(VIEW_LIBS_slow)" \
	SBVH_VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef SBVH_VIEWS_DIR=$(VIEWS_DIR) SBVH_DESIGN=$(DESIGN) SBVH_FINAL_DB=$< \
	  $(call run_layout_script,$(REPO)/flow/views_sdc.tcl,$(VIEW_WORK)/views_sdc_$*.log)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# equivalence of the final netlist with the RTL
include $(REPO)/tools/equivalence.mk

# Check the final reports and logs for CI: slack, router violations, unrouted
# nets, unconstrained endpoints, constraints that match nothing, macros and
# supplies, each failing unless signoff/pending lists it.
LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
FLOW_PENDING ?= $(REPO)/signoff/pending

flow-check: final
	tclsh $(REPO)/scripts/check_flow.tcl -reports $(REPORTS) -logs $(LOGS) -pending $(FLOW_PENDING) \
	  -design $(DESIGN) $(addprefix -message ,$(FLOW_CHECK_MESSAGES))

# the flow as CI runs it, at full size through detailed routing, and the final netlist against the RTL
ci-flow: place check_floorplan cts route eco final flow-check equivalence
