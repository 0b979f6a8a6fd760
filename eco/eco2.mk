# ECO 2 on release 1.3's routed database

# Release 1.3's layout is rebuilt as it was released (variant base), and the
# ECO starts from its final database in a variant of its own. The RTL, bench
# and constraint changes are patches, applied to copies of rtl/, tb/ and
# constraints/.
ECO2_BUILD := $(REPO)/build/eco2
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_PATCHES := $(wildcard $(addprefix $(REPO)/eco/,eco2-rtl.patch eco2-constraints.patch eco2-bench.patch))
ECO2_FLOW_BUILD := $(ECO2_BUILD)/flow
ECO2_SYNTH := $(ECO2_FLOW_BUILD)/synth/$(DESIGN).v
ECO2_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco2
ECO2_REPORTS := $(FLOW_BUILD)/reports/asap7/$(DESIGN)/eco2
ECO2_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/eco2
ECO2_FINAL := $(ECO2_BUILD)/results
ECO2_CONFIG := signoff/sbvh_builder_eco2.toml
RELEASE_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base

# release 1.3's final DEF as run 030 wrote it
RELEASE_DEF_SHA256 := fe65f782f7ab8d858c85324666a9a8b9ee0d42ed8d364aa3e30f41a0145fd0df

ECO2_ORFS := $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(REPO)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco2 \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
        -o $(ECO2_RESULTS)/1_2_yosys.v -o $(ECO2_RESULTS)/1_2_yosys.sdc

.PHONY: eco2-sources eco2-synth eco2-release-check

# patched copies of rtl/, tb/ and constraints/, and the design description that names them
eco2-sources: $(ECO2_SOURCES)/applied

