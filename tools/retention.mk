# Release 1.8: the self-test's data-retention pause, made in metal on release
# 1.7's routed database. Its sources are release 1.7's with the patch in
# retention/ on top; their synthesis serves the test runs, and the layout
# takes none of its cells. The metal stage wires spare cells of 1.7, the
# scratch route routes the touched nets alone, and the finish step, the GDS
# and the views follow in a folder of their own.

RETENTION = build/$(DESIGN)_retention
RETENTION_PATCH = retention/retention.patch
RETENTION_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RETENTION)/design.json"))["files"]))')
RETENTION_VERSION = 0x08
RETENTION_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(RETENTION)/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST) $(RETENTION)),)

# release 1.7's sources with the retention patch
$(RETENTION)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH) \
  $(MBIST_PATCH) $(RETENTION_PATCH) $(GRADE_SDC) eco/design.py grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(RETENTION)/design.json: $(RETENTION)/src/inputs.sha256
	rm -rf $(RETENTION)/src/rtl $(RETENTION)/src/tb $(RETENTION)/src/model $(RETENTION)/src/tests $(RETENTION)/src/constraints
	cp -r $(ECO_COPY) $(RETENTION)/src/
	patch -p1 -s -d $(RETENTION)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH) $(METAL_PATCH) $(POWER_PATCH) $(SINGLE_PATCH) $(MBIST_PATCH) $(RETENTION_PATCH); do \
	  patch -p1 -s -d $(RETENTION)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(RETENTION)/src/constraints/
	cd $(RETENTION)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(RETENTION)/src/design.json $(RETENTION)/src | python3 grade/design.py > $@

$(RETENTION)/rtl_synth/synth.v: $(RETENTION)/design.json tools/synth.tcl
	cd $(RETENTION)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(RETENTION)/src/synth.log
	rm -rf $(RETENTION)/rtl_synth
	cp -r $(RETENTION)/src/build/agrigento_chan/synth $(RETENTION)/rtl_synth

.PHONY: retention-src retention-rtl-synth
retention-src: $(RETENTION)/design.json
retention-rtl-synth: $(RETENTION)/rtl_synth/synth.v

# the nets of release 1.7 that the change joins, found by their function;
# the cluster of the plan must be the one that the patch names
RETENTION_LIB = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(RETENTION)/metal/objects.tcl: $(MBIST)/final/$(DESIGN).v $(MBIST)/synth/synth.v flow/retention_query.py flow/metal_query.py \
    retention/settings.tcl $(RETENTION_PATCH)
	@mkdir -p $(@D)
	@value=$$(awk '$$1 == "set" && $$2 == "pause_cluster" { print $$3 }' retention/settings.tcl); \
	grep -q "^+  localparam int PAUSE_CLUSTER = $$value;" $(RETENTION_PATCH) || \
	  { echo "retention: pause_cluster $$value of retention/settings.tcl is not the patch's PAUSE_CLUSTER"; exit 1; }
	cd flow && python3 retention_query.py --liberty $(RETENTION_LIB) --synth $(CURDIR)/$(MBIST)/synth/synth.v \
	  $(CURDIR)/$(MBIST)/final/$(DESIGN).v $(CURDIR)/$@ > $(CURDIR)/$(RETENTION)/metal/query.log || \
	  (cat $(CURDIR)/$(RETENTION)/metal/query.log; exit 1)

RETENTION_ENV = FLOW_RESULTS=$(RETENTION) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SDC=grade/$(DESIGN)_func.sdc \
  FLOW_ESTIMATES=tools/estimates.tcl FLOW_GRADE="$(MBIST_GRADE)" METAL_START=$(MBIST)/final/$(DESIGN).odb \
  METAL_OBJECTS=$(RETENTION)/metal/objects.tcl METAL_PLAN=retention/settings.tcl METAL_CHAINS_IN=$(MBIST)/stitch/chains.txt

# the metal stage: spares wired, the touched nets' wires taken off
$(RETENTION)/metal/inputs.sha256: $(MBIST)/final/$(DESIGN).odb $(MBIST)/stitch/chains.txt $(RETENTION)/metal/objects.tcl \
    retention/settings.tcl flow/retention.tcl flow/setup.tcl flow/settings.tcl FORCE
	$(stamp)
$(RETENTION)/metal/$(DESIGN).def $(RETENTION)/metal/touched_nets.txt $(RETENTION)/metal/edits.txt \
    $(RETENTION)/stitch/chains.txt &: $(RETENTION)/metal/inputs.sha256
	$(RETENTION_ENV) FLOW_SCRIPT=flow/retention.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(RETENTION)/metal/run.json -exit tools/route_step.tcl > $(RETENTION)/metal/metal.log 2>&1 || \
	  (tail -30 $(RETENTION)/metal/metal.log; exit 1)
	grep -E '^retention: ' $(RETENTION)/metal/metal.log

