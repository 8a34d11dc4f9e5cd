# Release 1.6: release 1.5's function on single-port delay banks, synthesized
# and laid out again in an outline derived from its own netlist. Its sources
# are release 1.5's with the patch in single_port/ on top; the layout runs
# release 1.5's flow with the settings in single_port/ last. The pins keep
# release 1.5's edges and order, which are the grade's.

SINGLE = build/$(DESIGN)_1p
SINGLE_PATCH = single_port/single_port.patch
SINGLE_GRADE = grade/settings.tcl spare/settings.tcl power/settings.tcl single_port/settings.tcl
SINGLE_MAKE = $(MAKE) --no-print-directory RESULTS=$(SINGLE) NETLIST=$(SINGLE)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="$(SINGLE_GRADE)" FLOW_PINS_ORDER_DEF=$(GRADE_PINS_DEF)
SINGLE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SINGLE)/design.json"))["files"]))')
SINGLE_VERSION = 0x06
SINGLE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SINGLE)/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE)),)

# release 1.5's sources with the single-port patch
$(SINGLE)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH) \
  $(GRADE_SDC) eco/design.py grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(SINGLE)/design.json: $(SINGLE)/src/inputs.sha256
	rm -rf $(SINGLE)/src/rtl $(SINGLE)/src/tb $(SINGLE)/src/model $(SINGLE)/src/tests $(SINGLE)/src/constraints
	cp -r $(ECO_COPY) $(SINGLE)/src/
	patch -p1 -s -d $(SINGLE)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH); do \
	  patch -p1 -s -d $(SINGLE)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(SINGLE)/src/constraints/
	cd $(SINGLE)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(SINGLE)/src/design.json $(SINGLE)/src | python3 grade/design.py > $@

$(SINGLE)/synth/synth.v: $(SINGLE)/design.json tools/synth.tcl
	cd $(SINGLE)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(SINGLE)/src/synth.log
	rm -rf $(SINGLE)/synth
	cp -r $(SINGLE)/src/build/agrigento_chan/synth $(SINGLE)/synth

SINGLE_ENV = FLOW_RESULTS=$(SINGLE) FLOW_NETLIST=$(SINGLE)/synth/synth.v FLOW_SDC=grade/$(DESIGN)_func.sdc \
  FLOW_THREADS=$(LAYOUT_THREADS) FLOW_ESTIMATES=tools/estimates.tcl FLOW_GRADE="$(SINGLE_GRADE)"
SINGLE_COMMON = flow/timing.tcl tools/estimates.tcl tools/route_step.tcl $(GRADE_SDC) flow/settings.tcl flow/setup.tcl \
  $(SINGLE_GRADE) tools/layout.mk tools/single_port.mk

# cells downsized where the routed paths have slack, and the changed nets routed again
$(SINGLE)/recover/inputs.sha256: $(SINGLE)/route/$(DESIGN).odb $(SINGLE)/route/$(DESIGN).spef flow/recover.tcl \
  $(SINGLE_COMMON) FORCE
	$(stamp)
$(SINGLE)/recover/$(DESIGN).odb $(SINGLE)/recover/$(DESIGN).def &: $(SINGLE)/recover/inputs.sha256
	$(SINGLE_ENV) FLOW_SCRIPT=flow/recover.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(SINGLE)/recover/run.json -exit tools/route_step.tcl > $(SINGLE)/recover/recover.log 2>&1 || \
	  (tail -30 $(SINGLE)/recover/recover.log; exit 1)
	grep -E '^recover: ' $(SINGLE)/recover/recover.log

$(SINGLE)/final/inputs.sha256: $(SINGLE)/recover/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(SINGLE_COMMON) FORCE
	$(stamp)
$(SINGLE)/final/$(DESIGN).odb $(SINGLE)/final/$(DESIGN).def $(SINGLE)/final/$(DESIGN).v $(SINGLE)/final/$(DESIGN).spef \
    $(SINGLE)/final/timing.rpt &: $(SINGLE)/final/inputs.sha256
	@mkdir -p $(SINGLE)/final
	$(SINGLE_ENV) FLOW_FINISH_FROM=recover FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) \
	  --no-guess --run-record $(SINGLE)/final/run.json -exit tools/route_step.tcl > $(SINGLE)/final/final.log 2>&1 || \
	  (tail -30 $(SINGLE)/final/final.log; exit 1)

