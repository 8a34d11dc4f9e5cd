# Release 1.4: the output mute, made in metal on release 1.3's routed
# database. Its sources are release 1.3's with the patch in eco/ on top;
# their synthesis serves sign-off's comparison and gate-level runs, and the
# layout takes none of its cells. The metal stage wires spare cells of 1.3,
# the scratch route routes the touched nets alone, and the finish step, the
# GDS and the views follow in a folder of their own.

METAL = build/$(DESIGN)_metal
METAL_PATCH = eco/output_mute.patch
METAL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["files"]))')
METAL_VERSION = 0x04
METAL_LIB = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL)),)

# release 1.3's sources with the mute patch
$(METAL)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(GRADE_SDC) eco/design.py \
  grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(METAL)/design.json: $(METAL)/src/inputs.sha256
	rm -rf $(METAL)/src/rtl $(METAL)/src/tb $(METAL)/src/model $(METAL)/src/tests $(METAL)/src/constraints
	cp -r $(ECO_COPY) $(METAL)/src/
	patch -p1 -s -d $(METAL)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH); do patch -p1 -s -d $(METAL)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(METAL)/src/constraints/
	cd $(METAL)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(METAL)/src/design.json $(METAL)/src | python3 grade/design.py > $@

$(METAL)/synth/synth.v: $(METAL)/design.json tools/synth.tcl
	cd $(METAL)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(METAL)/src/synth.log
	rm -rf $(METAL)/synth
	cp -r $(METAL)/src/build/agrigento_chan/synth $(METAL)/synth

# the nets of release 1.3 that the change joins, found by their function;
# the clusters of the plan must be those that the patch names
$(METAL)/metal/objects.tcl: $(SPARE)/final/$(DESIGN).v flow/metal_query.py metal/settings.tcl $(METAL_PATCH)
	@mkdir -p $(@D)
	@for pair in mute_cluster:MUTE_CLUSTER frame_cluster:FRAME_CLUSTER; do \
	  value=$$(awk -v key=$${pair%%:*} '$$1 == "set" && $$2 == key { print $$3 }' metal/settings.tcl); \
	  grep -q "^+  localparam int $${pair##*:} = $$value;" $(METAL_PATCH) || \
	    { echo "metal: $${pair%%:*} $$value of metal/settings.tcl is not the patch's $${pair##*:}"; exit 1; }; \
	done
	python3 flow/metal_query.py --liberty $(METAL_LIB) $< $@ > $(METAL)/metal/query.log || (cat $(METAL)/metal/query.log; exit 1)

METAL_ENV = FLOW_RESULTS=$(METAL) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SDC=grade/$(DESIGN)_func.sdc FLOW_ESTIMATES=tools/estimates.tcl \
  FLOW_GRADE="grade/settings.tcl spare/settings.tcl" METAL_START=$(SPARE)/final/$(DESIGN).odb \
  METAL_OBJECTS=$(METAL)/metal/objects.tcl METAL_PLAN=metal/settings.tcl METAL_CHAINS_IN=$(SPARE)/stitch/chains.txt

# the metal stage: spares wired, the touched nets' wires taken off
$(METAL)/metal/inputs.sha256: $(SPARE)/final/$(DESIGN).odb $(SPARE)/stitch/chains.txt $(METAL)/metal/objects.tcl \
    metal/settings.tcl flow/metal.tcl flow/setup.tcl flow/settings.tcl FORCE
	$(stamp)
$(METAL)/metal/$(DESIGN).def $(METAL)/metal/touched_nets.txt $(METAL)/stitch/chains.txt &: $(METAL)/metal/inputs.sha256
	$(METAL_ENV) FLOW_SCRIPT=flow/metal.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(METAL)/metal/run.json -exit tools/route_step.tcl > $(METAL)/metal/metal.log 2>&1 || (tail -30 $(METAL)/metal/metal.log; exit 1)
	grep -E '^metal: ' $(METAL)/metal/metal.log

