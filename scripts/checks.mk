# Project checks beside the sign-off command

CHECKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_BUILD ?= $(CHECKS_REPO)/build/checks

ifeq ($(origin run_layout_script),undefined)
include $(CHECKS_REPO)/tools/tools.mk
endif

# the final layout and netlist that the flow writes
FINAL_RESULTS ?= $(RESULTS)
CHECK_NETLIST ?= $(FINAL_RESULTS)/6_final.v
LAYOUT_DB ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_DEF ?=
LAYOUT_SDC ?= $(FINAL_RESULTS)/6_final.sdc
LAYOUT_SPEF ?= $(FINAL_RESULTS)/6_final.spef

CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach flavour,L SL R,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(CHECK_LEF_DIR)/$(macro).lef)

.PHONY: checks reset-check scan-check slvt-check clock-report spare-check views-check

# Run every check, even after one has failed, and fail at the end.
checks:
	@status=0; \
	for check in reset-check scan-check slvt-check clock-report spare-check views-check checks-bad; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# the RTL and bench of the reset check, a patched copy's where these name one
CHECK_RTL ?= rtl
RESET_SIM_ARGS ?=

# four-state simulation through power-on and builder resets
reset-check:
	@cd $(CHECKS_REPO) && tools/reset_sim.sh -o $(CHECKS_BUILD)/reset $(RESET_SIM_ARGS)

# The same on the final netlist, from an all-unknown start, and after a shift of random
# data through every chain.
RESET_NETLIST ?= $(CHECK_NETLIST)

.PHONY: reset-check-netlist

reset-check-netlist:
	@cd $(CHECKS_REPO) && tools/reset_sim.sh -o $(CHECKS_BUILD)/reset_netlist -n $(RESET_NETLIST) $(RESET_SIM_ARGS)

# shift through every chain of the final netlist
scan-check:
	@cd $(CHECKS_REPO) && SCAN_LEFS="$(CHECK_LEFS)" tools/scan_sim.sh -o $(CHECKS_BUILD)/scan $(CHECK_NETLIST)

# SLVT cells of the final netlist
slvt-check:
	@mkdir -p $(CHECKS_BUILD)/slvt
	@echo "slvt share: counting $(CHECK_NETLIST), log in $(CHECKS_BUILD)/slvt/slvt.log"
	@SLVT_NETLIST=$(CHECK_NETLIST) SLVT_LEFS="$(CHECK_LEFS)" \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/slvt_share.tcl,$(CHECKS_BUILD)/slvt/slvt.log)
	@grep -E "^slvt share|SLVT CHECK" $(CHECKS_BUILD)/slvt/slvt.log

# utilization, clock skew and insertion delay of the final layout at both corners, from
# LAYOUT_DEF where it is given
LAYOUT_REPORT_ENV = LAYOUT_DB=$(LAYOUT_DB) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SPEF=$(LAYOUT_SPEF) \
                    LAYOUT_WORK=$(CHECKS_BUILD)/layout

clock-report:
	@mkdir -p $(CHECKS_BUILD)/layout
	@echo "layout report: slow corner, log in $(CHECKS_BUILD)/layout/slow.log"
	@$(LAYOUT_REPORT_ENV) LAYOUT_CORNER=slow \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/layout_report.tcl,$(CHECKS_BUILD)/layout/slow.log)
	@grep -A8 -E "^layout report|^Clock" $(CHECKS_BUILD)/layout/slow.log | grep -E "^layout report|skew$$"
	@echo "layout report: fast corner, log in $(CHECKS_BUILD)/layout/fast.log"
	@$(LAYOUT_REPORT_ENV) LAYOUT_CORNER=fast \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/layout_report.tcl,$(CHECKS_BUILD)/layout/fast.log)
	@grep -A8 -E "^layout report|^Clock" $(CHECKS_BUILD)/layout/fast.log | grep -E "^layout report|skew$$"