$(SINGLE)/final/$(DESIGN).gds: $(SINGLE)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(SINGLE)/final/gds.log 2>&1 || (tail -20 $(SINGLE)/final/gds.log; exit 1)

.PHONY: single-port-src single-port-synth single-port-floorplan single-port-place single-port-stitch single-port-cts \
  single-port-route single-port-recover single-port single-port-gds
single-port-src: $(SINGLE)/design.json
single-port-synth: $(SINGLE)/synth/synth.v $(GRADE_PINS_DEF)
single-port-floorplan single-port-place single-port-stitch single-port-cts single-port-route: single-port-synth
	$(SINGLE_MAKE) $(patsubst single-port-%,%,$@)
single-port-recover: single-port-route
	$(MAKE) --no-print-directory $(SINGLE)/recover/$(DESIGN).odb
single-port: single-port-recover
	$(MAKE) --no-print-directory $(SINGLE)/final/$(DESIGN).odb
single-port-gds: single-port
	$(MAKE) --no-print-directory $(SINGLE)/final/$(DESIGN).gds

.PHONY: single-port-early
single-port-early: single-port-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_1p.toml -j $(SIGNOFF_CORES) --early $(SINGLE)/stitch/$(DESIGN).def --out $(SINGLE)/early

SINGLE_EQUIV_STAGE ?= stitch
.PHONY: single-port-equiv
single-port-equiv: single-port-src single-port-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SINGLE)/$(SINGLE_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=single_port_$(SINGLE_EQUIV_STAGE) SYNTH_DIR=$(SINGLE)/synth RTL_FILES="$(SINGLE_FILES)"

# The checks of release 1.5 on the files of release 1.6, in a make of their
# own that takes the final database as made.
SINGLE_MADE = $(addprefix -o $(SINGLE)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
SINGLE_CHECK_MAKE = $(SINGLE_MAKE) $(SINGLE_MADE)
SINGLE_CLUSTERS = 34
SINGLE_AREA_UM2 = 1620000

.PHONY: single-port-views
single-port-views: single-port-gds
	$(SINGLE_CHECK_MAKE) views
	$(MAKE) --no-print-directory single-port-check

# the 34 spare clusters of the new grid and the revision cells
.PHONY: single-port-check
single-port-check: single-port
	@mkdir -p $(SINGLE)/views
	python3 tests/spare/spare_check.py --def $(SINGLE)/final/$(DESIGN).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --clusters $(SINGLE_CLUSTERS) \
	  --bound $(SPARE_BOUND_UM) --version $(SINGLE_VERSION) --report $(SINGLE)/views/spare_cells.tsv

# The abstract against release 1.5's: its size, and every pin's edge and its
# order along the edge. Broken copies of it must fail the same check. Release
# 1.5's views are not built here, since make signoff's lanes check 1.5 and 1.6
# side by side; make power-views builds them.
.PHONY: single-port-lef
single-port-lef: single-port-views
	@test -f $(POWER)/views/$(DESIGN).lef || { echo "single-port-lef: no abstract of release 1.5, make power-views first"; exit 1; }
	python3 tests/abstract/lef_order.py $(POWER)/views/$(DESIGN).lef $(SINGLE)/views/$(DESIGN).lef \
	  --max-area $(SINGLE_AREA_UM2)
	sh tests/abstract/bad_inputs.sh $(POWER)/views/$(DESIGN).lef $(SINGLE)/views/$(DESIGN).lef $(SINGLE_AREA_UM2) \
	  $(SINGLE)/lef_bad_inputs

# Every part runs, and the target fails if one failed.
.PHONY: single-port-checks
single-port-checks: single-port-gds single-port-views
	@failed=; \
	$(SINGLE_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(SINGLE_CHECK_MAKE) four-state-netlist NETLIST=$(SINGLE)/final/$(DESIGN).v FOUR_STATE_DIR=$(SINGLE)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(SINGLE_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(SINGLE_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(SINGLE_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(SINGLE_CHECK_MAKE) check-floorplan CHECK_LIMITS=signoff/agrigento_chan_1p.limits.toml || failed="$$failed check-floorplan"; \
	$(SINGLE_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(SINGLE)/design.json PREMISES_RTL_DIR=$(SINGLE)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(SINGLE_PERIOD) || failed="$$failed premises"; \
	$(SINGLE_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(SINGLE_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory single-port-check || failed="$$failed single-port-check"; \
	$(MAKE) --no-print-directory single-port-lef || failed="$$failed single-port-lef"; \
	if [ -n "$$failed" ]; then echo "single-port-checks: failed:$$failed"; exit 1; fi; \
	echo "single-port-checks: every part passed"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE)),)

# The memory case of the single-port banks and release 1.5's, each made from
# the patched sources' model, and run on them as the segments run.
SINGLE_MEMORY_CASES = $(SINGLE)/memory_cases
SINGLE_WORD_CASES = $(SINGLE)/word_cases
$(SINGLE_MEMORY_CASES)/segments/stim.hex: $(SINGLE)/design.json tests/single_port/gen_memory_cases.py
	python3 tests/single_port/gen_memory_cases.py --source $(SINGLE)/src --output $(SINGLE_MEMORY_CASES) \
	  > $(SINGLE)/memory_cases.log 2>&1 || (tail -20 $(SINGLE)/memory_cases.log; exit 1)
$(SINGLE_WORD_CASES)/segments/stim.hex: $(SINGLE)/design.json tests/power_mutants/gen_memory_cases.py
	python3 tests/power_mutants/gen_memory_cases.py --source $(SINGLE)/src --output $(SINGLE_WORD_CASES) \
	  > $(SINGLE)/word_cases.log 2>&1 || (tail -20 $(SINGLE)/word_cases.log; exit 1)

# Deliberate bugs of the bank access, and release 1.5's that still apply
# (its low_half_gap is rewritten in tests/single_port): each patch goes into a
# copy of the patched sources, and some run of the bench list or of the two
# memory cases must fail on it, or the write register's assertion must stop
# it. The unpatched copy must pass them all first.
SINGLE_MUTANT_PATCHES = $(wildcard tests/single_port/*.patch) \
  $(filter-out tests/power_mutants/low_half_gap.patch,$(wildcard tests/power_mutants/*.patch))
SINGLE_MUTANT_DIR = $(SINGLE)/mutants
SINGLE_MUTANT_TIMEOUT_S = 600
SINGLE_MUTANT_RUNS = $(shell python3 -c 'import json; runs = json.load(open("$(SINGLE)/design.json"))["bench"]["plusargs"]; \
  print(" ".join(sorted((r.replace(" ", "@") for r in runs), key=lambda r: ("test=mute" not in r, "test=regs" not in r))))') \
  +test=segments@+cases=$(CURDIR)/$(SINGLE_MEMORY_CASES)@memory +test=segments@+cases=$(CURDIR)/$(SINGLE_WORD_CASES)@words

.PHONY: single-port-mutants
single-port-mutants: $(SINGLE)/design.json $(SINGLE_MEMORY_CASES)/segments/stim.hex $(SINGLE_WORD_CASES)/segments/stim.hex
	@set -u; rm -rf $(SINGLE_MUTANT_DIR); mkdir -p $(SINGLE_MUTANT_DIR); failed=0; \
	patches="$(SINGLE_MUTANT_PATCHES)"; \
	if [ -z "$$patches" ] || [ -z "$(strip $(SINGLE_MUTANT_RUNS))" ]; then echo "single-port-mutants: no patches or no runs"; exit 1; fi; \
	for patch in unpatched $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(SINGLE_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(SINGLE)/src/rtl $(SINGLE)/src/tb $$copy/; \
	  if [ $$patch != unpatched ] && ! patch -p1 -s -F0 -d $$copy < $$patch; then \
	    echo "single-port-mutants: $$name does not apply"; failed=1; continue; fi; \
	  { for file in $(SINGLE_FILES); do echo $(CURDIR)/$$copy/rtl/$$(basename $$file); done; \
	    echo $(CURDIR)/$$copy/tb/agrigento_chan_tb.sv; \
	    for file in $(PREMISES_SRAMS); do realpath $$file; done; \
	    for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$copy/files.f; \
	  caught=; \
	  for run in $(SINGLE_MUTANT_RUNS); do \
	    arguments=$$(echo $$run | tr @ ' ' | sed 's/ memory$$//; s/ words$$//'); \
	    label=$$(echo $$run | sed 's/@.*//; s/^+//; s/=/_/'); \
	    case $$run in *@memory) label=memory;; *@words) label=words;; *axi_period_ns=*) label=$$label$$(echo $$run | sed 's/.*axi_period_ns=\([0-9.]*\).*/_\1/');; esac; \
	    case "$$arguments" in *+cases=*) ;; *) arguments="$$arguments +cases=$(SINGLE)/src/tests/cases";; esac; \
	    status=0; timeout $(SINGLE_MUTANT_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify \
	      --timescale 1ns/1ps -f $$copy/files.f --top agrigento_chan_tb --seed 1 $$arguments \
	      > $$copy/$$label.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$copy/$$label.log)" != "BENCH PASS" ]; then \
	      if grep -q 'BENCH FAIL' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'BENCH FAIL' $$copy/$$label.log | cut -c1-160)"; \
	      elif grep -q 'write register loaded at' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'write register loaded at' $$copy/$$label.log | cut -c1-160)"; \
	      else caught=broken; echo "single-port-mutants: $$name does not run in $$label, see $$copy/$$label.log"; fi; \
	      [ $$patch = unpatched ] || break; \
	      [ "$$caught" = broken ] || echo "single-port-mutants: the unpatched sources fail $$caught"; failed=1; \
	    fi; \
	  done; \
	  if [ $$patch = unpatched ]; then [ -z "$$caught" ] && echo "single-port-mutants: the unpatched sources pass every run"; continue; fi; \
	  if [ "$$caught" = broken ]; then failed=1; continue; fi; \
	  if [ -n "$$caught" ]; then echo "single-port-mutants: $$name caught by $$caught"; \
	  else echo "single-port-mutants: $$name NOT CAUGHT, logs in $$copy"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SINGLE PORT MUTANTS FAIL"; exit 1; fi; echo "SINGLE PORT MUTANTS PASS"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE)),)

