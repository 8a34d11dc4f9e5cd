# Release 1.5: release 1.4's function with its power recovered, a new
# synthesis and layout in the grade's outline and with its pins. Its sources
# are release 1.4's with the patch in power/ on top; the layout runs release
# 1.3's flow with the settings in power/ last, and a power recovery stage
# between the route and the final database.

POWER = build/$(DESIGN)_power
POWER_PATCH = power/power.patch
POWER_GRADE = grade/settings.tcl spare/settings.tcl power/settings.tcl
POWER_MAKE = $(MAKE) --no-print-directory RESULTS=$(POWER) NETLIST=$(POWER)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="$(POWER_GRADE)" FLOW_PINS_DEF=$(GRADE_PINS_DEF)
POWER_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER)/design.json"))["files"]))')
POWER_VERSION = 0x05
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(POWER)/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER)),)

# release 1.4's sources with the power patch
$(POWER)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(GRADE_SDC) \
  eco/design.py grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(POWER)/design.json: $(POWER)/src/inputs.sha256
	rm -rf $(POWER)/src/rtl $(POWER)/src/tb $(POWER)/src/model $(POWER)/src/tests $(POWER)/src/constraints
	cp -r $(ECO_COPY) $(POWER)/src/
	patch -p1 -s -d $(POWER)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH); do patch -p1 -s -d $(POWER)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(POWER)/src/constraints/
	cd $(POWER)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(POWER)/src/design.json $(POWER)/src | python3 grade/design.py > $@

$(POWER)/synth/synth.v: $(POWER)/design.json tools/synth.tcl
	cd $(POWER)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(POWER)/src/synth.log
	rm -rf $(POWER)/synth
	cp -r $(POWER)/src/build/agrigento_chan/synth $(POWER)/synth

POWER_ENV = FLOW_RESULTS=$(POWER) FLOW_NETLIST=$(POWER)/synth/synth.v FLOW_SDC=grade/$(DESIGN)_func.sdc \
  FLOW_THREADS=$(LAYOUT_THREADS) FLOW_ESTIMATES=tools/estimates.tcl FLOW_GRADE="$(POWER_GRADE)"
POWER_COMMON = flow/timing.tcl tools/estimates.tcl tools/route_step.tcl $(GRADE_SDC) flow/settings.tcl flow/setup.tcl \
  $(POWER_GRADE) tools/layout.mk tools/power.mk

# cells downsized where the routed paths have slack, and the changed nets routed again
$(POWER)/recover/inputs.sha256: $(POWER)/route/$(DESIGN).odb $(POWER)/route/$(DESIGN).spef flow/recover.tcl \
  $(POWER_COMMON) FORCE
	$(stamp)
$(POWER)/recover/$(DESIGN).odb $(POWER)/recover/$(DESIGN).def &: $(POWER)/recover/inputs.sha256
	$(POWER_ENV) FLOW_SCRIPT=flow/recover.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(POWER)/recover/run.json -exit tools/route_step.tcl > $(POWER)/recover/recover.log 2>&1 || \
	  (tail -30 $(POWER)/recover/recover.log; exit 1)
	grep -E '^recover: ' $(POWER)/recover/recover.log

$(POWER)/final/inputs.sha256: $(POWER)/recover/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(POWER_COMMON) FORCE
	$(stamp)
$(POWER)/final/$(DESIGN).odb $(POWER)/final/$(DESIGN).def $(POWER)/final/$(DESIGN).v $(POWER)/final/$(DESIGN).spef \
    $(POWER)/final/timing.rpt &: $(POWER)/final/inputs.sha256
	@mkdir -p $(POWER)/final
	$(POWER_ENV) FLOW_FINISH_FROM=recover FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) \
	  --no-guess --run-record $(POWER)/final/run.json -exit tools/route_step.tcl > $(POWER)/final/final.log 2>&1 || \
	  (tail -30 $(POWER)/final/final.log; exit 1)

$(POWER)/final/$(DESIGN).gds: $(POWER)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(POWER)/final/gds.log 2>&1 || (tail -20 $(POWER)/final/gds.log; exit 1)

.PHONY: power-src power-synth power-place power-stitch power-cts power-route power-recover power power-gds
power-src: $(POWER)/design.json
power-synth: $(POWER)/synth/synth.v $(GRADE_PINS_DEF)
power-place power-stitch power-cts power-route: power-synth
	$(POWER_MAKE) $(patsubst power-%,%,$@)
power-recover: power-route
	$(MAKE) --no-print-directory $(POWER)/recover/$(DESIGN).odb