# the touched nets routed in a scratch session and put back into the layout
$(METAL)/metal/$(DESIGN).joined.def: $(METAL)/metal/$(DESIGN).def $(METAL)/metal/touched_nets.txt flow/metal_route.tcl \
    flow/metal_splice.py
	$(METAL_ENV) FLOW_SCRIPT=flow/metal_route.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(METAL)/metal/route_run.json -exit tools/route_step.tcl > $(METAL)/metal/route.log 2>&1 || (tail -30 $(METAL)/metal/route.log; exit 1)
	grep -E '^metal_route: ' $(METAL)/metal/route.log
	python3 flow/metal_splice.py $(METAL)/metal/$(DESIGN).def $(METAL)/metal/routed_nets.def $(METAL)/metal/routed_nets.txt $@

METAL_CELLS = $(shell awk '/^COMPONENTS/ { print $$2; exit }' $(SPARE)/final/$(DESIGN).def)
$(METAL)/route/$(DESIGN).odb $(METAL)/route/$(DESIGN).def &: $(METAL)/metal/$(DESIGN).joined.def flow/metal_join.tcl
	$(METAL_ENV) METAL_CELLS=$(METAL_CELLS) FLOW_SCRIPT=flow/metal_join.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(METAL)/metal/join_run.json -exit tools/route_step.tcl > $(METAL)/metal/join.log 2>&1 || (tail -30 $(METAL)/metal/join.log; exit 1)

$(METAL)/final/inputs.sha256: $(METAL)/route/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(ROUTE_COMMON) $(GRADE_SDC) FORCE
	$(stamp)
$(METAL)/final/$(DESIGN).odb $(METAL)/final/$(DESIGN).def $(METAL)/final/$(DESIGN).v $(METAL)/final/$(DESIGN).spef \
    $(METAL)/final/timing.rpt &: $(METAL)/final/inputs.sha256
	@mkdir -p $(METAL)/final
	$(METAL_ENV) FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(METAL)/final/run.json -exit tools/route_step.tcl > $(METAL)/final/final.log 2>&1 || (tail -30 $(METAL)/final/final.log; exit 1)

# the new paths, from the routed database with its parasitics
$(METAL)/final/new_paths.tsv: $(METAL)/final/$(DESIGN).odb $(METAL)/final/$(DESIGN).spef flow/metal_paths.tcl
	$(METAL_ENV) FLOW_SCRIPT=flow/metal_paths.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(METAL)/final/paths_run.json -exit tools/route_step.tcl > $(METAL)/final/paths.log 2>&1 || (tail -30 $(METAL)/final/paths.log; exit 1)
	grep -E '^metal_paths: ' $(METAL)/final/paths.log

$(METAL)/final/$(DESIGN).gds: $(METAL)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(METAL)/final/gds.log 2>&1 || (tail -20 $(METAL)/final/gds.log; exit 1)

# The layout steps start from release 1.3's final database, which its own
# make builds or finds up to date.
.PHONY: metal-src metal-synth metal-stage metal-route metal metal-gds
metal-src: $(METAL)/design.json
metal-synth: $(METAL)/synth/synth.v
metal-stage: spare
	$(MAKE) --no-print-directory $(METAL)/metal/$(DESIGN).def
metal-route: spare
	$(MAKE) --no-print-directory $(METAL)/route/$(DESIGN).odb
metal: spare
	$(MAKE) --no-print-directory $(METAL)/final/$(DESIGN).odb
metal-gds: spare
	$(MAKE) --no-print-directory $(METAL)/final/$(DESIGN).gds
.PHONY: metal-paths
metal-paths: metal
	$(MAKE) --no-print-directory $(METAL)/final/new_paths.tsv

# The checks of release 1.3 on the files of release 1.4, in a make of their
# own that takes the final database as made.
METAL_MADE = $(addprefix -o $(METAL)/, final/$(DESIGN).odb final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).spef \
  final/timing.rpt final/$(DESIGN).gds stitch/chains.txt)
METAL_MAKE = $(MAKE) --no-print-directory RESULTS=$(METAL) NETLIST=$(METAL)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="grade/settings.tcl spare/settings.tcl" FLOW_PINS_DEF=$(GRADE_PINS_DEF) $(METAL_MADE)
METAL_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(METAL)/design.json"))["clocks"][0]["period_ns"])')
METAL_USED = $(METAL)/metal/spares_used.tsv
METAL_STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: metal-views
metal-views: metal-gds metal-synth
	$(METAL_MAKE) views
	$(MAKE) --no-print-directory metal-check metal-xor

