# Release 1.7: release 1.6 with a memory self-test, synthesized and laid out
# again in release 1.6's outline. Its sources are release 1.6's with the patch
# in mbist/ on top; the layout runs release 1.6's flow with the settings in
# mbist/ last, and the pins of release 1.6's floorplan.

MBIST = build/$(DESIGN)_mbist
MBIST_PATCH = mbist/mbist.patch
MBIST_GRADE = grade/settings.tcl spare/settings.tcl power/settings.tcl single_port/settings.tcl mbist/settings.tcl
MBIST_PINS_DEF = $(SINGLE)/floorplan/$(DESIGN).def
MBIST_MAKE = $(MAKE) --no-print-directory RESULTS=$(MBIST) NETLIST=$(MBIST)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="$(MBIST_GRADE)" FLOW_PINS_DEF=$(MBIST_PINS_DEF)
MBIST_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MBIST)/design.json"))["files"]))')
MBIST_VERSION = 0x07
MBIST_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(MBIST)/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST)),)

# release 1.6's sources with the self-test patch
$(MBIST)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH) $(MBIST_PATCH) \
  $(GRADE_SDC) eco/design.py grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(MBIST)/design.json: $(MBIST)/src/inputs.sha256
	rm -rf $(MBIST)/src/rtl $(MBIST)/src/tb $(MBIST)/src/model $(MBIST)/src/tests $(MBIST)/src/constraints
	cp -r $(ECO_COPY) $(MBIST)/src/
	patch -p1 -s -d $(MBIST)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH) $(MBIST_PATCH); do \
	  patch -p1 -s -d $(MBIST)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(MBIST)/src/constraints/
	cd $(MBIST)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(MBIST)/src/design.json $(MBIST)/src | python3 grade/design.py > $@

$(MBIST)/synth/synth.v: $(MBIST)/design.json tools/synth.tcl
	cd $(MBIST)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(MBIST)/src/synth.log
	rm -rf $(MBIST)/synth
	cp -r $(MBIST)/src/build/agrigento_chan/synth $(MBIST)/synth

MBIST_ENV = FLOW_RESULTS=$(MBIST) FLOW_NETLIST=$(MBIST)/synth/synth.v FLOW_SDC=grade/$(DESIGN)_func.sdc \
  FLOW_THREADS=$(LAYOUT_THREADS) FLOW_ESTIMATES=tools/estimates.tcl FLOW_GRADE="$(MBIST_GRADE)"
MBIST_COMMON = flow/timing.tcl tools/estimates.tcl tools/route_step.tcl $(GRADE_SDC) flow/settings.tcl flow/setup.tcl \
  $(MBIST_GRADE) tools/layout.mk tools/mbist.mk

# cells downsized where the routed paths have slack, and the changed nets routed again
$(MBIST)/recover/inputs.sha256: $(MBIST)/route/$(DESIGN).odb $(MBIST)/route/$(DESIGN).spef flow/recover.tcl \
  $(MBIST_COMMON) FORCE
	$(stamp)
$(MBIST)/recover/$(DESIGN).odb $(MBIST)/recover/$(DESIGN).def &: $(MBIST)/recover/inputs.sha256
	$(MBIST_ENV) FLOW_SCRIPT=flow/recover.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(MBIST)/recover/run.json -exit tools/route_step.tcl > $(MBIST)/recover/recover.log 2>&1 || \
	  (tail -30 $(MBIST)/recover/recover.log; exit 1)
	grep -E '^recover: ' $(MBIST)/recover/recover.log

$(MBIST)/final/inputs.sha256: $(MBIST)/recover/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(MBIST_COMMON) FORCE
	$(stamp)
$(MBIST)/final/$(DESIGN).odb $(MBIST)/final/$(DESIGN).def $(MBIST)/final/$(DESIGN).v $(MBIST)/final/$(DESIGN).spef \
    $(MBIST)/final/timing.rpt &: $(MBIST)/final/inputs.sha256
	@mkdir -p $(MBIST)/final
	$(MBIST_ENV) FLOW_FINISH_FROM=recover FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) \
	  --no-guess --run-record $(MBIST)/final/run.json -exit tools/route_step.tcl > $(MBIST)/final/final.log 2>&1 || \
	  (tail -30 $(MBIST)/final/final.log; exit 1)