# The banks' power predicted in sign-off's terms from the workload's activity
# with no layout, then measured by group, unit and macro from the sign-off run
# of release 1.6.
SINGLE_SIGNOFF_DIR = build/signoff/$(DESIGN)_1p
.PHONY: single-port-activity single-port-predict single-port-breakdown
single-port-activity: single-port-src
	sh tools/power_activity.sh $(SINGLE)/src $(SINGLE)/src/tests/cases $(SINGLE)/activity
single-port-predict: single-port-activity power-activity
	@mkdir -p $(SINGLE)/breakdown $(POWER)/breakdown
	python3 tests/power/macro_energy.py $(POWER)/activity/activity.json > $(POWER)/breakdown/predicted.txt
	python3 tests/power/macro_energy.py $(SINGLE)/activity/activity.json > $(SINGLE)/breakdown/predicted.txt
single-port-breakdown: single-port-predict
	python3 tests/power/breakdown.py $(SINGLE_SIGNOFF_DIR)/report.json $(SINGLE_SIGNOFF_DIR)/power/instances.tsv \
	  $(SINGLE)/final/$(DESIGN).v --map $(SINGLE)/breakdown/units.tsv > $(SINGLE)/breakdown/breakdown.txt
	python3 tests/power/macro_energy.py $(SINGLE)/activity/activity.json $(SINGLE_SIGNOFF_DIR)/report.json \
	  $(SINGLE_SIGNOFF_DIR)/power/instances.tsv > $(SINGLE)/breakdown/macros.txt
	@echo "single-port-breakdown: $(SINGLE)/breakdown"

