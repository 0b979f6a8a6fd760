# ECO 1 on release 1.1's routed database

# Release 1.1's layout is rebuilt as it was released (variant base), and the
# ECO starts from its final database in a variant of its own. The RTL and
# bench changes are patches, applied to copies of rtl/ and tb/.
ECO1_BUILD := $(REPO)/build/eco1
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_PATCHES := $(REPO)/eco/eco1-rtl.patch $(REPO)/eco/eco1-bench.patch
ECO1_FLOW_BUILD := $(ECO1_BUILD)/flow
ECO1_SYNTH := $(ECO1_FLOW_BUILD)/synth/$(DESIGN).v
ECO1_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco1
ECO1_REPORTS := $(FLOW_BUILD)/reports/asap7/$(DESIGN)/eco1
ECO1_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/eco1
ECO1_FINAL := $(ECO1_BUILD)/results
ECO1_CONFIG := signoff/sbvh_builder_eco1.toml
RELEASE_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base

# release 1.1's final DEF as run 023 wrote it
RELEASE_DEF_SHA256 := cb23da0c37a158739ecca5726f6e81755d5c308db1d94f34c487989ada8f5bd4

ECO1_ORFS := $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco1 \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
        -o $(ECO1_RESULTS)/1_2_yosys.v -o $(ECO1_RESULTS)/1_2_yosys.sdc

.PHONY: eco1-sources eco1-synth eco1-layout eco1-final eco1-release-check eco1-equivalence eco1-flow-check eco1-bench \
        eco1-reset-check eco1-ci eco1-views eco1-checks eco1-on-release

# patched copies of rtl/ and tb/, and the design description that names them
eco1-sources: $(ECO1_SOURCES)/applied