$(ECO2_SOURCES)/applied: $(ECO2_PATCHES) $(REPO)/design.json $(wildcard $(REPO)/rtl/*.sv) $(shell find $(REPO)/tb $(REPO)/constraints -type f)
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r $(REPO)/rtl $(REPO)/tb $(REPO)/constraints $(REPO)/design.json $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"build/eco2/src/rtl/|' -e 's|"tb/|"build/eco2/src/tb/|' -e 's|"constraints/|"build/eco2/src/constraints/|' \
	  $(ECO2_SOURCES)/design.json
	touch $@

# The patched RTL, synthesized as release 1.3's was, in a build folder of
# its own. The netlist is then copied to where sign-off reads it.
eco2-synth: $(ECO2_FINAL)/synth.v

# The patched copies are written again whenever any patch changes, so the
# synthesis follows the RTL patch alone and takes the copies as order-only.
$(ECO2_FINAL)/synth.v: $(REPO)/eco/eco2-rtl.patch $(wildcard $(REPO)/rtl/*.sv) $(SYNTH_SCRIPT_FILE) $(FLOW_SDC) | $(ECO2_SOURCES)/applied
	$(MAKE) --no-print-directory -f $(REPO)/Makefile FLOW_BUILD=$(ECO2_FLOW_BUILD) RTL_DIR=$(ECO2_SOURCES)/rtl $(ECO2_SYNTH)
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_SYNTH) $@

# release 1.3's final DEF must be run 030's, byte for byte
eco2-release-check: $(FLOW_BUILD)/results/final.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then \
	  echo "eco2: release 1.3's final DEF is run 030's (sha256 $$sum)"; \
	else \
	  echo "eco2: release 1.3's final DEF differs from run 030's: sha256 $$sum"; exit 1; \
	fi

# the ECO configuration's lock, design and bench, on the patched sources
.PHONY: eco2-bench eco2-function eco2-reset-check eco2-views eco2-checks eco2-on-release eco2-ci

eco2-bench: $(ECO2_SOURCES)/applied
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(REPO)/build/signoff/eco2-bench

eco2-function: $(ECO2_SOURCES)/applied
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(REPO)/build/signoff/eco2-function

# the four-state reset check on the patched RTL and bench
eco2-reset-check: $(ECO2_SOURCES)/applied
	@cd $(REPO) && tools/reset_sim.sh -o $(ECO2_BUILD)/checks/reset -d build/eco2/src/design.json -b build/eco2/src/tb

# Hand-off views of the ECO's layout. The views' recipes read the layout
# where these variables point, with the patched constraints of each mode. The
# layout is marked as built, since its prerequisites belong to the release's
# variant, and the views are written afresh whenever the ECO's layout changes.
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_LAYOUT_VARIABLES := RESULTS=$(ECO2_RESULTS) FINAL_DIR=$(ECO2_FINAL) VIEWS_DIR=$(ECO2_VIEWS) \
  VIEW_MODE_SDC_func=$(ECO2_SOURCES)/constraints/func.sdc VIEW_MODE_SDC_shift=$(ECO2_SOURCES)/constraints/shift.sdc \
  -o $(ECO2_RESULTS)/6_final.odb -o $(ECO2_FINAL)/final.gds -o $(ECO2_FINAL)/final.def

eco2-views: $(ECO2_VIEWS)/built

$(ECO2_VIEWS)/built: $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/final.gds $(ECO2_FINAL)/final.def
	rm -rf $(ECO2_VIEWS)
	$(MAKE) --no-print-directory -f $(REPO)/Makefile $(ECO2_LAYOUT_VARIABLES) views
	touch $@

# The project's checks on the ECO's layout, with the patched RTL and bench,
# each run even after one has failed. The ECO's spare-cell check stands in
# for the release's, and the bench's new checks run on their bad inputs.
eco2-checks:
	@status=0; \
	for check in reset-check scan-check slvt-check clock-report views-check checks-bad; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(REPO)/Makefile $(ECO2_LAYOUT_VARIABLES) FINAL_RESULTS=$(ECO2_RESULTS) \
	    CHECKS_BUILD=$(ECO2_BUILD)/checks CHECK_RTL=build/eco2/src/rtl \
	    RESET_SIM_ARGS="-d build/eco2/src/design.json -b build/eco2/src/tb" \
	    SIGNOFF_TIMING=$(REPO)/build/signoff/sbvh_builder_eco2/timing/func $$check || status=1; \
	done; \
	for check in eco2-reset-check-netlist eco2-spare-check eco2-bench-bad; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(REPO)/Makefile $$check || status=1; \
	done; \
	exit $$status

# The patched bench on release 1.3's RTL and on its synthesized and final
# netlists. The checks of the power-on gating must fail there.
ECO2_ON_RELEASE := $(ECO2_BUILD)/on-release

eco2-on-release: $(ECO2_SOURCES)/applied $(FLOW_BUILD)/results/final.def $(FLOW_BUILD)/results/synth.v
	rm -rf $(ECO2_ON_RELEASE)
	mkdir -p $(ECO2_ON_RELEASE)
	cp -r $(ECO2_SOURCES)/tb $(REPO)/constraints $(ECO2_ON_RELEASE)/
	sed -e 's|"build/eco2/src/rtl/|"rtl/|' -e 's|"build/eco2/src/|"build/eco2/on-release/|' \
	  $(ECO2_SOURCES)/design.json > $(ECO2_ON_RELEASE)/design.json
	signoff run $(ECO2_CONFIG) -D sources=build/eco2/on-release -D layout=build/flow/results \
	  --only design,bench -j 4 --out $(REPO)/build/signoff/eco2-on-release

# The spare-cell check on the ECO's layout: the spares used, and the bound on
# the spares left. The change used both AND gates of two groups and five of
# the one BUFx8 a group holds, so the bound misses for those kinds; that miss
# stands in signoff/pending as spare-bound. This target passes while the check
# fails on distances alone and the row is listed, and fails on any other fault,
# or when the check passes and the row is still listed.
ECO2_SPARE_LOG := $(ECO2_BUILD)/checks/spares/spares.log

eco2-spare-check:
	@status=0; $(MAKE) --no-print-directory -f $(REPO)/Makefile $(ECO2_LAYOUT_VARIABLES) FINAL_RESULTS=$(ECO2_RESULTS) \
	  CHECKS_BUILD=$(ECO2_BUILD)/checks spare-check || status=$$?; \
	listed=$$(grep -c "^spare-bound " $(FLOW_PENDING) || true); \
	others=$$(grep "SPARE CHECK FAIL" $(ECO2_SPARE_LOG) | grep -vc -E "FAIL: (distance (and|buf) |[0-9]+ problems?$$)" || true); \
	if [ $$status -eq 0 ] && [ $$listed -gt 0 ]; then \
	  echo "eco2: the spare check passes, so remove spare-bound from signoff/pending"; exit 1; \
	elif [ $$status -ne 0 ] && [ $$listed -gt 0 ] && [ $$others -eq 0 ]; then \
	  echo "eco2: the spare check misses only the distance bound, which signoff/pending lists (spare-bound)"; \
	elif [ $$status -ne 0 ]; then \
	  echo "eco2: the spare check failed, log in $(ECO2_SPARE_LOG)"; exit 1; \
	fi

# the ECO as CI runs it
eco2-ci: eco2-release-check eco2-final eco2-flow-check eco2-equivalence eco2-bench eco2-reset-check eco2-spare-check

# The ECO's start: release 1.3's final database and constraints, copied in
# as the routed database of the variant.
$(ECO2_RESULTS)/5_route.odb: $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc
	mkdir -p $(ECO2_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $@
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc

# The change in spare cells, in the step after routing. The changed nets are
# routed in a session of their own, in which every other wire is held, and
# the release's extraction gives the timing before the change. The step
# copies its start to 6_1_fill.odb before the change, so a failed run
# removes that copy.
ECO2_LAYOUT_WORK := $(ECO2_BUILD)/layout

# por_n repeaters: the longest stage, the lengths that a stage and each load
# already on its driver count for besides the wire, and the longest wire from
# the por_n port buffer, a BUFx2. A BUFx8 stage at SS costs about 35 ps and
# drives its load through about 1.2 kohm, while the wire's own delay stays
# small up to about 150 um, so few long stages beat many short ones.
ECO2_POR_REACH_UM ?= 120
ECO2_POR_STAGE_UM ?= 60
ECO2_POR_LOAD_UM ?= 120
ECO2_POR_SOURCE_REACH_UM ?= 50

# AND gates a group may give to the change. With 1 each group keeps an AND
# gate, and the 40 um bound for AND gates holds, but por_n misses its
# 315 ps to two AXI outputs; with 2 the gates lie next to the port buffers.
ECO2_AND_PER_GROUP ?= 2

ECO2_LAYOUT_ENV := ECO2_WORK=$(ECO2_LAYOUT_WORK) ECO2_RELEASE_SPEF=$(RELEASE_RESULTS)/6_final.spef \
  ECO2_RELEASE_DEF=$(RELEASE_RESULTS)/6_final.def ECO2_POR_REACH_UM=$(ECO2_POR_REACH_UM) \
  ECO2_POR_STAGE_UM=$(ECO2_POR_STAGE_UM) ECO2_POR_SOURCE_REACH_UM=$(ECO2_POR_SOURCE_REACH_UM) \
  ECO2_POR_LOAD_UM=$(ECO2_POR_LOAD_UM) ECO2_AND_PER_GROUP=$(ECO2_AND_PER_GROUP)

.PHONY: eco2-layout eco2-final eco2-equivalence eco2-flow-check

eco2-layout: $(ECO2_RESULTS)/6_1_fill.odb

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/5_route.odb $(REPO)/eco/eco2.tcl
	rm -rf $@ $(ECO2_LAYOUT_WORK)
	$(ECO2_LAYOUT_ENV) $(ECO2_ORFS) POST_DENSITY_FILL_TCL=$(REPO)/eco/eco2.tcl do-6_1_fill do-6_1_fill.sdc \
	  || { rm -f $@; exit 1; }
	grep -E "^eco2|Number of violations|violations left" $(ECO2_LOGS)/6_1_fill.log

# final report, netlist, parasitics and GDS of the ECO, and the files where
# its sign-off configuration reads them
eco2-final: $(ECO2_FINAL)/final.def $(ECO2_FINAL)/final.gds $(ECO2_FINAL)/final.v $(ECO2_FINAL)/synth.v

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_final.sdc do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_ORFS) do-gds

$(ECO2_FINAL)/final.def: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_FINAL)/final.v: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.v $@

$(ECO2_FINAL)/final.gds: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_FINAL)
	cp $< $@

# the ECO's final netlist against the patched RTL
eco2-equivalence: $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/synth.v
	$(MAKE) --no-print-directory -f $(REPO)/Makefile FLOW_BUILD=$(ECO2_FLOW_BUILD) RTL_DIR=$(ECO2_SOURCES)/rtl \
	  EQ_NETLIST_DB=$(ECO2_RESULTS)/6_final.odb -o $(ECO2_RESULTS)/6_final.odb equivalence

# the flow's checks on the ECO's reports and logs
eco2-flow-check: eco2-final
	tclsh $(REPO)/scripts/check_flow.tcl -reports $(ECO2_REPORTS) -logs $(ECO2_LOGS) -pending $(FLOW_PENDING) \
	  -design $(DESIGN) $(addprefix -message ,$(FLOW_CHECK_MESSAGES))

# the four-state reset check on the ECO's final netlist, with the patched bench
.PHONY: eco2-reset-check-netlist eco2-reset-check-on-release

eco2-reset-check-netlist: $(ECO2_SOURCES)/applied $(ECO2_FINAL)/final.v
	@cd $(REPO) && tools/reset_sim.sh -o $(ECO2_BUILD)/checks/reset_netlist -b build/eco2/src/tb -n $(ECO2_FINAL)/final.v

# The patched reset check on release 1.3's RTL and final netlist. Both must
# fail on the handshake outputs while por_n is low, and the target fails if
# either passes or stops without that line.
eco2-reset-check-on-release: $(ECO2_SOURCES)/applied $(FLOW_BUILD)/results/final.v
	@cd $(REPO); status=0; \
	for design in rtl netlist; do \
	  log=$(ECO2_ON_RELEASE)/reset_$$design.log; mkdir -p $(ECO2_ON_RELEASE); \
	  if [ $$design = rtl ]; then args=""; else args="-n $(FLOW_BUILD)/results/final.v"; fi; \
	  if tools/reset_sim.sh -o $(ECO2_ON_RELEASE)/reset_$$design -b build/eco2/src/tb $$args > $$log 2>&1; then \
	    echo "eco2: the reset check passed on release 1.3's $$design, log in $$log"; status=1; \
	  elif grep -q "RESET CHECK FAIL: .* with por_n low" $$log; then \
	    echo "eco2: the reset check failed on release 1.3's $$design as it must: $$(grep -m1 'RESET CHECK FAIL: .* with por_n low' $$log)"; \
	  else \
	    echo "eco2: the reset check stopped on release 1.3's $$design without its por_n line, log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# bad inputs of the ECO 2 bench checks

# Each fault is a patch on the patched RTL of build/eco2/src. The bench must
# fail on the por_n rise fault with its own message, and on the late staging
# read with the strict macro models while the standard models pass.
BAD_ECO2_BUILD := $(REPO)/build/bad-eco2
BAD_ECO2_PATCHES ?= $(REPO)/eco
BAD_ECO2_JOBS ?= 4

.PHONY: eco2-bench-bad eco2-bad-por-rise eco2-bad-late-read

eco2-bench-bad: eco2-bad-por-rise eco2-bad-late-read

# copy the patched sources, apply one fault and point the description at the copy
define bad_eco2_copy
	rm -rf $(BAD_ECO2_BUILD)/$(1)
	mkdir -p $(BAD_ECO2_BUILD)
	cp -r $(ECO2_SOURCES) $(BAD_ECO2_BUILD)/$(1)
	rm -f $(BAD_ECO2_BUILD)/$(1)/applied
	patch -p1 --no-backup-if-mismatch -d $(BAD_ECO2_BUILD)/$(1) < $(BAD_ECO2_PATCHES)/bad-eco2-$(1).patch
	sed -i 's|"build/eco2/src/|"build/bad-eco2/$(1)/|' $(BAD_ECO2_BUILD)/$(1)/design.json
endef

# gated register that por_n does not clear
eco2-bad-por-rise: $(ECO2_SOURCES)/applied
	$(call bad_eco2_copy,por-rise)
	@cd $(REPO) && echo "eco2-bad: bench on por-rise, must fail at the rise of por_n"; \
	signoff run $(ECO2_CONFIG) -D sources=build/bad-eco2/por-rise --only design,bench -j $(BAD_ECO2_JOBS) \
	  --out $(REPO)/build/signoff/bad-eco2-por-rise > $(BAD_ECO2_BUILD)/por-rise.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(BAD_ECO2_BUILD)/por-rise.log; \
	if [ $$status -ne 0 ] && grep -q 'just after por_n rose' $(BAD_ECO2_BUILD)/por-rise.log; then \
	  echo "eco2-bad: por-rise failed on the rise check, as it must"; \
	else \
	  echo "eco2-bad: por-rise was not caught by the rise check"; exit 1; \
	fi

# staging read register that loads a cycle late when its bank is idle
eco2-bad-late-read: $(ECO2_SOURCES)/applied
	$(call bad_eco2_copy,late-read)
	sed 's|/tb/macros/strict/|/tb/macros/|' $(REPO)/$(ECO2_CONFIG) > $(BAD_ECO2_BUILD)/late-read-standard.toml
	@cd $(REPO) && echo "eco2-bad: bench on late-read with the strict models, must fail"; \
	signoff run $(ECO2_CONFIG) -D sources=build/bad-eco2/late-read --only design,bench -j $(BAD_ECO2_JOBS) \
	  --out $(REPO)/build/signoff/bad-eco2-late-read-strict > $(BAD_ECO2_BUILD)/late-read-strict.log 2>&1; \
	strict=$$?; grep -E '^(PASS|FAIL) ' $(BAD_ECO2_BUILD)/late-read-strict.log; \
	echo "eco2-bad: bench on late-read with the standard models, must pass"; \
	signoff run $(BAD_ECO2_BUILD)/late-read-standard.toml -D sources=build/bad-eco2/late-read --only design,bench \
	  -j $(BAD_ECO2_JOBS) --out $(REPO)/build/signoff/bad-eco2-late-read-standard > $(BAD_ECO2_BUILD)/late-read-standard.log 2>&1; \
	standard=$$?; grep -E '^(PASS|FAIL) ' $(BAD_ECO2_BUILD)/late-read-standard.log; \
	if [ $$strict -ne 0 ] && grep -q 'child-list word .* differs' $(BAD_ECO2_BUILD)/late-read-strict.log && [ $$standard -eq 0 ]; then \
	  echo "eco2-bad: late-read failed with the strict models and passed with the standard ones, as it must"; \
	else \
	  echo "eco2-bad: late-read did not separate the macro models (strict exit $$strict, standard exit $$standard)"; exit 1; \
	fi