power: power-recover
	$(MAKE) --no-print-directory $(POWER)/final/$(DESIGN).odb
power-gds: power
	$(MAKE) --no-print-directory $(POWER)/final/$(DESIGN).gds

.PHONY: power-early
power-early: power-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml -j $(SIGNOFF_CORES) --early $(POWER)/stitch/$(DESIGN).def --out $(POWER)/early

POWER_EQUIV_STAGE ?= stitch
.PHONY: power-equiv
power-equiv: power-src power-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(POWER)/$(POWER_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=power_$(POWER_EQUIV_STAGE) SYNTH_DIR=$(POWER)/synth RTL_FILES="$(POWER_FILES)"

# The checks of release 1.3 on the files of release 1.5, in a make of their
# own that takes the final database as made.
POWER_MADE = $(addprefix -o $(POWER)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
POWER_CHECK_MAKE = $(POWER_MAKE) $(POWER_MADE)

.PHONY: power-views
power-views: power-gds
	$(POWER_CHECK_MAKE) views
	$(MAKE) --no-print-directory power-check

# the 38 spare clusters, tied again, and the revision cells
.PHONY: power-check
power-check: power
	@mkdir -p $(POWER)/views
	python3 tests/spare/spare_check.py --def $(POWER)/final/$(DESIGN).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --clusters $(SPARE_CLUSTERS) \
	  --bound $(SPARE_BOUND_UM) --version $(POWER_VERSION) --report $(POWER)/views/spare_cells.tsv

# The abstract keeps the outline and pins of release 1.3, which release 1.4
# kept, compared by pin name.
.PHONY: power-lef
power-lef: power-views spare-views
	python3 tests/metal/lef_compare.py $(SPARE)/views/$(DESIGN).lef $(POWER)/views/$(DESIGN).lef

# Every part runs, and the target fails if one failed.
.PHONY: power-checks
power-checks: power-gds power-views
	@failed=; \
	$(POWER_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(POWER_CHECK_MAKE) four-state-netlist NETLIST=$(POWER)/final/$(DESIGN).v FOUR_STATE_DIR=$(POWER)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(POWER_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(POWER_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(POWER_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(POWER_CHECK_MAKE) check-floorplan CHECK_LIMITS=signoff/agrigento_chan_power.limits.toml || failed="$$failed check-floorplan"; \
	$(POWER_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(POWER)/design.json PREMISES_RTL_DIR=$(POWER)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(POWER_PERIOD) || failed="$$failed premises"; \
	$(POWER_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(POWER_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory power-check || failed="$$failed power-check"; \
	$(MAKE) --no-print-directory power-lef || failed="$$failed power-lef"; \
	if [ -n "$$failed" ]; then echo "power-checks: failed:$$failed"; exit 1; fi; \
	echo "power-checks: every part passed"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER)),)

# A case whose delay steps move a bank's word address by 256 words, made from
# the patched sources' model, and run on them as the segments run.
POWER_MEMORY_CASES = $(POWER)/memory_cases
POWER_SIM_FILES = $(PREMISES_SRAMS) $(addprefix -v ,$(PREMISES_CELLS))
$(POWER_MEMORY_CASES)/segments/stim.hex: $(POWER)/design.json tests/power_mutants/gen_memory_cases.py
	python3 tests/power_mutants/gen_memory_cases.py --source $(POWER)/src --output $(POWER_MEMORY_CASES) \
	  > $(POWER)/memory_cases.log 2>&1 || (tail -20 $(POWER)/memory_cases.log; exit 1)

# Deliberate bugs of the mute and of the delay buffer: each patch in
# tests/power_mutants goes into a copy of the patched sources, and some run of
# the bench list or the memory case must fail on it. The unpatched copy must
# pass them all first.
POWER_MUTANT_DIR = $(POWER)/mutants
POWER_MUTANT_TIMEOUT_S = 600
POWER_MUTANT_RUNS = $(shell python3 -c 'import json; runs = json.load(open("$(POWER)/design.json"))["bench"]["plusargs"]; \
  print(" ".join(sorted((r.replace(" ", "@") for r in runs), key=lambda r: ("test=mute" not in r, "test=regs" not in r))))') \
  +test=segments@+cases=$(CURDIR)/$(POWER_MEMORY_CASES)@memory

.PHONY: power-mutants
power-mutants: $(POWER)/design.json $(POWER_MEMORY_CASES)/segments/stim.hex
	@set -u; rm -rf $(POWER_MUTANT_DIR); mkdir -p $(POWER_MUTANT_DIR); failed=0; \
	patches=$$(ls tests/power_mutants/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ] || [ -z "$(strip $(POWER_MUTANT_RUNS))" ]; then echo "power-mutants: no patches or no runs"; exit 1; fi; \
	for patch in unpatched $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(POWER_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(POWER)/src/rtl $(POWER)/src/tb $$copy/; \
	  if [ $$patch != unpatched ] && ! patch -p1 -s -F0 -d $$copy < $$patch; then \
	    echo "power-mutants: $$name does not apply"; failed=1; continue; fi; \
	  { for file in $(POWER_FILES); do echo $(CURDIR)/$$copy/rtl/$$(basename $$file); done; \
	    echo $(CURDIR)/$$copy/tb/agrigento_chan_tb.sv; \
	    for file in $(PREMISES_SRAMS); do realpath $$file; done; \
	    for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$copy/files.f; \
	  caught=; \
	  for run in $(POWER_MUTANT_RUNS); do \
	    arguments=$$(echo $$run | tr @ ' ' | sed 's/ memory$$//'); \
	    label=$$(echo $$run | sed 's/@.*//; s/^+//; s/=/_/'); \
	    case $$run in *@memory) label=memory;; *axi_period_ns=*) label=$$label$$(echo $$run | sed 's/.*axi_period_ns=\([0-9.]*\).*/_\1/');; esac; \
	    case "$$arguments" in *+cases=*) ;; *) arguments="$$arguments +cases=$(POWER)/src/tests/cases";; esac; \
	    status=0; timeout $(POWER_MUTANT_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify \
	      --timescale 1ns/1ps -f $$copy/files.f --top agrigento_chan_tb --seed 1 $$arguments \
	      > $$copy/$$label.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$copy/$$label.log)" != "BENCH PASS" ]; then \
	      if grep -q 'BENCH FAIL' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'BENCH FAIL' $$copy/$$label.log | cut -c1-160)"; \
	      else caught=broken; echo "power-mutants: $$name does not run in $$label, see $$copy/$$label.log"; fi; \
	      [ $$patch = unpatched ] || break; \
	      [ "$$caught" = broken ] || echo "power-mutants: the unpatched sources fail $$caught"; failed=1; \
	    fi; \
	  done; \
	  if [ $$patch = unpatched ]; then [ -z "$$caught" ] && echo "power-mutants: the unpatched sources pass every run"; continue; fi; \
	  if [ "$$caught" = broken ]; then failed=1; continue; fi; \
	  if [ -n "$$caught" ]; then echo "power-mutants: $$name caught by $$caught"; \
	  else echo "power-mutants: $$name NOT CAUGHT, logs in $$copy"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "POWER MUTANTS FAIL"; exit 1; fi; echo "POWER MUTANTS PASS"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER)),)

# The power of releases 1.4 and 1.5 by group, unit and register group, from
# each release's sign-off run, and the macro accesses of the workload run.
POWER_SIGNOFF_DIRS = $(METAL):build/signoff/$(DESIGN)_metal $(POWER):build/signoff/$(DESIGN)_power
.PHONY: power-activity power-breakdown
power-activity: metal-src power-src
	@for release in $(METAL) $(POWER); do \
	  sh tools/power_activity.sh $$release/src $$release/src/tests/cases $$release/activity || exit 1; \
	done
power-breakdown: power-activity
	@for pair in $(POWER_SIGNOFF_DIRS); do \
	  release=$${pair%%:*}; run=$${pair##*:}; mkdir -p $$release/breakdown; \
	  python3 tests/power/breakdown.py $$run/report.json $$run/power/instances.tsv $$release/final/$(DESIGN).v \
	    --map $$release/breakdown/units.tsv > $$release/breakdown/breakdown.txt || exit 1; \
	  python3 tests/power/macro_energy.py $$release/activity/activity.json $$run/report.json $$run/power/instances.tsv \
	    > $$release/breakdown/macros.txt || exit 1; \
	  echo "power-breakdown: $$release/breakdown"; \
	done

# release 1.5's routed layout coloured by unit and its power density
.PHONY: power-images
power-images: power
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(POWER)/breakdown/units.tsv \
	  IMAGE_DEF=$(POWER)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_power.png \
	  $(OPENROAD) -exit flow/images.tcl > $(POWER)/final/image_layout.log 2>&1 || (tail -20 $(POWER)/final/image_layout.log; exit 1)
	python3 flow/power_map.py build/signoff/$(DESIGN)_power/power/instances.tsv $(POWER)/final/$(DESIGN).def \
	  doc/images/power_density_power.png --max 250 --title "release 1.5, routed, workload run"

endif