# scan_en in shift mode at both corners: setup and hold from the port into the scan
# selects and clock gate test enables, its sinks, insertion delay and buffers, and
# the whole mode's worst slack beside them. A report, not a check. The flow extracts
# the wires once, with the kit's one set of RC rules, so both corners read the same
# SPEF unless these name others.
SCAN_ENABLE_SDC ?= $(CHECKS_REPO)/constraints/shift.sdc
SCAN_ENABLE_SPEF_SLOW ?= $(LAYOUT_SPEF)
SCAN_ENABLE_SPEF_FAST ?= $(LAYOUT_SPEF)
SCAN_ENABLE_ENV = $(LAYOUT_REPORT_ENV) LAYOUT_SDC=$(SCAN_ENABLE_SDC) LAYOUT_WORK=$(CHECKS_BUILD)/scan_enable

.PHONY: scan-enable-report

scan-enable-report:
	@mkdir -p $(CHECKS_BUILD)/scan_enable
	@echo "scan enable report: slow corner, log in $(CHECKS_BUILD)/scan_enable/slow.log"
	@$(SCAN_ENABLE_ENV) LAYOUT_SPEF=$(SCAN_ENABLE_SPEF_SLOW) LAYOUT_CORNER=slow \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/scan_enable_report.tcl,$(CHECKS_BUILD)/scan_enable/slow.log)
	@grep -E "^scan enable report" $(CHECKS_BUILD)/scan_enable/slow.log
	@echo "scan enable report: fast corner, log in $(CHECKS_BUILD)/scan_enable/fast.log"
	@$(SCAN_ENABLE_ENV) LAYOUT_SPEF=$(SCAN_ENABLE_SPEF_FAST) LAYOUT_CORNER=fast \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/scan_enable_report.tcl,$(CHECKS_BUILD)/scan_enable/fast.log)
	@grep -E "^scan enable report" $(CHECKS_BUILD)/scan_enable/fast.log

# spare cell groups of the final layout: contents, ties, clock, and the distance
# from every standard cell to the nearest spare of each kind
SPARE_BOUND_UM ?= 40
SPARE_CHECK = SPARE_BOUND_UM=$(SPARE_BOUND_UM) $(LAYOUT_BATCH) $(CHECKS_REPO)/scripts/spare_cells.tcl

spare-check:
	@mkdir -p $(CHECKS_BUILD)/spares
	@echo "spare check: $(LAYOUT_DB), log in $(CHECKS_BUILD)/spares/spares.log"
	@SPARE_DB=$(LAYOUT_DB) $(SPARE_CHECK) > $(CHECKS_BUILD)/spares/spares.log 2>&1; \
	status=$$?; grep -E "^spare check: ([0-9]+ groups|kind|distance|area)|SPARE CHECK" $(CHECKS_BUILD)/spares/spares.log; exit $$status

# Read the hand-off views as the chip does: the LEF against the signed-off DEF, and
# each Liberty model in a small top with the locked port budgets, whose port slacks
# must lie within VIEWS_TOLERANCE_PS of the sign-off run's flat figures. An output
# may also lie lower by the reference register's clock spread, since sign-off credits
# it with the tree that its register shares with that register.
VIEWS_TOLERANCE_PS ?= 18
SIGNOFF_TIMING ?= $(CHECKS_REPO)/build/signoff/sbvh_builder/timing/func
VIEWS_CHECK = python3 $(CHECKS_REPO)/scripts/views_check.py --def $(FINAL_DIR)/final.def \
  --limits $(CHECKS_REPO)/signoff/sbvh_builder.limits.toml --flat $(SIGNOFF_TIMING) \
  --cell-lib-slow $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  --cell-lib-fast $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
  --timer "$(LAYOUT_BATCH)" --timing-script $(CHECKS_REPO)/scripts/views_timing.tcl \
  --tolerance-ps $(VIEWS_TOLERANCE_PS)

views-check:
	@mkdir -p $(CHECKS_BUILD)/views
	@echo "views check: $(VIEWS_DIR), log in $(CHECKS_BUILD)/views/views.log"
	@$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(CHECKS_BUILD)/views > $(CHECKS_BUILD)/views/views.log 2>&1; \
	status=$$?; grep -E "^views (lef|timing): (size|obstructions|[0-9]+ (signal|ports)|slow|fast)|^views: |VIEWS CHECK" $(CHECKS_BUILD)/views/views.log; exit $$status