$(MBIST)/final/$(DESIGN).gds: $(MBIST)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(MBIST)/final/gds.log 2>&1 || (tail -20 $(MBIST)/final/gds.log; exit 1)

.PHONY: mbist-src mbist-synth mbist-floorplan mbist-place mbist-stitch mbist-cts \
  mbist-route mbist-recover mbist mbist-gds
mbist-src: $(MBIST)/design.json
mbist-synth: $(MBIST)/synth/synth.v single-port-floorplan
mbist-floorplan mbist-place mbist-stitch mbist-cts mbist-route: mbist-synth
	$(MBIST_MAKE) $(patsubst mbist-%,%,$@)
mbist-recover: mbist-route
	$(MAKE) --no-print-directory $(MBIST)/recover/$(DESIGN).odb
mbist: mbist-recover
	$(MAKE) --no-print-directory $(MBIST)/final/$(DESIGN).odb
mbist-gds: mbist
	$(MAKE) --no-print-directory $(MBIST)/final/$(DESIGN).gds

.PHONY: mbist-early
mbist-early: mbist-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_mbist.toml -j $(SIGNOFF_CORES) --early $(MBIST)/stitch/$(DESIGN).def --out $(MBIST)/early

MBIST_EQUIV_STAGE ?= stitch
.PHONY: mbist-equiv
mbist-equiv: mbist-src mbist-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(MBIST)/$(MBIST_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=mbist_$(MBIST_EQUIV_STAGE) SYNTH_DIR=$(MBIST)/synth RTL_FILES="$(MBIST_FILES)"

# The checks of release 1.6 on the files of release 1.7, in a make of their
# own that takes the final database as made.
MBIST_MADE = $(addprefix -o $(MBIST)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
MBIST_CHECK_MAKE = $(MBIST_MAKE) $(MBIST_MADE)
MBIST_CLUSTERS = 34

.PHONY: mbist-views
mbist-views: mbist-gds
	$(MBIST_CHECK_MAKE) views
	$(MAKE) --no-print-directory mbist-check

# release 1.6's 34 spare clusters and the revision cells
.PHONY: mbist-check
mbist-check: mbist
	@mkdir -p $(MBIST)/views
	python3 tests/spare/spare_check.py --def $(MBIST)/final/$(DESIGN).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --clusters $(MBIST_CLUSTERS) \
	  --bound $(SPARE_BOUND_UM) --version $(MBIST_VERSION) --report $(MBIST)/views/spare_cells.tsv

# The abstract against release 1.6's: its size and every pin's shapes. Broken
# copies of it must fail the same check. Release 1.6's views are not built
# here, since make signoff's lanes check 1.6 and 1.7 side by side; make
# single-port-views builds them.
.PHONY: mbist-lef
mbist-lef: mbist-views
	@test -f $(SINGLE)/views/$(DESIGN).lef || { echo "mbist-lef: no abstract of release 1.6, make single-port-views first"; exit 1; }
	python3 tests/abstract/lef_same.py $(SINGLE)/views/$(DESIGN).lef $(MBIST)/views/$(DESIGN).lef
	sh tests/abstract/same_bad_inputs.sh $(SINGLE)/views/$(DESIGN).lef $(MBIST)/views/$(DESIGN).lef $(MBIST)/lef_bad_inputs

# Every part runs, and the target fails if one failed.
.PHONY: mbist-checks
mbist-checks: mbist-gds mbist-views
	@failed=; \
	$(MBIST_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MBIST_CHECK_MAKE) four-state-netlist NETLIST=$(MBIST)/final/$(DESIGN).v FOUR_STATE_DIR=$(MBIST)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(MBIST_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(MBIST_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(MBIST_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(MBIST_CHECK_MAKE) table-read-check || failed="$$failed table-read-check"; \
	$(MBIST_CHECK_MAKE) check-floorplan CHECK_LIMITS=signoff/agrigento_chan_mbist.limits.toml || failed="$$failed check-floorplan"; \
	$(MBIST_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(MBIST)/design.json PREMISES_RTL_DIR=$(MBIST)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(MBIST_PERIOD) || failed="$$failed premises"; \
	$(MBIST_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(MBIST_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory mbist-check || failed="$$failed mbist-check"; \
	$(MAKE) --no-print-directory mbist-lef || failed="$$failed mbist-lef"; \
	if [ -n "$$failed" ]; then echo "mbist-checks: failed:$$failed"; exit 1; fi; \
	echo "mbist-checks: every part passed"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST)),)

# The memory case of the single-port banks and release 1.5's, each made from
# the patched sources' model, and run on them as the segments run.
MBIST_MEMORY_CASES = $(MBIST)/memory_cases
MBIST_WORD_CASES = $(MBIST)/word_cases
$(MBIST_MEMORY_CASES)/segments/stim.hex: $(MBIST)/design.json tests/single_port/gen_memory_cases.py
	python3 tests/single_port/gen_memory_cases.py --source $(MBIST)/src --output $(MBIST_MEMORY_CASES) \
	  > $(MBIST)/memory_cases.log 2>&1 || (tail -20 $(MBIST)/memory_cases.log; exit 1)
$(MBIST_WORD_CASES)/segments/stim.hex: $(MBIST)/design.json tests/power_mutants/gen_memory_cases.py
	python3 tests/power_mutants/gen_memory_cases.py --source $(MBIST)/src --output $(MBIST_WORD_CASES) \
	  > $(MBIST)/word_cases.log 2>&1 || (tail -20 $(MBIST)/word_cases.log; exit 1)

# Release 1.6's deliberate bugs of the bank access on release 1.7's sources,
# as make single-port-mutants runs them. write_ahead.patch edits the bank's
# address pin, which the self-test's arm has moved into a multiplexer, so it
# no longer applies.
MBIST_MUTANT_PATCHES = $(filter-out tests/single_port/write_ahead.patch,$(wildcard tests/single_port/*.patch)) \
  $(filter-out tests/power_mutants/low_half_gap.patch,$(wildcard tests/power_mutants/*.patch))
MBIST_MUTANT_DIR = $(MBIST)/mutants
MBIST_MUTANT_TIMEOUT_S = 600
MBIST_MUTANT_RUNS = $(shell python3 -c 'import json; runs = json.load(open("$(MBIST)/design.json"))["bench"]["plusargs"]; \
  print(" ".join(sorted((r.replace(" ", "@") for r in runs), key=lambda r: ("test=mute" not in r, "test=regs" not in r))))') \
  +test=segments@+cases=$(CURDIR)/$(MBIST_MEMORY_CASES)@memory +test=segments@+cases=$(CURDIR)/$(MBIST_WORD_CASES)@words

.PHONY: mbist-mutants
mbist-mutants: $(MBIST)/design.json $(MBIST_MEMORY_CASES)/segments/stim.hex $(MBIST_WORD_CASES)/segments/stim.hex
	@set -u; rm -rf $(MBIST_MUTANT_DIR); mkdir -p $(MBIST_MUTANT_DIR); failed=0; \
	patches="$(MBIST_MUTANT_PATCHES)"; \
	if [ -z "$$patches" ] || [ -z "$(strip $(MBIST_MUTANT_RUNS))" ]; then echo "mbist-mutants: no patches or no runs"; exit 1; fi; \
	for patch in unpatched $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(MBIST_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(MBIST)/src/rtl $(MBIST)/src/tb $$copy/; \
	  if [ $$patch != unpatched ] && ! patch -p1 -s -F0 -d $$copy < $$patch; then \
	    echo "mbist-mutants: $$name does not apply"; failed=1; continue; fi; \
	  { for file in $(MBIST_FILES); do echo $(CURDIR)/$$copy/rtl/$$(basename $$file); done; \
	    echo $(CURDIR)/$$copy/tb/agrigento_chan_tb.sv; \
	    for file in $(PREMISES_SRAMS); do realpath $$file; done; \
	    for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$copy/files.f; \
	  caught=; \
	  for run in $(MBIST_MUTANT_RUNS); do \
	    arguments=$$(echo $$run | tr @ ' ' | sed 's/ memory$$//; s/ words$$//'); \
	    label=$$(echo $$run | sed 's/@.*//; s/^+//; s/=/_/'); \
	    case $$run in *@memory) label=memory;; *@words) label=words;; *axi_period_ns=*) label=$$label$$(echo $$run | sed 's/.*axi_period_ns=\([0-9.]*\).*/_\1/');; esac; \
	    case "$$arguments" in *+cases=*) ;; *) arguments="$$arguments +cases=$(MBIST)/src/tests/cases";; esac; \
	    status=0; timeout $(MBIST_MUTANT_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify \
	      --timescale 1ns/1ps -f $$copy/files.f --top agrigento_chan_tb --seed 1 $$arguments \
	      > $$copy/$$label.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$copy/$$label.log)" != "BENCH PASS" ]; then \
	      if grep -q 'BENCH FAIL' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'BENCH FAIL' $$copy/$$label.log | cut -c1-160)"; \
	      elif grep -q 'write register loaded at' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'write register loaded at' $$copy/$$label.log | cut -c1-160)"; \
	      else caught=broken; echo "mbist-mutants: $$name does not run in $$label, see $$copy/$$label.log"; fi; \
	      [ $$patch = unpatched ] || break; \
	      [ "$$caught" = broken ] || echo "mbist-mutants: the unpatched sources fail $$caught"; failed=1; \
	    fi; \
	  done; \
	  if [ $$patch = unpatched ]; then [ -z "$$caught" ] && echo "mbist-mutants: the unpatched sources pass every run"; continue; fi; \
	  if [ "$$caught" = broken ]; then failed=1; continue; fi; \
	  if [ -n "$$caught" ]; then echo "mbist-mutants: $$name caught by $$caught"; \
	  else echo "mbist-mutants: $$name NOT CAUGHT, logs in $$copy"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "MBIST BANK MUTANTS FAIL"; exit 1; fi; echo "MBIST BANK MUTANTS PASS"

# The self-test's fault run: the bench of tests/mbist around the design with
# the project's fault model in place of the kit's macro model, one case a
# fault against the predictor; then the self-test's deliberate bugs, each of
# which the fault run must catch while the unpatched sources pass.
MBIST_COMPILE = $(SIM_VERILATE) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY=
.PHONY: mbist-faults mbist-bugs
mbist-faults: $(MBIST)/design.json
	MBIST_COMPILE="$(MBIST_COMPILE)" python3 tests/mbist/run_faults.py --source $(MBIST)/src --build $(MBIST)/faults
mbist-bugs: $(MBIST)/design.json
	MBIST_COMPILE="$(MBIST_COMPILE)" python3 tests/mbist/run_bugs.py --source $(MBIST)/src --build $(MBIST)/bugs

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST)),)

