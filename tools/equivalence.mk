# Equivalence of the final netlist with the RTL, by eqcheck

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below. The
# build folder is made first, because on a clean checkout it does not exist
# yet when make reads this file, and the real path would come out empty.
EQ_NETLIST_DB ?= $(RESULTS)/6_final.odb
EQ_DIR = $(shell mkdir -p $(FLOW_BUILD) && readlink -f $(FLOW_BUILD))/eqcheck
EQ_INPUTS = $(EQ_DIR)/inputs
EQ_BUDGET_S ?= 3600
EQ_CELL_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
EQ_MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(ASAP7_LIB)/$(m).lib)
EQ_LIB_LIST = $(subst $(eq_space),$(eq_comma) ,$(strip $(foreach lib,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS),'$(realpath $(lib))')))
eq_comma := ,
eq_space := $(subst ,, )

.PHONY: equivalence

equivalence: $(EQ_DIR)/passed

# Reference: the RTL as word-level cells, macros as cells of their Liberty files, scan outputs off.
$(EQ_INPUTS)/reference.v: $(RTL_FILES)
	mkdir -p $(EQ_INPUTS)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_INPUTS)/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	cut -d' ' -f1 $(EQ_INPUTS)/findings.txt | sort | uniq -c

# candidate: the final netlist, scan stitched, scan outputs off
$(EQ_INPUTS)/netlist.v: $(EQ_NETLIST_DB) $(REPO)/tools/eqcheck_netlist.tcl
	mkdir -p $(EQ_INPUTS)
	SBVH_EQ_DB=$< SBVH_EQ_NETLIST=$@ $(call run_layout_script,$(REPO)/tools/eqcheck_netlist.tcl,$(EQ_DIR)/netlist.log)

# scan_en is held at 0, so the chains are compared in functional mode only. The
# reference has x values (findings.txt), which the netlist may fill either way.
# Both resets are named and held through the synchronizers and the units' reset
# flops, so that the proof starts from the state that the RTL's reset gives.
$(EQ_DIR)/job.yaml: $(REPO)/tools/equivalence.mk
	mkdir -p $(EQ_DIR)
	echo "input_paths:" > $@
	echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" >> $@
	echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" >> $@
	echo "verilog_design1_top: '$(DESIGN)'" >> $@
	echo "verilog_design2_top: '$(DESIGN)'" >> $@
	echo "liberty_files: [$(EQ_LIB_LIST)]" >> $@
	echo "mode: replace" >> $@
	echo "golden_x: dont_care" >> $@
	echo "coarse_cells: true" >> $@
	echo "clock: ['core_clk']" >> $@
	echo "constants: {scan_en: 0}" >> $@
	echo "reset: {rst_n: 0, por_n: 0}" >> $@
	echo "reset_cycles: 8" >> $@
	echo "hints: ['$(shell readlink -f $(SYNTH_DIR))/stages']" >> $@
	echo "threads: $(NUM_CORES)" >> $@
	echo "budget_wall_s: $(EQ_BUDGET_S)" >> $@
	echo "report_json: 'report.json'" >> $@

# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget.
$(EQ_DIR)/passed: $(EQ_INPUTS)/reference.v $(EQ_INPUTS)/netlist.v $(EQ_DIR)/job.yaml
	rm -f $@
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 $(EQ_DIR)/eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@