$(ECO1_SOURCES)/applied: $(ECO1_PATCHES) $(REPO)/design.json $(wildcard $(REPO)/rtl/*.sv) $(shell find $(REPO)/tb -type f)
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r $(REPO)/rtl $(REPO)/tb $(ECO1_SOURCES)/
	sed -e 's|"rtl/|"build/eco1/src/rtl/|' -e 's|"tb/|"build/eco1/src/tb/|' $(REPO)/design.json > $(ECO1_SOURCES)/design.json
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# The patched RTL, synthesized as release 1.1's was, in a build folder of
# its own. The netlist is then copied to where sign-off reads it.
eco1-synth: $(ECO1_FINAL)/synth.v

$(ECO1_FINAL)/synth.v: $(ECO1_SOURCES)/applied $(SYNTH_SCRIPT_FILE) $(FLOW_SDC)
	$(MAKE) --no-print-directory -f $(REPO)/Makefile FLOW_BUILD=$(ECO1_FLOW_BUILD) RTL_DIR=$(ECO1_SOURCES)/rtl $(ECO1_SYNTH)
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_SYNTH) $@

# release 1.1's final DEF must be run 023's, byte for byte
eco1-release-check: $(FLOW_BUILD)/results/final.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then \
	  echo "eco1: release 1.1's final DEF is run 023's (sha256 $$sum)"; \
	else \
	  echo "eco1: release 1.1's final DEF differs from run 023's: sha256 $$sum"; exit 1; \
	fi

# The ECO's start: release 1.1's final database and constraints, copied in
# as the routed database of the variant.
$(ECO1_RESULTS)/5_route.odb: $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc
	mkdir -p $(ECO1_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $@
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc

# the change, placed and routed in the step after routing
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/5_route.odb $(REPO)/eco/eco1.tcl $(ECO1_SOURCES)/applied
	rm -f $@
	$(ECO1_ORFS) POST_DENSITY_FILL_TCL=$(REPO)/eco/eco1.tcl do-6_1_fill do-6_1_fill.sdc
	grep -E "^eco1:|Number of violations|violations left" $(ECO1_LOGS)/6_1_fill.log

# final report, netlist, parasitics and GDS of the ECO, and the files where
# its sign-off configuration reads them
eco1-final: $(ECO1_FINAL)/final.def $(ECO1_FINAL)/final.gds $(ECO1_FINAL)/final.v $(ECO1_FINAL)/synth.v

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds

$(ECO1_FINAL)/final.def: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_FINAL)/final.v: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.v $@

$(ECO1_FINAL)/final.gds: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_FINAL)
	cp $< $@

# the ECO's final netlist against the patched RTL
eco1-equivalence: $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/synth.v
	$(MAKE) --no-print-directory -f $(REPO)/Makefile FLOW_BUILD=$(ECO1_FLOW_BUILD) RTL_DIR=$(ECO1_SOURCES)/rtl \
	  EQ_NETLIST_DB=$(ECO1_RESULTS)/6_final.odb -o $(ECO1_RESULTS)/6_final.odb equivalence

# the flow's checks on the ECO's reports and logs
eco1-flow-check: eco1-final
	tclsh $(REPO)/scripts/check_flow.tcl -reports $(ECO1_REPORTS) -logs $(ECO1_LOGS) -pending $(FLOW_PENDING) \
	  -design $(DESIGN) $(addprefix -message ,$(FLOW_CHECK_MESSAGES))

# the ECO configuration's lock, design and bench, on the patched sources
eco1-bench: $(ECO1_SOURCES)/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(REPO)/build/signoff/eco1-bench

# the four-state reset check on the patched RTL and bench
eco1-reset-check: $(ECO1_SOURCES)/applied
	@cd $(REPO) && tools/reset_sim.sh -o $(ECO1_BUILD)/checks/reset -d build/eco1/src/design.json -b build/eco1/src/tb

# the ECO as CI runs it
eco1-ci: eco1-release-check eco1-final eco1-flow-check eco1-equivalence eco1-bench eco1-reset-check

# Hand-off views of the ECO's layout. The views' recipes read the layout
# where these variables point. The layout is marked as built, since its
# prerequisites belong to the release's variant, and the views are written
# afresh whenever the ECO's layout changes.
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_LAYOUT_VARIABLES := RESULTS=$(ECO1_RESULTS) FINAL_DIR=$(ECO1_FINAL) VIEWS_DIR=$(ECO1_VIEWS) \
  -o $(ECO1_RESULTS)/6_final.odb -o $(ECO1_FINAL)/final.gds -o $(ECO1_FINAL)/final.def

eco1-views: $(ECO1_VIEWS)/built

$(ECO1_VIEWS)/built: $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/final.gds $(ECO1_FINAL)/final.def
	rm -rf $(ECO1_VIEWS)
	$(MAKE) --no-print-directory -f $(REPO)/Makefile $(ECO1_LAYOUT_VARIABLES) views
	touch $@

# the project's checks on the ECO's layout, with the patched RTL and bench
eco1-checks:
	$(MAKE) --no-print-directory -f $(REPO)/Makefile $(ECO1_LAYOUT_VARIABLES) FINAL_RESULTS=$(ECO1_RESULTS) \
	  CHECKS_BUILD=$(ECO1_BUILD)/checks CHECK_RTL=build/eco1/src/rtl \
	  RESET_SIM_ARGS="-d build/eco1/src/design.json -b build/eco1/src/tb" \
	  SIGNOFF_TIMING=$(REPO)/build/signoff/sbvh_builder_eco1/timing/func checks

# The patched bench on release 1.1's RTL and on its synthesized and final
# netlists. It fails there, because release 1.1 takes command and result
# beats at E3 (run 025).
ECO1_ON_RELEASE := $(ECO1_BUILD)/on-release

eco1-on-release: $(ECO1_SOURCES)/applied $(FLOW_BUILD)/results/final.def $(FLOW_BUILD)/results/synth.v
	mkdir -p $(ECO1_ON_RELEASE)
	sed -e 's|"tb/|"build/eco1/src/tb/|' $(REPO)/design.json > $(ECO1_ON_RELEASE)/design.json
	signoff run $(ECO1_CONFIG) -D sources=build/eco1/on-release -D layout=build/flow/results \
	  --only design,bench,gatesim -j 8 --out $(REPO)/build/signoff/eco1-on-release
