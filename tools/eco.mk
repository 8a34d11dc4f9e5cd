# Release 1.1: the full-scale count as a functional ECO on release 1.0's routed
# database. The patch in eco/ is applied to a copy of the sources, which
# synthesis reads; the ECO stage copies the new registers' cones into the
# routed database, and the finish step, the GDS and the views follow as for
# release 1.0, in a folder of their own.

ECO = build/$(DESIGN)_eco
ECO_PATCH = eco/clip_count.patch
ECO_COPY = rtl tb model tests constraints design.json
ECO_COPY_FILES = $(shell find $(ECO_COPY) -type f | sort)
ECO_LIB = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The rules stand only in the make that builds the ECO, not in the makes that
# run release 1.0's checks on its files with RESULTS pointing at it.
ifneq ($(RESULTS),$(ECO))

# patched sources, their cases and the design file that sign-off reads
$(ECO)/src/inputs.sha256: $(ECO_PATCH) eco/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(ECO)/design.json: $(ECO)/src/inputs.sha256
	rm -rf $(ECO)/src/rtl $(ECO)/src/tb $(ECO)/src/model $(ECO)/src/tests $(ECO)/src/constraints
	cp -r $(ECO_COPY) $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < $(ECO_PATCH)
	cd $(ECO)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(ECO)/src/design.json $(ECO)/src > $@

# Synthesis of the patched RTL runs inside the copy, whose build folder then
# holds the netlist.
$(ECO)/synth/synth.v: $(ECO)/design.json tools/synth.tcl
	cd $(ECO)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(ECO)/src/synth.log
	rm -rf $(ECO)/synth
	cp -r $(ECO)/src/build/agrigento_chan/synth $(ECO)/synth

$(ECO)/cone.tcl: $(ECO)/synth/synth.v $(SYNTH_NETLIST) flow/eco_cone.py
	python3 flow/eco_cone.py $(ECO_LIB) $(SYNTH_NETLIST) $(ECO)/synth/synth.v $@

# the ECO stage on release 1.0's routed database
ECO_ENV = FLOW_RESULTS=$(ECO) FLOW_NETLIST=$(ECO)/synth/synth.v FLOW_SDC='$(FUNC_SDC)' FLOW_THREADS=$(LAYOUT_THREADS) \
  FLOW_ESTIMATES=tools/estimates.tcl ECO_START=$(RESULTS)/final/$(DESIGN).odb ECO_CONE=$(ECO)/cone.tcl \
  ECO_CHAINS_IN=$(RESULTS)/stitch/chains.txt

$(ECO)/eco/inputs.sha256: $(RESULTS)/final/$(DESIGN).odb $(RESULTS)/stitch/chains.txt $(ECO)/cone.tcl flow/eco.tcl \
    $(ROUTE_COMMON) FORCE
	$(stamp)
$(ECO)/route/$(DESIGN).odb $(ECO)/route/$(DESIGN).def $(ECO)/stitch/chains.txt &: $(ECO)/eco/inputs.sha256
	@mkdir -p $(ECO)/eco
	$(ECO_ENV) FLOW_SCRIPT=flow/eco.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(ECO)/eco/run.json -exit tools/route_step.tcl > $(ECO)/eco/eco.log 2>&1 || (tail -30 $(ECO)/eco/eco.log; exit 1)
	grep -E '^eco(_[a-z]+)?: ' $(ECO)/eco/eco.log | grep -v 'um from its driver'

$(ECO)/final/inputs.sha256: $(ECO)/route/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(ECO)/final/$(DESIGN).odb $(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).v $(ECO)/final/$(DESIGN).spef \
    $(ECO)/final/timing.rpt &: $(ECO)/final/inputs.sha256
	@mkdir -p $(ECO)/final
	$(ECO_ENV) FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(ECO)/final/run.json -exit tools/route_step.tcl > $(ECO)/final/final.log 2>&1 || (tail -30 $(ECO)/final/final.log; exit 1)

$(ECO)/final/$(DESIGN).gds: $(ECO)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(ECO)/final/gds.log 2>&1 || (tail -20 $(ECO)/final/gds.log; exit 1)

.PHONY: eco-src eco-synth eco eco-gds
eco-src: $(ECO)/design.json
eco-synth: $(ECO)/synth/synth.v
eco: $(ECO)/final/$(DESIGN).odb
eco-gds: $(ECO)/final/$(DESIGN).gds

# The checks of release 1.0 run again on the ECO's files in a make of their
# own, which takes the ECO's final database as made and never remakes it.
ECO_MADE = $(addprefix -o $(ECO)/, final/$(DESIGN).odb final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).spef \
  final/timing.rpt final/$(DESIGN).gds stitch/chains.txt)
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO) $(ECO_MADE)

