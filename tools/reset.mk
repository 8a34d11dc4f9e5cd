# Release 1.9: release 1.8 with the snapshot held outside RUNNING and the core
# reset taken on core_clk edges, synthesized and laid out again in the slot of
# releases 1.6 to 1.8. Its sources are release 1.8's with the patch in reset/
# on top, its constraints those in reset/; the layout runs release 1.7's flow
# and settings with the pins of release 1.7's floorplan.

RESET = build/$(DESIGN)_reset
RESET_PATCH = reset/reset.patch
# the patches in the order of the releases; written out, since some of the
# make includes that name them are read after this one
RESET_PATCHES = eco/clip_count.patch spare/spare_revision.patch eco/output_mute.patch power/power.patch \
  single_port/single_port.patch mbist/mbist.patch retention/retention.patch $(RESET_PATCH)
RESET_SDC = $(sort $(wildcard reset/*.sdc))
RESET_GRADE = $(MBIST_GRADE) reset/settings.tcl
RESET_PINS_DEF = $(MBIST)/floorplan/$(DESIGN).def
RESET_MAKE = $(MAKE) --no-print-directory RESULTS=$(RESET) NETLIST=$(RESET)/synth/synth.v SDC_DIR=reset \
  FLOW_GRADE="$(RESET_GRADE)" FLOW_PINS_DEF=$(RESET_PINS_DEF)
RESET_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET)/design.json"))["files"]))')
RESET_VERSION = 0x09
RESET_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(RESET)/design.json"))["clocks"][0]["period_ns"])')
RESET_USED = reset/spares_used.tsv

ifeq ($(filter $(RESULTS),$(RESET)),)

# release 1.8's sources with the reset patch, and release 1.9's constraints
$(RESET)/src/inputs.sha256: $(RESET_PATCHES) $(RESET_SDC) eco/design.py grade/design.py reset/design.py \
  $(ECO_COPY_FILES) FORCE
	$(stamp)
$(RESET)/design.json: $(RESET)/src/inputs.sha256
	rm -rf $(RESET)/src/rtl $(RESET)/src/tb $(RESET)/src/model $(RESET)/src/tests $(RESET)/src/constraints
	cp -r $(ECO_COPY) $(RESET)/src/
	for file in $(RESET_PATCHES); do patch -p1 -s -d $(RESET)/src < $$file || exit 1; done
	cp $(RESET_SDC) $(RESET)/src/constraints/
	cd $(RESET)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(RESET)/src/design.json $(RESET)/src | python3 grade/design.py | python3 reset/design.py > $@

$(RESET)/synth/synth.v: $(RESET)/design.json tools/synth.tcl
	cd $(RESET)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(RESET)/src/synth.log
	rm -rf $(RESET)/synth
	cp -r $(RESET)/src/build/agrigento_chan/synth $(RESET)/synth

RESET_ENV = FLOW_RESULTS=$(RESET) FLOW_NETLIST=$(RESET)/synth/synth.v FLOW_SDC=reset/$(DESIGN)_func.sdc \
  FLOW_THREADS=$(LAYOUT_THREADS) FLOW_ESTIMATES=tools/estimates.tcl FLOW_GRADE="$(RESET_GRADE)"
RESET_COMMON = flow/timing.tcl tools/estimates.tcl tools/route_step.tcl $(RESET_SDC) flow/settings.tcl flow/setup.tcl \
  $(RESET_GRADE) tools/layout.mk tools/reset.mk

# cells downsized where the routed paths have slack, and the changed nets routed again
$(RESET)/recover/inputs.sha256: $(RESET)/route/$(DESIGN).odb $(RESET)/route/$(DESIGN).spef flow/recover.tcl \
  $(RESET_COMMON) FORCE
	$(stamp)
$(RESET)/recover/$(DESIGN).odb $(RESET)/recover/$(DESIGN).def &: $(RESET)/recover/inputs.sha256
	$(RESET_ENV) FLOW_SCRIPT=flow/recover.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(RESET)/recover/run.json -exit tools/route_step.tcl > $(RESET)/recover/recover.log 2>&1 || \
	  (tail -30 $(RESET)/recover/recover.log; exit 1)
	grep -E '^recover: ' $(RESET)/recover/recover.log

$(RESET)/final/inputs.sha256: $(RESET)/recover/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(RESET_COMMON) FORCE
	$(stamp)
$(RESET)/final/$(DESIGN).odb $(RESET)/final/$(DESIGN).def $(RESET)/final/$(DESIGN).v $(RESET)/final/$(DESIGN).spef \
    $(RESET)/final/timing.rpt &: $(RESET)/final/inputs.sha256
	@mkdir -p $(RESET)/final
	$(RESET_ENV) FLOW_FINISH_FROM=recover FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) \
	  --no-guess --run-record $(RESET)/final/run.json -exit tools/route_step.tcl > $(RESET)/final/final.log 2>&1 || \
	  (tail -30 $(RESET)/final/final.log; exit 1)

$(RESET)/final/$(DESIGN).gds: $(RESET)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(RESET)/final/gds.log 2>&1 || (tail -20 $(RESET)/final/gds.log; exit 1)

.PHONY: reset-src reset-synth reset-floorplan reset-place reset-stitch reset-cts reset-route reset-recover \
  reset reset-gds
reset-src: $(RESET)/design.json
reset-synth: $(RESET)/synth/synth.v mbist-floorplan
reset-floorplan reset-place reset-stitch reset-cts reset-route: reset-synth
	$(RESET_MAKE) $(patsubst reset-%,%,$@)
reset-recover: reset-route
	$(MAKE) --no-print-directory $(RESET)/recover/$(DESIGN).odb
reset: reset-recover
	$(MAKE) --no-print-directory $(RESET)/final/$(DESIGN).odb
reset-gds: reset
	$(MAKE) --no-print-directory $(RESET)/final/$(DESIGN).gds

.PHONY: reset-early reset-equiv
reset-early: reset-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_reset.toml -j $(SIGNOFF_CORES) --early $(RESET)/stitch/$(DESIGN).def --out $(RESET)/early

RESET_EQUIV_STAGE ?= stitch
reset-equiv: reset-src reset-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RESET)/$(RESET_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=reset_$(RESET_EQUIV_STAGE) SYNTH_DIR=$(RESET)/synth RTL_FILES="$(RESET_FILES)"

# The checks of release 1.7 on the files of release 1.9, in a make of their
# own that takes the final database as made.
RESET_MADE = $(addprefix -o $(RESET)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
RESET_CHECK_MAKE = $(RESET_MAKE) $(RESET_MADE)
RESET_STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: reset-views
reset-views: reset-gds
	$(RESET_CHECK_MAKE) views
	$(MAKE) --no-print-directory reset-check

# the 34 spare clusters, the two flip-flops of cluster 11 that the pause uses,
# and the revision cells
.PHONY: reset-check
reset-check: reset
	@mkdir -p $(RESET)/views
	python3 tests/spare/spare_check.py --def $(RESET)/final/$(DESIGN).def --lef $(RESET_STDCELL_LEF) \
	  --clusters $(MBIST_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(RESET_VERSION) --used $(RESET_USED) \
	  --report $(RESET)/views/spare_cells.tsv

# floorplan and scan, with the used spare flip-flops as logic and in the chains
.PHONY: reset-floorplan-check
reset-floorplan-check: reset-stitch
	FLOW_GRADE="$(RESET_GRADE)" FLOW_PINS_DEF=$(RESET_PINS_DEF) CHECK_LIMITS=signoff/$(DESIGN)_reset.limits.toml \
	  CHECK_USED_SPARES=$(RESET_USED) CHECK_STAGE=floorplan CHECK_DEF=$(RESET)/floorplan/$(DESIGN).def \
	  $(OPENROAD) -exit flow/check_floorplan.tcl
	FLOW_GRADE="$(RESET_GRADE)" FLOW_PINS_DEF=$(RESET_PINS_DEF) CHECK_LIMITS=signoff/$(DESIGN)_reset.limits.toml \
	  CHECK_USED_SPARES=$(RESET_USED) CHECK_STAGE=stitch CHECK_DEF=$(RESET)/stitch/$(DESIGN).def \
	  $(OPENROAD) -exit flow/check_floorplan.tcl

# The abstract against release 1.7's, whose pins and size release 1.8 kept.
.PHONY: reset-lef
reset-lef: reset-views
	@test -f $(MBIST)/views/$(DESIGN).lef || { echo "reset-lef: no abstract of release 1.7, make mbist-views first"; exit 1; }
	python3 tests/abstract/lef_same.py $(MBIST)/views/$(DESIGN).lef $(RESET)/views/$(DESIGN).lef
	sh tests/abstract/same_bad_inputs.sh $(MBIST)/views/$(DESIGN).lef $(RESET)/views/$(DESIGN).lef $(RESET)/lef_bad_inputs

# The synchronized core reset as data into every SRAM's A_MEN and every
# chan_* register's D, from the synchronizer's second stage, at both corners.
# The same script with a clock too fast for the paths, and on release 1.7's
# netlist, whose reset reaches neither as data, must fail.
RESET_TIMING = $(RESET)/reset_timing
RESET_TIMING_RUN = RESET_TIMING_SDC=reset/$(DESIGN)_func.sdc $(STA) -exit flow/reset_timing.tcl
$(RESET_TIMING)/%.log: $(RESET)/final/$(DESIGN).v $(RESET)/final/$(DESIGN).spef flow/reset_timing.tcl $(RESET_SDC)
	@mkdir -p $(@D)
	RESET_TIMING_NETLIST=$(RESET)/final/$(DESIGN).v RESET_TIMING_SPEF=$(RESET)/final/$(DESIGN).spef \
	  RESET_TIMING_CORNER=$(word 1,$(subst ., ,$*)) RESET_TIMING_CASE=$(word 2,$(subst ., ,$*)) \
	  RESET_TIMING_REPORT=$(RESET_TIMING)/$(subst .,_,$*).tsv $(RESET_TIMING_RUN) > $@.new 2>&1; echo "exit $$?" >> $@.new
	mv $@.new $@
$(RESET_TIMING)/release_1_7.log: $(MBIST)/final/$(DESIGN).v $(MBIST)/final/$(DESIGN).spef flow/reset_timing.tcl $(RESET_SDC)
	@mkdir -p $(@D)
	RESET_TIMING_NETLIST=$(MBIST)/final/$(DESIGN).v RESET_TIMING_SPEF=$(MBIST)/final/$(DESIGN).spef \
	  RESET_TIMING_CORNER=slow RESET_TIMING_CASE=design RESET_TIMING_REPORT=$(RESET_TIMING)/release_1_7.tsv \
	  $(RESET_TIMING_RUN) > $@.new 2>&1; echo "exit $$?" >> $@.new
	mv $@.new $@

.PHONY: reset-timing
reset-timing: $(RESET_TIMING)/slow.design.log $(RESET_TIMING)/fast.design.log $(RESET_TIMING)/slow.tight_clock.log \
    $(RESET_TIMING)/release_1_7.log
	@status=0; \
	for corner in slow fast; do \
	  grep -E '^reset_timing: ' $(RESET_TIMING)/$$corner.design.log; \
	  tail -1 $(RESET_TIMING)/$$corner.design.log | grep -qx 'exit 0' || { echo "reset-timing: $$corner corner failed"; status=1; }; \
	done; \
	for run in slow.tight_clock release_1_7; do \
	  if tail -1 $(RESET_TIMING)/$$run.log | grep -qx 'exit 0'; then \
	    echo "reset-timing: $$run passed, which it must not"; status=1; \
	  elif grep -q '^reset_timing: FAIL' $(RESET_TIMING)/$$run.log; then \
	    echo "reset-timing: $$run fails as it must ($$(grep -E '^reset_timing: ' $(RESET_TIMING)/$$run.log | head -1 | cut -c1-100))"; \
	  else echo "reset-timing: $$run did not run, see $(RESET_TIMING)/$$run.log"; status=1; fi; \
	done; exit $$status

# Every part runs, and the target fails if one failed.
.PHONY: reset-checks
reset-checks: reset-gds reset-views
	@failed=; \
	$(RESET_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(RESET_CHECK_MAKE) four-state-netlist NETLIST=$(RESET)/final/$(DESIGN).v FOUR_STATE_DIR=$(RESET)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(RESET_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(RESET_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(RESET_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(RESET_CHECK_MAKE) table-read-check || failed="$$failed table-read-check"; \
	$(MAKE) --no-print-directory reset-floorplan-check || failed="$$failed reset-floorplan-check"; \
	$(RESET_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(RESET)/design.json PREMISES_RTL_DIR=$(RESET)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(RESET_PERIOD) || failed="$$failed premises"; \
	$(RESET_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(RESET_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory reset-timing || failed="$$failed reset-timing"; \
	$(MAKE) --no-print-directory reset-check || failed="$$failed reset-check"; \
	$(MAKE) --no-print-directory reset-lef || failed="$$failed reset-lef"; \
	$(MAKE) --no-print-directory reset-faults-netlist || failed="$$failed reset-faults-netlist"; \
	if [ -n "$$failed" ]; then echo "reset-checks: failed:$$failed"; exit 1; fi; \
	echo "reset-checks: every part passed"

endif

ifeq ($(filter $(RESULTS),$(RESET)),)

# The own bench of tests/reset: the snapshot outside RUNNING and the core
# reset against the pins that a clock edge samples. Every case passes on
# release 1.9's sources and fails on release 1.8's.
RESET_COMPILE = $(SIM_VERILATE) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY=
.PHONY: reset-tests
RESET_BEFORE = build/$(DESIGN)_retention
reset-tests: $(RESET)/design.json $(RESET_BEFORE)/design.json
	RESET_COMPILE="$(RESET_COMPILE)" python3 tests/reset/run_reset.py --source $(RESET)/src --build $(RESET)/tests
	RESET_COMPILE="$(RESET_COMPILE)" python3 tests/reset/run_reset.py --source $(RESET_BEFORE)/src \
	  --build $(RESET)/tests_release_1_8 --expect-fail

# Release 1.7's fault run and release 1.8's retention run and deliberate bugs
# on release 1.9's sources, and the access count on its final netlist.
.PHONY: reset-faults reset-bugs reset-faults-netlist
reset-faults: $(RESET)/design.json
	MBIST_COMPILE="$(RETENTION_COMPILE)" python3 tests/mbist/run_faults.py --source $(RESET)/src --build $(RESET)/faults_mbist
	RETENTION_COMPILE="$(RETENTION_COMPILE)" python3 tests/retention/run_retention.py --source $(RESET)/src \
	  --build $(RESET)/faults
reset-bugs: $(RESET)/design.json
	RETENTION_COMPILE="$(RETENTION_COMPILE)" python3 tests/retention/run_retention_bugs.py --source $(RESET)/src \
	  --build $(RESET)/bugs
reset-faults-netlist:
	@test -f $(RESET)/final/$(DESIGN).v || { echo "reset-faults-netlist: no netlist $(RESET)/final/$(DESIGN).v"; exit 1; }
	RETENTION_NETLIST_COMPILE="$(RETENTION_COMPILE)" python3 tests/retention/run_retention.py \
	  --netlist $(RESET)/final/$(DESIGN).v --build $(RESET)/faults_final

# Release 1.9's routed layout coloured by unit and its power density; the unit
# map comes from the breakdown of its sign-off run.
RESET_SIGNOFF_DIR = build/signoff/$(DESIGN)_reset
.PHONY: reset-breakdown reset-images
reset-breakdown:
	@mkdir -p $(RESET)/breakdown
	python3 tests/power/breakdown.py $(RESET_SIGNOFF_DIR)/report.json $(RESET_SIGNOFF_DIR)/power/instances.tsv \
	  $(RESET)/final/$(DESIGN).v --map $(RESET)/breakdown/units.tsv > $(RESET)/breakdown/breakdown.txt
	@echo "reset-breakdown: $(RESET)/breakdown"
reset-images: reset
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(RESET)/breakdown/units.tsv \
	  IMAGE_DEF=$(RESET)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_reset.png \
	  $(OPENROAD) -exit flow/images.tcl > $(RESET)/final/image_layout.log 2>&1 || (tail -20 $(RESET)/final/image_layout.log; exit 1)
	python3 flow/power_map.py $(RESET_SIGNOFF_DIR)/power/instances.tsv $(RESET)/final/$(DESIGN).def \
	  doc/images/power_density_reset.png --max 250 --title "release 1.9, routed, workload run"

endif