# every spare and revision cell, with the function of each used one
.PHONY: metal-check
metal-check: metal
	@mkdir -p $(METAL)/views
	python3 tests/spare/spare_check.py --def $(METAL)/final/$(DESIGN).def --lef $(METAL_STDCELL_LEF) \
	  --clusters $(SPARE_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(METAL_VERSION) --used $(METAL_USED) \
	  --report $(METAL)/views/spare_cells.tsv

# the same check with a wrong list of used cells, which must fail each time
.PHONY: metal-bad-inputs
metal-bad-inputs: metal
	bash tests/metal/bad_inputs.sh $(METAL)/final/$(DESIGN).def $(METAL_STDCELL_LEF) $(METAL_USED) $(METAL)/bad_inputs \
	  --clusters $(SPARE_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(METAL_VERSION)

# mask layers that changed from release 1.3, handed over with the views
METAL_LAYERS = $(KIT_LIB)/../libs.tech/klayout/tech/sg13g2.lyp
# The report is a file of its own, so that the XOR runs once for a pair of GDS.
.PHONY: metal-xor
metal-xor: metal-gds spare-gds
	$(MAKE) --no-print-directory $(METAL)/views/mask_layers.tsv
$(METAL)/views/mask_layers.tsv: $(SPARE)/final/$(DESIGN).gds $(METAL)/final/$(DESIGN).gds tests/metal/gds_xor.py
	@mkdir -p $(METAL)/views
	$(PYTHON_EXE) tests/metal/gds_xor.py $(SPARE)/final/$(DESIGN).gds $(METAL)/final/$(DESIGN).gds --layers $(METAL_LAYERS) \
	  --allow Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 --report $@.new
	mv $@.new $@

# Floorplan and scan: release 1.3's floorplan, which the change keeps, and
# the chains of release 1.4's final layout with the used spares in them.
.PHONY: metal-floorplan
metal-floorplan: metal spare-stitch
	CHECK_LIMITS=signoff/$(DESIGN)_metal.limits.toml CHECK_STAGE=floorplan CHECK_DEF=$(SPARE)/floorplan/$(DESIGN).def \
	  $(OPENROAD) -exit flow/check_floorplan.tcl
	CHECK_LIMITS=signoff/$(DESIGN)_metal.limits.toml CHECK_USED_SPARES=$(METAL_USED) CHECK_STAGE=stitch \
	  CHECK_DEF=$(METAL)/final/$(DESIGN).def $(OPENROAD) -exit flow/check_floorplan.tcl

# The abstract keeps release 1.3's outline and pins; antenna figures are
# counted. The DEF that the route reads back orders the supply pins another
# way, so the pins are compared by name.
.PHONY: metal-lef
metal-lef: metal-views spare-views
	python3 tests/metal/lef_compare.py $(SPARE)/views/$(DESIGN).lef $(METAL)/views/$(DESIGN).lef

# The final netlist against the patched RTL, with release 1.3's hints, since
# the change keeps release 1.3's gates.
.PHONY: metal-equiv
metal-equiv: metal metal-src
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL)/final/$(DESIGN).v EQUIV_SCAN=1 EQUIV_STAGE=metal_final \
	  SYNTH_DIR=$(SPARE)/synth RTL_FILES="$(METAL_FILES)"

# Deliberate bugs of the mute logic: each patch in tests/mute_mutants goes
# into a copy of the patched sources, and some bench run must fail on it.
# The mute runs go first, and the runs stop at the first failure.
METAL_MUTANT_DIR = $(METAL)/mutants
METAL_MUTANT_TIMEOUT_S = 600
METAL_MUTANT_RUNS = $(shell python3 -c 'import json; runs = json.load(open("$(METAL)/design.json"))["bench"]["plusargs"]; \
  print(" ".join(sorted((r.replace(" ", "@") for r in runs), key=lambda r: ("test=mute" not in r, "test=regs" not in r))))')

.PHONY: metal-mutants
metal-mutants: $(METAL)/design.json
	@set -u; rm -rf $(METAL_MUTANT_DIR); mkdir -p $(METAL_MUTANT_DIR); failed=0; \
	patches=$$(ls tests/mute_mutants/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ] || [ -z "$(strip $(METAL_MUTANT_RUNS))" ]; then echo "metal-mutants: no patches or no runs"; exit 1; fi; \
	for patch in $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(METAL_MUTANT_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(METAL)/src/rtl $(METAL)/src/tb $$copy/; \
	  if ! patch -p1 -s -d $$copy < $$patch; then echo "metal-mutants: $$name does not apply"; failed=1; continue; fi; \
	  caught=; \
	  for run in $(METAL_MUTANT_RUNS); do \
	    arguments=$$(echo $$run | tr @ ' '); label=$$(echo $$run | sed 's/@.*//; s/^+//'); \
	    { for file in $(METAL_FILES); do echo $(CURDIR)/$$copy/rtl/$$(basename $$file); done; \
	      echo $(CURDIR)/$$copy/tb/agrigento_chan_tb.sv; \
	      for file in $(PREMISES_SRAMS); do realpath $$file; done; \
	      for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$copy/files.f; \
	    status=0; timeout $(METAL_MUTANT_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify \
	      --timescale 1ns/1ps -f $$copy/files.f --top agrigento_chan_tb --seed 1 $$arguments +cases=$(METAL)/src/tests/cases \
	      > $$copy/$$label.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$copy/$$label.log)" != "BENCH PASS" ]; then \
	      if grep -q 'BENCH FAIL' $$copy/$$label.log; then \
	        caught="$$label: $$(grep -m 1 'BENCH FAIL' $$copy/$$label.log | cut -c1-160)"; \
	      else caught=broken; echo "metal-mutants: $$name does not run in $$label, see $$copy/$$label.log"; fi; \
	      break; fi; \
	  done; \
	  if [ "$$caught" = broken ]; then failed=1; continue; fi; \
	  if [ -n "$$caught" ]; then echo "metal-mutants: $$name caught by $$caught"; \
	  else echo "metal-mutants: $$name NOT CAUGHT, logs in $$copy"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "METAL MUTANTS FAIL"; exit 1; fi; echo "METAL MUTANTS PASS"

# Every part runs, and the target fails if one failed.
.PHONY: metal-checks
metal-checks: metal-gds metal-views
	@failed=; \
	$(METAL_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(METAL_MAKE) four-state-netlist NETLIST=$(METAL)/final/$(DESIGN).v FOUR_STATE_DIR=$(METAL)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(METAL_MAKE) skew || failed="$$failed skew"; \
	$(METAL_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(METAL_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(MAKE) --no-print-directory metal-floorplan || failed="$$failed metal-floorplan"; \
	$(METAL_MAKE) premises PREMISES_DESIGN_JSON=$(METAL)/design.json PREMISES_RTL_DIR=$(METAL)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(METAL_PERIOD) || failed="$$failed premises"; \
	$(METAL_MAKE) views-check || failed="$$failed views-check"; \
	$(METAL_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory metal-paths || failed="$$failed metal-paths"; \
	$(MAKE) --no-print-directory metal-check || failed="$$failed metal-check"; \
	$(MAKE) --no-print-directory metal-bad-inputs || failed="$$failed metal-bad-inputs"; \
	$(MAKE) --no-print-directory metal-lef || failed="$$failed metal-lef"; \
	$(MAKE) --no-print-directory metal-mutants || failed="$$failed metal-mutants"; \
	$(MAKE) --no-print-directory metal-equiv || failed="$$failed metal-equiv"; \
	if [ -n "$$failed" ]; then echo "metal-checks: failed:$$failed"; exit 1; fi; \
	echo "metal-checks: every part passed"

# release 1.4's routed layout with the used spares and the mute route
# release 1.4's routed layout coloured by unit, with the used spares marked,
# and its power density; the unit map comes from make power-breakdown
.PHONY: metal-images
metal-images: metal
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(METAL)/breakdown/units.tsv IMAGE_SPARES=$(METAL_USED) \
	  IMAGE_DEF=$(METAL)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_metal.png \
	  $(OPENROAD) -exit flow/images.tcl > $(METAL)/final/image_layout.log 2>&1 || (tail -20 $(METAL)/final/image_layout.log; exit 1)
	python3 flow/power_map.py build/signoff/$(DESIGN)_metal/power/instances.tsv $(METAL)/final/$(DESIGN).def \
	  doc/images/power_density_metal.png --max 250 --title "release 1.4, routed, workload run"

endif