# the touched nets routed in a scratch session and put back into the layout
$(RETENTION)/metal/$(DESIGN).joined.def: $(RETENTION)/metal/$(DESIGN).def $(RETENTION)/metal/touched_nets.txt \
    flow/metal_route.tcl flow/metal_splice.py
	$(RETENTION_ENV) FLOW_SCRIPT=flow/metal_route.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(RETENTION)/metal/route_run.json -exit tools/route_step.tcl > $(RETENTION)/metal/route.log 2>&1 || \
	  (tail -30 $(RETENTION)/metal/route.log; exit 1)
	grep -E '^metal_route: ' $(RETENTION)/metal/route.log
	python3 flow/metal_splice.py $(RETENTION)/metal/$(DESIGN).def $(RETENTION)/metal/routed_nets.def \
	  $(RETENTION)/metal/routed_nets.txt $@

RETENTION_CELLS = $(shell awk '/^COMPONENTS/ { print $$2; exit }' $(MBIST)/final/$(DESIGN).def)
$(RETENTION)/route/$(DESIGN).odb $(RETENTION)/route/$(DESIGN).def &: $(RETENTION)/metal/$(DESIGN).joined.def flow/metal_join.tcl
	$(RETENTION_ENV) METAL_CELLS=$(RETENTION_CELLS) FLOW_SCRIPT=flow/metal_join.tcl FLOW_CHECKS='placement routed antennas' \
	  $(LAYPNR) --no-guess --run-record $(RETENTION)/metal/join_run.json -exit tools/route_step.tcl \
	  > $(RETENTION)/metal/join.log 2>&1 || (tail -30 $(RETENTION)/metal/join.log; exit 1)

$(RETENTION)/final/inputs.sha256: $(RETENTION)/route/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(MBIST_COMMON) FORCE
	$(stamp)
$(RETENTION)/final/$(DESIGN).odb $(RETENTION)/final/$(DESIGN).def $(RETENTION)/final/$(DESIGN).v \
    $(RETENTION)/final/$(DESIGN).spef $(RETENTION)/final/timing.rpt &: $(RETENTION)/final/inputs.sha256
	@mkdir -p $(RETENTION)/final
	$(RETENTION_ENV) FLOW_SCRIPT=flow/finish.tcl FLOW_CHECKS='placement routed antennas' $(LAYPNR) --no-guess \
	  --run-record $(RETENTION)/final/run.json -exit tools/route_step.tcl > $(RETENTION)/final/final.log 2>&1 || \
	  (tail -30 $(RETENTION)/final/final.log; exit 1)

$(RETENTION)/final/$(DESIGN).gds: $(RETENTION)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(RETENTION)/final/gds.log 2>&1 || (tail -20 $(RETENTION)/final/gds.log; exit 1)

# The equivalence reference: the stage's edits replayed on release 1.7's
# synthesized netlist.
$(RETENTION)/synth/synth.v: $(MBIST)/synth/synth.v $(RETENTION)/metal/edits.txt $(RETENTION)/metal/objects.tcl \
    flow/retention_replay.tcl
	@mkdir -p $(@D)
	$(RETENTION_ENV) REPLAY_NETLIST=$(MBIST)/synth/synth.v REPLAY_EDITS=$(RETENTION)/metal/edits.txt \
	  REPLAY_OBJECTS=$(RETENTION)/metal/objects.tcl REPLAY_OUTPUT=$@.new FLOW_SCRIPT=flow/retention_replay.tcl FLOW_CHECKS='' \
	  $(LAYPNR) --no-guess --run-record $(RETENTION)/synth/run.json -exit tools/route_step.tcl > $(RETENTION)/synth/replay.log 2>&1 || \
	  (tail -30 $(RETENTION)/synth/replay.log; exit 1)
	grep -E '^retention_replay: ' $(RETENTION)/synth/replay.log
	mv $@.new $@

.PHONY: retention-stage retention-route retention retention-gds
retention-stage: mbist
	$(MAKE) --no-print-directory $(RETENTION)/metal/$(DESIGN).def
retention-route: mbist
	$(MAKE) --no-print-directory $(RETENTION)/route/$(DESIGN).odb
retention: mbist
	$(MAKE) --no-print-directory $(RETENTION)/final/$(DESIGN).odb
retention-gds: mbist
	$(MAKE) --no-print-directory $(RETENTION)/final/$(DESIGN).gds
.PHONY: retention-synth
retention-synth: mbist
	$(MAKE) --no-print-directory $(RETENTION)/synth/synth.v

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST) $(RETENTION)),)