.PHONY: eco-views eco-checks eco-lef eco-equiv
eco-views: eco-gds
	$(ECO_MAKE) views

# the abstract of release 1.1 differs from release 1.0's only in its obstructions
eco-lef: views eco-views
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(VIEWS)/$(DESIGN).lef > $(ECO)/views/lef_release.txt
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(ECO)/views/$(DESIGN).lef > $(ECO)/views/lef_eco.txt
	@if diff $(ECO)/views/lef_release.txt $(ECO)/views/lef_eco.txt > $(ECO)/views/lef.diff; then \
	  echo "eco-lef: the abstracts differ only in obstructions"; \
	else echo "eco-lef: the abstracts differ outside obstructions, see $(ECO)/views/lef.diff"; exit 1; fi

# The ECO's final netlist against the patched RTL, with release 1.0's hints,
# since the ECO keeps release 1.0's gates. It stands in for sign-off's equiv,
# which leaves the filterbank's untouched multiply-accumulate undecided against
# the patched RTL's new synthesis (signoff/pending).
eco-equiv: eco $(ECO)/design.json
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO)/final/$(DESIGN).v EQUIV_SCAN=1 EQUIV_STAGE=eco_final \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')"

# every own script of release 1.0 that the ECO can change; the target fails if one failed
eco-checks: eco-gds eco-views
	status=0; \
	$(ECO_MAKE) scan-shift skew || status=1; \
	$(ECO_MAKE) loop-check LOOP_MIN_SLACK=1.700 || status=1; \
	$(ECO_MAKE) bank-read-check || status=1; \
	$(ECO_MAKE) four-state-netlist NETLIST=$(ECO)/final/$(DESIGN).v FOUR_STATE_DIR=$(ECO)/four_state || status=1; \
	$(ECO_MAKE) views-check || status=1; \
	$(MAKE) --no-print-directory eco-lef eco-mutants eco-equiv || status=1; \
	exit $$status

# Broken copies of the count: each patch in tests/clip_mutants goes into a copy
# of the patched sources, and some bench run must fail on it. The runs go in
# the order below and stop at the first failure. A patch named in
# ECO_MUTANT_SURVIVORS is run through every run and reported, since no port
# shows the difference it makes (tests/clip_mutants/README.rst).
ECO_MUTANT_DIR = $(ECO)/mutants
ECO_MUTANT_SURVIVORS = clear_drops_flags
ECO_MUTANT_TIMEOUT_S = 600
ECO_MUTANT_RUNS = $(shell python3 -c 'import json; runs = json.load(open("$(ECO)/design.json"))["bench"]["plusargs"]; \
  print(" ".join(sorted((r.replace(" ", "@") for r in runs), key=lambda r: ("test=clip" not in r, "test=workload" not in r))))')

.PHONY: eco-mutants
eco-mutants: $(ECO)/design.json
	@set -u; rm -rf $(ECO_MUTANT_DIR); mkdir -p $(ECO_MUTANT_DIR); failed=0; \
	patches=$$(ls tests/clip_mutants/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ] || [ -z "$(strip $(ECO_MUTANT_RUNS))" ]; then echo "eco-mutants: no patches or no runs"; exit 1; fi; \
	for patch in $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(ECO_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(ECO)/src/rtl $(ECO)/src/tb $$copy/; \
	  if ! patch -p1 -s -d $$copy < $$patch; then echo "eco-mutants: $$name does not apply"; failed=1; continue; fi; \
	  caught=; \
	  for run in $(ECO_MUTANT_RUNS); do \
	    arguments=$$(echo $$run | tr @ ' '); label=$$(echo $$run | sed 's/@.*//; s/^+//'); \
	    { for file in $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))'); do \
	        echo $$copy/rtl/$$(basename $$file); done; \
	      echo $$copy/tb/agrigento_chan_tb.sv; \
	      for file in $(PREMISES_SRAMS); do realpath $$file; done; \
	      for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$copy/files.f; \
	    status=0; timeout $(ECO_MUTANT_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
	      -f $$copy/files.f --top agrigento_chan_tb --seed 1 $$arguments > $$copy/$$label.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$copy/$$label.log)" != "BENCH PASS" ]; then \
	      caught="$$label: $$(grep -m 1 'BENCH FAIL' $$copy/$$label.log | cut -c1-160)"; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "eco-mutants: $$name caught by $$caught"; \
	  elif echo " $(ECO_MUTANT_SURVIVORS) " | grep -q " $$name "; then echo "eco-mutants: $$name survives every run, as listed"; \
	  else echo "eco-mutants: $$name NOT CAUGHT, logs in $$copy"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ECO MUTANTS FAIL"; exit 1; fi; echo "ECO MUTANTS PASS"

endif
