DESIGN ?= agrigento_chan
RESULTS ?= build/$(DESIGN)
NETLIST ?= $(SYNTH_NETLIST)
SDC_DIR ?= constraints
FUNC_SDC ?= $(SDC_DIR)/$(DESIGN)_func.sdc
SDC_FILES = $(wildcard $(SDC_DIR)/*.sdc)
OPENROAD ?= openroad -no_splash -threads 1
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := place

# the files that every layout stage reads, set ahead of the make includes,
# whose rules name them as inputs
FLOW_COMMON = flow/settings.tcl flow/setup.tcl tools/layout.mk tools/layout_step.tcl Makefile $(FLOW_GRADE)

include $(wildcard tools/*.mk)

FORCE:

# A stage is redone when the content of its inputs changes, never for a date
# alone: its stamp holds their sha256 sums and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a speed grade's settings, which flow/settings.tcl reads last
FLOW_GRADE ?=
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif

# an earlier layout whose pins the floorplan takes
FLOW_PINS_DEF ?=
ifneq ($(FLOW_PINS_DEF),)
export FLOW_PINS_DEF
endif

# floorplan: outline, macros, keep-outs and pins
$(RESULTS)/floorplan/inputs.sha256: $(NETLIST) flow/floorplan.tcl $(FLOW_PINS_DEF) $(FLOW_COMMON) FORCE
	$(stamp)
$(RESULTS)/floorplan/$(DESIGN).odb $(RESULTS)/floorplan/$(DESIGN).def &: $(RESULTS)/floorplan/inputs.sha256
	$(call layout_step,floorplan,flow/floorplan.tcl,)

# every flop to its scan twin, before the grid
$(RESULTS)/scan/inputs.sha256: $(RESULTS)/floorplan/$(DESIGN).odb flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(RESULTS)/scan/$(DESIGN).odb $(RESULTS)/scan/$(DESIGN).def &: $(RESULTS)/scan/inputs.sha256
	$(call layout_step,scan,flow/scan_replace.tcl,)

# power grid
$(RESULTS)/pdn/inputs.sha256: $(RESULTS)/scan/$(DESIGN).odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(RESULTS)/pdn/$(DESIGN).odb $(RESULTS)/pdn/$(DESIGN).def &: $(RESULTS)/pdn/inputs.sha256
	$(call layout_step,pdn,flow/pdn.tcl,power_grid)

# global placement, repair, detailed placement and the placed timing report
$(RESULTS)/place/inputs.sha256: $(RESULTS)/pdn/$(DESIGN).odb flow/place.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(RESULTS)/place/$(DESIGN).odb $(RESULTS)/place/$(DESIGN).def $(RESULTS)/place/timing.rpt &: $(RESULTS)/place/inputs.sha256
	$(call layout_step,place,flow/place.tcl,placement power_grid)

.PHONY: floorplan scan pdn place
floorplan: $(RESULTS)/floorplan/$(DESIGN).odb
scan: $(RESULTS)/scan/$(DESIGN).odb
pdn: $(RESULTS)/pdn/$(DESIGN).odb
place: $(RESULTS)/place/$(DESIGN).odb

# picture of the placed layout
PICTURE = $(RESULTS)/place/$(DESIGN).png
$(PICTURE): $(RESULTS)/place/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.2 \
	  $(OPENROAD) -exit flow/picture.tcl > $(RESULTS)/place/picture.log 2>&1 || (tail -20 $(RESULTS)/place/picture.log; exit 1)
	@test -s $@

.PHONY: picture
picture: $(PICTURE)

# floorplan and scan targets held against the floorplan and the stitched layout
.PHONY: check-floorplan
CHECK_LIMITS ?= signoff/$(DESIGN).limits.toml
CHECK_STITCH_DEF ?= $(RESULTS)/stitch/$(DESIGN).def
check-floorplan: $(RESULTS)/floorplan/$(DESIGN).odb $(RESULTS)/stitch/$(DESIGN).odb flow/check_floorplan.tcl
	CHECK_LIMITS=$(CHECK_LIMITS) CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/floorplan/$(DESIGN).def $(OPENROAD) -exit flow/check_floorplan.tcl
	CHECK_LIMITS=$(CHECK_LIMITS) CHECK_STAGE=stitch CHECK_DEF=$(CHECK_STITCH_DEF) $(OPENROAD) -exit flow/check_floorplan.tcl

# the flow through placement and stitching fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal cell or macro, or an open supply
.PHONY: flow-check
flow-check: $(RESULTS)/stitch/$(DESIGN).odb flow/flow_check.tcl $(SDC_FILES)
	$(call flow_check,func)
	$(call flow_check,shift)

# constraints and taps on the placed layout
.PHONY: early
early: $(RESULTS)/stitch/$(DESIGN).odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --early $(RESULTS)/stitch/$(DESIGN).def --out $(RESULTS)/early

# what each timing exception covers on the final layout, in each mode: its
# endpoints, with the clocks that launch and capture their paths
COVER_DEF ?= $(RESULTS)/final/$(DESIGN).def
COVER_SPEF ?= $(RESULTS)/final/$(DESIGN).spef
COVER_DIR ?= $(RESULTS)/exceptions

.PHONY: exception-cover
exception-cover: $(COVER_DEF) $(COVER_SPEF) flow/exception_cover.tcl $(SDC_FILES)
	@mkdir -p $(COVER_DIR)
	@for mode in func shift; do \
	  COVER_MODE=$$mode COVER_DEF=$(COVER_DEF) COVER_SPEF=$(COVER_SPEF) COVER_REPORT=$(COVER_DIR)/$$mode.txt \
	    $(OPENROAD) -exit flow/exception_cover.tcl > $(COVER_DIR)/$$mode.log 2>&1 || \
	    { tail -20 $(COVER_DIR)/$$mode.log; exit 1; }; \
	  cat $(COVER_DIR)/$$mode.txt; \
	done
	@awk '/^total/ { sum += $$2 } END { print "all modes:", sum, "excepted endpoints" }' $(COVER_DIR)/func.txt $(COVER_DIR)/shift.txt

# the bank read into its capture registers, from the routed database's report at the slow corner
BANK_READ_REPORT ?= $(RESULTS)/final/timing.rpt

.PHONY: bank-read-check
bank-read-check: $(BANK_READ_REPORT)
	python3 tests/loop/bank_read_check.py $(BANK_READ_REPORT)

# the table read into the phasor registers, from the same report, for the releases with the self-test
TABLE_READ_REPORT ?= $(RESULTS)/final/timing.rpt

.PHONY: table-read-check
table-read-check: $(TABLE_READ_REPORT)
	python3 tests/loop/table_read_check.py $(TABLE_READ_REPORT)

# worst shift-mode hold on the scan data pins at the fast corner
.PHONY: scan-hold
scan-hold: $(RESULTS)/final/$(DESIGN).v $(RESULTS)/final/$(DESIGN).spef flow/scan_hold.tcl
	SCAN_HOLD_NETLIST=$(RESULTS)/final/$(DESIGN).v SCAN_HOLD_SPEF=$(RESULTS)/final/$(DESIGN).spef \
	  $(STA) -exit flow/scan_hold.tcl | grep -v -x -F '$(READBACK_ALLOWED)'

# What every landing runs: release 1.9's function checks, which need no
# layout, start first in a lane of their own; the sources and early layouts
# that the other lanes share are built beside them, and then three more lanes
# run side by side, each with its own log: release 1.0 and 1.6's function
# checks, releases 1.1 to 1.5, and release 1.7's function checks with release
# 1.9's flow through stitching, its early check, equivalence and floorplan
# check.
CI_LOGS = build/ci_logs
CI_CORES = 5
CI_MAKE = $(MAKE) --no-print-directory SIGNOFF_CORES=$(CI_CORES)
CI_SIGNOFF = $(SIGNOFF) run -j $(CI_CORES)

.PHONY: ci ci-build ci-lane-1 ci-lane-2 ci-lane-3 ci-lane-4
ci:
	rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	$(MAKE) retention-src reset-src
	@( $(MAKE) --no-print-directory ci-lane-4 > $(CI_LOGS)/lane_4.log 2>&1; echo $$? > $(CI_LOGS)/lane_4.status ) & \
	status=0; $(MAKE) ci-build || status=1; \
	if [ $$status = 0 ]; then \
	  for lane in 1 2 3; do \
	    ( $(MAKE) --no-print-directory ci-lane-$$lane > $(CI_LOGS)/lane_$$lane.log 2>&1; \
	      echo $$? > $(CI_LOGS)/lane_$$lane.status ) & \
	  done; \
	else for lane in 1 2 3; do echo "ci-build failed" > $(CI_LOGS)/lane_$$lane.log; echo 1 > $(CI_LOGS)/lane_$$lane.status; done; fi; \
	wait; \
	for lane in 1 2 3 4; do \
	  echo "== lane $$lane"; cat $(CI_LOGS)/lane_$$lane.log; \
	  [ "$$(cat $(CI_LOGS)/lane_$$lane.status)" = 0 ] || status=1; \
	done; \
	for lane in 1 2 3 4; do echo "lane $$lane: exit $$(cat $(CI_LOGS)/lane_$$lane.status)"; done; exit $$status

ci-build:
	$(MAKE) stitch
	$(MAKE) eco-src spare-src metal-src power-src single-port-src mbist-src

ci-lane-1:
	$(CI_SIGNOFF) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(RESULTS)/ci
	$(CI_MAKE) premises
	$(CI_MAKE) taps-range
	$(CI_MAKE) flow-check
	$(CI_MAKE) equiv EQUIV_NETLIST=$(RESULTS)/stitch/$(DESIGN).v EQUIV_SCAN=1
	$(CI_MAKE) early
	$(CI_MAKE) check-floorplan
	$(CI_MAKE) single-port-mutants
	$(CI_SIGNOFF) signoff/$(DESIGN)_1p.toml --only lock,design,bench,coverage,mutants --out $(SINGLE)/ci

ci-lane-2:
	$(CI_MAKE) eco-mutants
	$(CI_SIGNOFF) signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(ECO)/ci
	$(CI_SIGNOFF) signoff/$(DESIGN)_spare.toml --only lock,design,bench,coverage,mutants --out $(SPARE)/ci
	$(CI_MAKE) metal-mutants
	$(CI_SIGNOFF) signoff/$(DESIGN)_metal.toml --only lock,design,bench --out $(METAL)/ci
	$(CI_MAKE) power-mutants
	$(CI_SIGNOFF) signoff/$(DESIGN)_power.toml --only lock,design,bench,coverage,mutants --out $(POWER)/ci

ci-lane-3:
	$(CI_MAKE) mbist-faults mbist-bugs mbist-mutants
	$(CI_SIGNOFF) signoff/$(DESIGN)_mbist.toml --only lock,design,bench,coverage,mutants --out $(MBIST)/ci
	$(CI_MAKE) reset-early reset-equiv reset-floorplan-check

ci-lane-4:
	$(CI_MAKE) reset-tests reset-faults reset-bugs
	$(CI_SIGNOFF) signoff/$(DESIGN)_reset.toml --only lock,design,bench,coverage,mutants --out $(RESET)/ci

# Hand-off views read back as chip integration reads them: the abstract into
# an empty design, each timing view as the one cell of a top under the port
# budgets and against the routed block flat at its corner, and the netlist
# with the parasitics and each mode's constraints. VIEW_DIR points the check at
# other views; each session fails on a mismatch and on any warning in its log.
# The check builds no view, so that it reads another build's or release's
# views as they stand; make views goes first for this build's own.
STA ?= sta -no_splash -threads 1
VIEW_DIR ?= $(RESULTS)/views
READBACK ?= $(RESULTS)/views_check

# $(call read_back,NAME,SETTINGS,TOOL,SCRIPT): one session, its log in the check
# folder. The timer warns that axi_clk and core_clk have no common period when
# it times the scan chain's one step between them through the lockup latch,
# which the functional constraints bound by a maximum delay; only that
# warning is let pass.
READBACK_ALLOWED = Warning 1010: No common period was found between clocks axi_clk and core_clk.
define read_back
	@mkdir -p $(READBACK)
	VIEW_DIR=$(VIEW_DIR) READBACK_DIR=$(READBACK) $(2) $(3) -exit $(4) > $(READBACK)/$(1).log 2>&1; \
	status=$$?; grep -E '^(lef|netlist|timing): ' $(READBACK)/$(1).log | tail -25; \
	if grep -v -x -F '$(READBACK_ALLOWED)' $(READBACK)/$(1).log | grep -E '^(\[WARNING|\[ERROR|Warning|Error)'; then status=1; fi; exit $$status
endef

.PHONY: views-check views-check-lef
views-check-lef:
	$(call read_back,lef,,$(OPENROAD),flow/read_back_lef.tcl)

views-check-netlist-%:
	$(call read_back,netlist_$*,READBACK_MODE=$*,$(STA),flow/read_back_netlist.tcl)

views-check-timing-%:
	$(call read_back,block_$*,READBACK_CORNER=$* READBACK_SIDE=block,$(STA),flow/read_back_timing.tcl)
	$(call read_back,model_$*,READBACK_CORNER=$* READBACK_SIDE=model,$(STA),flow/read_back_timing.tcl)

# The abstract goes first, since the other sessions compare their pins with
# its list. Every part runs, and the target fails if one did.
views-check:
	rm -rf $(READBACK)
	status=0; for part in lef netlist-func netlist-shift timing-slow timing-fast; do \
	  $(MAKE) --no-print-directory views-check-$$part || status=1; done; exit $$status
