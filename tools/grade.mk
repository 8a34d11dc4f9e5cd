# Release 1.2: release 1.1's logic at core_clk 7.143 ns, a new synthesis and
# layout in the same outline. Its sources are the ECO's patched copy with the
# patches in grade/ on top; its constraints and flow settings are in grade/.
# The layout runs the flow of release 1.0 in a make of its own that points
# RESULTS, the netlist, the constraints and the settings at the grade.

GRADE = build/$(DESIGN)_140
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_SDC = $(sort $(wildcard grade/*.sdc))
GRADE_MAKE = $(MAKE) --no-print-directory RESULTS=$(GRADE) NETLIST=$(GRADE)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE=grade/settings.tcl FLOW_PINS_DEF=$(GRADE_PINS_DEF)
# release 1.0's floorplan, whose pins release 1.1 keeps
GRADE_PINS_DEF = $(RESULTS)/floorplan/$(DESIGN).def
GRADE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE)/design.json"))["files"]))')

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE)),)

# the ECO's patched copy, the grade's patches and constraints, its cases and design file
$(GRADE)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(GRADE_SDC) eco/design.py grade/design.py $(ECO_COPY_FILES) FORCE
	$(stamp)
$(GRADE)/design.json: $(GRADE)/src/inputs.sha256
	rm -rf $(GRADE)/src/rtl $(GRADE)/src/tb $(GRADE)/src/model $(GRADE)/src/tests $(GRADE)/src/constraints
	cp -r $(ECO_COPY) $(GRADE)/src/
	patch -p1 -s -d $(GRADE)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(GRADE)/src/constraints/
	cd $(GRADE)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(GRADE)/src/design.json $(GRADE)/src | python3 grade/design.py > $@

# synthesis inside the copy, against the grade's constraints
$(GRADE)/synth/synth.v: $(GRADE)/design.json tools/synth.tcl
	cd $(GRADE)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(GRADE)/src/synth.log
	rm -rf $(GRADE)/synth
	cp -r $(GRADE)/src/build/agrigento_chan/synth $(GRADE)/synth

.PHONY: grade-src grade-synth grade-place grade-stitch grade-cts grade-route grade grade-gds grade-views
grade-src: $(GRADE)/design.json
grade-synth: $(GRADE)/synth/synth.v $(GRADE_PINS_DEF)
grade-place grade-stitch grade-cts grade-route grade-gds grade-views: grade-synth
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)
grade: grade-synth
	$(GRADE_MAKE) final

# the early sign-off on the stitched layout
.PHONY: grade-early
grade-early: grade-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_140.toml -j $(SIGNOFF_CORES) --early $(GRADE)/stitch/$(DESIGN).def --out $(GRADE)/early

# a layout netlist of the grade against the patched sources, with the grade's hints
GRADE_EQUIV_STAGE ?= stitch
.PHONY: grade-equiv
grade-equiv: grade-src grade-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(GRADE)/$(GRADE_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=grade_$(GRADE_EQUIV_STAGE) SYNTH_DIR=$(GRADE)/synth RTL_FILES="$(GRADE_FILES)"

# Release 1.0's own scripts on the grade's files, in a make that takes the
# grade's floorplan, stitched and final layouts as made and never remakes them.
GRADE_MADE = $(addprefix -o $(GRADE)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
GRADE_CHECK_MAKE = $(GRADE_MAKE) $(GRADE_MADE)

# the bench's core_clk period, as sign-off passes it
GRADE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(GRADE)/design.json"))["clocks"][0]["period_ns"])')

# The abstract keeps the outline and pins of release 1.0, which release 1.1
# kept. Its pins' antenna figures come from the new layout, so they are
# counted and not compared.
.PHONY: grade-lef
grade-lef: grade-views views
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(RESULTS)/views/$(DESIGN).lef > $(GRADE)/views/lef_base.txt
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(GRADE)/views/$(DESIGN).lef > $(GRADE)/views/lef_grade.txt
	@for side in base grade; do \
	  awk '/^ *PIN / { pin = $$2 } /^ *ANTENNA/ { print pin ": " $$0 }' $(GRADE)/views/lef_$$side.txt > $(GRADE)/views/antenna_$$side.txt; \
	  sed -i -e '/^ *ANTENNA/d' $(GRADE)/views/lef_$$side.txt; \
	done
	@pins=$$(diff $(GRADE)/views/antenna_base.txt $(GRADE)/views/antenna_grade.txt | sed -n 's/^[<>] \([^:]*\):.*/\1/p' | sort -u | wc -l); \
	echo "grade-lef: antenna figures differ on $$pins pins, see $(GRADE)/views/antenna_*.txt"
	@if diff $(GRADE)/views/lef_base.txt $(GRADE)/views/lef_grade.txt > $(GRADE)/views/lef.diff; then \
	  echo "grade-lef: the abstracts differ only in obstructions and antenna figures"; \
	else echo "grade-lef: the abstracts differ elsewhere, see $(GRADE)/views/lef.diff"; exit 1; fi

# Every part runs, and the target fails if one failed. taps-range is left out,
# since it runs release 1.0's RTL at other filter lengths.
.PHONY: grade-checks
grade-checks: grade-gds grade-views
	@failed=; \
	$(GRADE_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(GRADE_CHECK_MAKE) four-state-netlist NETLIST=$(GRADE)/final/$(DESIGN).v FOUR_STATE_DIR=$(GRADE)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(GRADE_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(GRADE_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(GRADE_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(GRADE_CHECK_MAKE) check-floorplan CHECK_LIMITS=signoff/agrigento_chan_140.limits.toml || failed="$$failed check-floorplan"; \
	$(GRADE_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(GRADE)/design.json PREMISES_RTL_DIR=$(GRADE)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(GRADE_PERIOD) || failed="$$failed premises"; \
	$(GRADE_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(GRADE_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory grade-lef || failed="$$failed grade-lef"; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed:$$failed"; exit 1; fi; \
	echo "grade-checks: every part passed"

# the grade's routed layout and congestion beside release 1.0's pictures
.PHONY: grade-images
grade-images: grade
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=layout IMAGE_DEF=$(GRADE)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_140.png \
	  $(OPENROAD) -exit flow/images.tcl > $(GRADE)/final/image_layout.log 2>&1 || (tail -20 $(GRADE)/final/image_layout.log; exit 1)
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=congestion IMAGE_DEF=$(GRADE)/grt/$(DESIGN).def IMAGE_PNG=doc/images/congestion_140.png \
	  $(OPENROAD) -exit flow/images.tcl > $(GRADE)/final/image_congestion.log 2>&1 || (tail -20 $(GRADE)/final/image_congestion.log; exit 1)

endif