# the new paths, from the routed database with its parasitics
$(RETENTION)/final/new_paths.tsv: $(RETENTION)/final/$(DESIGN).odb $(RETENTION)/final/$(DESIGN).spef flow/metal_paths.tcl
	$(RETENTION_ENV) FLOW_SCRIPT=flow/metal_paths.tcl FLOW_CHECKS='' $(LAYPNR) --no-guess \
	  --run-record $(RETENTION)/final/paths_run.json -exit tools/route_step.tcl > $(RETENTION)/final/paths.log 2>&1 || \
	  (tail -30 $(RETENTION)/final/paths.log; exit 1)
	grep -E '^metal_paths: ' $(RETENTION)/final/paths.log
.PHONY: retention-paths
retention-paths: retention
	$(MAKE) --no-print-directory $(RETENTION)/final/new_paths.tsv

# The checks of release 1.7 on the files of release 1.8, in a make of their
# own that takes the final database as made.
RETENTION_MADE = $(addprefix -o $(RETENTION)/, final/$(DESIGN).odb final/$(DESIGN).def final/$(DESIGN).v \
  final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds stitch/chains.txt synth/synth.v)
RETENTION_MAKE = $(MAKE) --no-print-directory RESULTS=$(RETENTION) NETLIST=$(RETENTION)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="$(MBIST_GRADE)" FLOW_PINS_DEF=$(MBIST_PINS_DEF) $(RETENTION_MADE)
RETENTION_USED = $(RETENTION)/metal/spares_used.tsv
RETENTION_STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: retention-views
retention-views: retention-gds retention-synth
	$(RETENTION_MAKE) views
	$(MAKE) --no-print-directory retention-check retention-xor

