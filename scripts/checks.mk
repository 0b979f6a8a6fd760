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

.PHONY: checks reset-check scan-check slvt-check clock-report

# Run every check, even after one has failed, and fail at the end.
checks:
	@status=0; \
	for check in reset-check scan-check slvt-check clock-report checks-bad; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# four-state simulation through power-on and builder resets
reset-check:
	@cd $(CHECKS_REPO) && tools/reset_sim.sh -o $(CHECKS_BUILD)/reset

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

# Each check run once on a bad input (scripts/bad_inputs.py), where it must fail
# with its own FAIL line; the target fails if any of them passes or cannot start.
BAD_DIR := $(CHECKS_BUILD)/bad
BAD_INPUTS := $(BAD_DIR)/inputs

.PHONY: checks-bad

checks-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	@cd $(CHECKS_REPO) && python3 scripts/bad_inputs.py --rtl rtl --netlist $(CHECK_NETLIST) \
	  --sdc $(LAYOUT_SDC) --out $(BAD_INPUTS)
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
	expect_fail reset "RESET CHECK FAIL" tools/reset_sim.sh -o $(BAD_DIR)/reset -r $(BAD_INPUTS)/res_if.sv; \
	expect_fail scan "SCAN CHECK FAIL" env SCAN_LEFS="$(CHECK_LEFS)" tools/scan_sim.sh -o $(BAD_DIR)/scan $(BAD_INPUTS)/scan_se_low.v; \
	expect_fail slvt "SLVT CHECK FAIL" env SLVT_NETLIST=$(BAD_INPUTS)/all_slvt.v SLVT_LEFS="$(CHECK_LEFS)" \
	  $(LAYOUT_BATCH) $(CHECKS_REPO)/scripts/slvt_share.tcl; \
	expect_fail clock "LAYOUT REPORT FAIL" env $(LAYOUT_REPORT_ENV) LAYOUT_SDC=$(BAD_INPUTS)/no_clock.sdc \
	  LAYOUT_WORK=$(BAD_DIR)/layout LAYOUT_CORNER=slow $(LAYOUT_BATCH) $(CHECKS_REPO)/scripts/layout_report.tcl; \
	exit $$status
