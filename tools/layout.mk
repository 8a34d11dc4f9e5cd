# Every layout step runs with --no-guess, so that a constraint that matches
# nothing or a value that the tool would default stops it.

LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8

LAYOUT_ENV = FLOW_RESULTS=$(RESULTS) FLOW_NETLIST=$(NETLIST) FLOW_SDC='$(FUNC_SDC)' FLOW_THREADS=$(LAYOUT_THREADS) \
  FLOW_ESTIMATES=tools/estimates.tcl

# $(call layout_step,STAGE,SCRIPT,CHECKS): one step, its log and run record in the stage's folder
define layout_step
	@mkdir -p $(RESULTS)/$(1)
	$(LAYOUT_ENV) FLOW_SCRIPT=$(2) FLOW_CHECKS='$(3)' $(LAYPNR) --no-guess --run-record $(RESULTS)/$(1)/run.json \
	  -exit tools/layout_step.tcl > $(RESULTS)/$(1)/$(1).log 2>&1 || (tail -30 $(RESULTS)/$(1)/$(1).log; exit 1)
endef

# the checks that end the flow through placement, on the stitched layout in each mode
define flow_check
	@mkdir -p $(RESULTS)/flow_check
	$(LAYOUT_ENV) FLOW_SDC=$(SDC_DIR)/$(DESIGN)_$(1).sdc FLOW_STAGE=stitch FLOW_SCRIPT=flow/flow_check.tcl \
	  FLOW_CHECKS='placement power_grid timed' $(LAYPNR) --no-guess --run-record $(RESULTS)/flow_check/$(1).json \
	  -exit tools/layout_step.tcl > $(RESULTS)/flow_check/$(1).log 2>&1 || (tail -30 $(RESULTS)/flow_check/$(1).log; exit 1)
endef