# The self-test's added power predicted from the two synthesized netlists and
# the workload's activity with no layout, and the power by group and unit from
# the sign-off run of release 1.7.
MBIST_SIGNOFF_DIR = build/signoff/$(DESIGN)_mbist
.PHONY: mbist-predict mbist-breakdown
mbist-predict: mbist-synth single-port-synth
	sh tools/added_power.sh $(MBIST)/added_power
mbist-breakdown:
	@mkdir -p $(MBIST)/breakdown
	python3 tests/power/breakdown.py $(MBIST_SIGNOFF_DIR)/report.json $(MBIST_SIGNOFF_DIR)/power/instances.tsv \
	  $(MBIST)/final/$(DESIGN).v --map $(MBIST)/breakdown/units.tsv > $(MBIST)/breakdown/breakdown.txt
	@echo "mbist-breakdown: $(MBIST)/breakdown"

# Release 1.7's routed layout coloured by unit, the self-test in a colour of
# its own, and its power density.
.PHONY: mbist-images
mbist-images: mbist
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(MBIST)/breakdown/units.tsv \
	  IMAGE_DEF=$(MBIST)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_mbist.png \
	  $(OPENROAD) -exit flow/images.tcl > $(MBIST)/final/image_layout.log 2>&1 || (tail -20 $(MBIST)/final/image_layout.log; exit 1)
	python3 flow/power_map.py $(MBIST_SIGNOFF_DIR)/power/instances.tsv $(MBIST)/final/$(DESIGN).def \
	  doc/images/power_density_mbist.png --max 250 --title "release 1.7, routed, workload run"

endif