# Release 1.6's routed layout coloured by unit and its power density, and
# releases 1.5 and 1.6 drawn again at 3 um a pixel to compare at one scale.
.PHONY: single-port-images
single-port-images: single-port power
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(SINGLE)/breakdown/units.tsv \
	  IMAGE_DEF=$(SINGLE)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_1p.png \
	  $(OPENROAD) -exit flow/images.tcl > $(SINGLE)/final/image_layout.log 2>&1 || (tail -20 $(SINGLE)/final/image_layout.log; exit 1)
	for release in $(POWER):power $(SINGLE):1p; do \
	  folder=$${release%%:*}; name=$${release##*:}; \
	  QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UM_PER_PIXEL=3 IMAGE_UNITS=$$folder/breakdown/units.tsv \
	    IMAGE_DEF=$$folder/final/$(DESIGN).def IMAGE_PNG=doc/images/scale_$$name.png \
	    $(OPENROAD) -exit flow/images.tcl > $$folder/final/image_scale.log 2>&1 || (tail -20 $$folder/final/image_scale.log; exit 1); \
	done
	python3 flow/power_map.py $(SINGLE_SIGNOFF_DIR)/power/instances.tsv $(SINGLE)/final/$(DESIGN).def \
	  doc/images/power_density_1p.png --max 250 --title "release 1.6, routed, workload run"

endif