# every spare and revision cell, with the function of each used one
.PHONY: retention-check retention-bad-inputs
retention-check: retention
	@mkdir -p $(RETENTION)/views
	python3 tests/spare/spare_check.py --def $(RETENTION)/final/$(DESIGN).def --lef $(RETENTION_STDCELL_LEF) \
	  --clusters $(MBIST_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(RETENTION_VERSION) --used $(RETENTION_USED) \
	  --report $(RETENTION)/views/spare_cells.tsv

# the same check with a wrong list of used cells, which must fail each time
retention-bad-inputs: retention
	bash tests/retention/spare_bad_inputs.sh $(RETENTION)/final/$(DESIGN).def $(RETENTION_STDCELL_LEF) $(RETENTION_USED) \
	  $(RETENTION)/bad_inputs --clusters $(MBIST_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(RETENTION_VERSION)

# mask layers that changed from release 1.7, handed over with the views; the
# report is a file of its own, so that the XOR runs once for a pair of GDS
.PHONY: retention-xor
retention-xor: retention-gds mbist-gds
	$(MAKE) --no-print-directory $(RETENTION)/views/mask_layers.tsv
$(RETENTION)/views/mask_layers.tsv: $(MBIST)/final/$(DESIGN).gds $(RETENTION)/final/$(DESIGN).gds tests/metal/gds_xor.py
	@mkdir -p $(RETENTION)/views
	$(PYTHON_EXE) tests/metal/gds_xor.py $(MBIST)/final/$(DESIGN).gds $(RETENTION)/final/$(DESIGN).gds --layers $(METAL_LAYERS) \
	  --allow Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 --report $@.new
	mv $@.new $@

# Every endpoint of a test access held at the function's value while paused,
# on the final netlist; release 1.7's netlist, where nothing pauses the
# sequencer, must fail the same check.
.PHONY: retention-idle
retention-idle: retention
	@mkdir -p $(RETENTION)/idle
	cd flow && python3 retention_idle.py --liberty $(RETENTION_LIB) --report $(CURDIR)/$(RETENTION)/idle/endpoints.tsv \
	  $(CURDIR)/$(RETENTION)/final/$(DESIGN).v
	@if (cd flow && python3 retention_idle.py --liberty $(RETENTION_LIB) --paused u_mbist.busy_q \
	    --report $(CURDIR)/$(RETENTION)/idle/release_1_7.tsv $(CURDIR)/$(MBIST)/final/$(DESIGN).v) \
	    > $(RETENTION)/idle/release_1_7.log 2>&1; then \
	  echo "retention-idle: release 1.7's netlist passed, which it must not"; exit 1; \
	else echo "retention-idle: release 1.7's netlist fails as it must ($$(tail -1 $(RETENTION)/idle/release_1_7.log | cut -c1-80))"; fi

# Floorplan and scan: release 1.7's floorplan, which the change keeps, and
# the chains of release 1.8's final layout with the used spares in them.
.PHONY: retention-floorplan
retention-floorplan: retention mbist-floorplan
	FLOW_GRADE="$(MBIST_GRADE)" FLOW_PINS_DEF=$(MBIST_PINS_DEF) CHECK_LIMITS=signoff/$(DESIGN)_retention.limits.toml \
	  CHECK_STAGE=floorplan CHECK_DEF=$(MBIST)/floorplan/$(DESIGN).def $(OPENROAD) -exit flow/check_floorplan.tcl
	FLOW_GRADE="$(MBIST_GRADE)" FLOW_PINS_DEF=$(MBIST_PINS_DEF) CHECK_LIMITS=signoff/$(DESIGN)_retention.limits.toml \
	  CHECK_USED_SPARES=$(RETENTION_USED) CHECK_STAGE=stitch CHECK_DEF=$(RETENTION)/final/$(DESIGN).def \
	  $(OPENROAD) -exit flow/check_floorplan.tcl

# The abstract against release 1.7's: its size and every pin's shapes.
.PHONY: retention-lef
retention-lef: retention-views
	@test -f $(MBIST)/views/$(DESIGN).lef || { echo "retention-lef: no abstract of release 1.7, make mbist-views first"; exit 1; }
	python3 tests/abstract/lef_same.py $(MBIST)/views/$(DESIGN).lef $(RETENTION)/views/$(DESIGN).lef
	sh tests/abstract/same_bad_inputs.sh $(MBIST)/views/$(DESIGN).lef $(RETENTION)/views/$(DESIGN).lef $(RETENTION)/lef_bad_inputs

# Every part runs, and the target fails if one failed.
.PHONY: retention-checks
retention-checks: retention-gds retention-views
	@failed=; \
	$(RETENTION_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(RETENTION_MAKE) four-state-netlist NETLIST=$(RETENTION)/final/$(DESIGN).v FOUR_STATE_DIR=$(RETENTION)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(RETENTION_MAKE) skew || failed="$$failed skew"; \
	$(RETENTION_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(RETENTION_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(RETENTION_MAKE) table-read-check || failed="$$failed table-read-check"; \
	$(MAKE) --no-print-directory retention-floorplan || failed="$$failed retention-floorplan"; \
	$(RETENTION_MAKE) premises PREMISES_DESIGN_JSON=$(RETENTION)/design.json PREMISES_RTL_DIR=$(RETENTION)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(RETENTION_PERIOD) || failed="$$failed premises"; \
	$(RETENTION_MAKE) views-check || failed="$$failed views-check"; \
	$(RETENTION_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory retention-paths || failed="$$failed retention-paths"; \
	$(MAKE) --no-print-directory retention-idle || failed="$$failed retention-idle"; \
	$(MAKE) --no-print-directory retention-check || failed="$$failed retention-check"; \
	$(MAKE) --no-print-directory retention-bad-inputs || failed="$$failed retention-bad-inputs"; \
	$(MAKE) --no-print-directory retention-xor || failed="$$failed retention-xor"; \
	$(MAKE) --no-print-directory retention-lef || failed="$$failed retention-lef"; \
	$(MAKE) --no-print-directory retention-faults-netlist || failed="$$failed retention-faults-netlist"; \
	if [ -n "$$failed" ]; then echo "retention-checks: failed:$$failed"; exit 1; fi; \
	echo "retention-checks: every part passed"

endif

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST) $(RETENTION)),)

# Release 1.8's routed layout coloured by unit, with the used spares and the
# rerouted nets marked, and its power density; the unit map comes from the
# breakdown of its sign-off run.
RETENTION_SIGNOFF_DIR = build/signoff/$(DESIGN)_retention
.PHONY: retention-breakdown retention-images
retention-breakdown:
	@mkdir -p $(RETENTION)/breakdown
	python3 tests/power/breakdown.py $(RETENTION_SIGNOFF_DIR)/report.json $(RETENTION_SIGNOFF_DIR)/power/instances.tsv \
	  $(RETENTION)/final/$(DESIGN).v --map $(RETENTION)/breakdown/units.tsv > $(RETENTION)/breakdown/breakdown.txt
	@echo "retention-breakdown: $(RETENTION)/breakdown"
retention-images: retention
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=units IMAGE_UNITS=$(RETENTION)/breakdown/units.tsv IMAGE_SPARES=$(RETENTION_USED) \
	  IMAGE_NETS=$(RETENTION)/metal/routed_nets.txt IMAGE_DEF=$(RETENTION)/final/$(DESIGN).def \
	  IMAGE_PNG=doc/images/layout_retention.png $(OPENROAD) -exit flow/images.tcl > $(RETENTION)/final/image_layout.log 2>&1 || \
	  (tail -20 $(RETENTION)/final/image_layout.log; exit 1)
	python3 flow/power_map.py $(RETENTION_SIGNOFF_DIR)/power/instances.tsv $(RETENTION)/final/$(DESIGN).def \
	  doc/images/power_density_retention.png --max 250 --title "release 1.8, routed, workload run"

endif