# Estimate of an idle copy's power (clock running, no node in flight): the final
# netlist simulated through reset and an idle window, and the sign-off power
# check's timer set-up read with that window's activity. A report, not a check.
SIGNOFF_FOLDER ?= $(CHECKS_REPO)/build/signoff/sbvh_builder

.PHONY: idle-power

idle-power:
	@cd $(CHECKS_REPO) && tools/idle_sim.sh -o $(CHECKS_BUILD)/idle/sim $(CHECK_NETLIST)
	@cd $(CHECKS_REPO) && python3 scripts/idle_power.py $(SIGNOFF_FOLDER) $(CHECKS_BUILD)/idle/sim/idle.vcd \
	  $(CHECKS_BUILD)/idle --limits signoff/sbvh_builder.limits.toml > $(CHECKS_BUILD)/idle/idle_power.txt
	@cat $(CHECKS_BUILD)/idle/idle_power.txt

# Each check run once on a bad input (scripts/bad_inputs.py, and for the spare
# check scripts/bad_spares.tcl), where it must fail with its own FAIL line; the
# target fails if any of them passes or cannot start. The spare check must fail
# on the distance, not only on some other fault of the layout.
BAD_DIR := $(CHECKS_BUILD)/bad
BAD_INPUTS := $(BAD_DIR)/inputs

.PHONY: checks-bad

checks-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	@cd $(CHECKS_REPO) && python3 scripts/bad_inputs.py --rtl $(CHECK_RTL) --netlist $(CHECK_NETLIST) \
	  --sdc $(LAYOUT_SDC) --views $(VIEWS_DIR) --out $(BAD_INPUTS)
	@SPARE_DB=$(LAYOUT_DB) SPARE_BAD_DB=$(BAD_INPUTS)/spares_removed.odb \
	  $(call run_layout_script,$(CHECKS_REPO)/scripts/bad_spares.tcl,$(BAD_DIR)/spares_removed.log)
	@grep "^bad input" $(BAD_DIR)/spares_removed.log
	@status=0; \
	expect_fail() { \
	  name=$$1; pattern=$$2; log=$(BAD_DIR)/$$name.log; shift 2; \
	  if "$$@" > $$log 2>&1; then \
	    echo "bad input: $$name check passed on a bad input, log in $$log"; status=1; \
	  elif grep -q "$$pattern" $$log; then \
	    echo "bad input: $$name check failed as it must: $$(grep "$$pattern" $$log | tail -1)"; \
	  else \
	    echo "bad input: $$name check stopped without its FAIL line, log in $$log"; status=1; \
	  fi; \
	}; \
	cd $(CHECKS_REPO); \
	expect_fail reset "RESET CHECK FAIL" tools/reset_sim.sh -o $(BAD_DIR)/reset $(RESET_SIM_ARGS) -r $(BAD_INPUTS)/res_if.sv; \
	expect_fail scan "SCAN CHECK FAIL" env SCAN_LEFS="$(CHECK_LEFS)" tools/scan_sim.sh -o $(BAD_DIR)/scan $(BAD_INPUTS)/scan_se_low.v; \
	expect_fail slvt "SLVT CHECK FAIL" env SLVT_NETLIST=$(BAD_INPUTS)/all_slvt.v SLVT_LEFS="$(CHECK_LEFS)" \
	  $(LAYOUT_BATCH) $(CHECKS_REPO)/scripts/slvt_share.tcl; \
	expect_fail clock "LAYOUT REPORT FAIL" env $(LAYOUT_REPORT_ENV) LAYOUT_SDC=$(BAD_INPUTS)/no_clock.sdc \
	  LAYOUT_WORK=$(BAD_DIR)/layout LAYOUT_CORNER=slow $(LAYOUT_BATCH) $(CHECKS_REPO)/scripts/layout_report.tcl; \
	expect_fail spares "SPARE CHECK FAIL: distance" env SPARE_DB=$(BAD_INPUTS)/spares_removed.odb $(SPARE_CHECK); \
	expect_fail views "VIEWS CHECK FAIL" $(VIEWS_CHECK) --views $(BAD_INPUTS)/views --work $(BAD_DIR)/views; \
	exit $$status
