# Release 1.3: the grade's logic with spare clusters and the metal revision
# field, a new synthesis and layout in the grade's outline and with its pins.
# Its sources are the grade's with the patch in spare/ on top; it takes the
# grade's constraints and settings, and the spare placement from spare/.

SPARE = build/$(DESIGN)_spare
SPARE_PATCH = spare/spare_revision.patch
SPARE_MAKE = $(MAKE) --no-print-directory RESULTS=$(SPARE) NETLIST=$(SPARE)/synth/synth.v SDC_DIR=grade \
  FLOW_GRADE="grade/settings.tcl spare/settings.tcl" FLOW_PINS_DEF=$(GRADE_PINS_DEF)
SPARE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE)/design.json"))["files"]))')
SPARE_CLUSTERS = 38
SPARE_BOUND_UM = 200
SPARE_VERSION = 0x03

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE)),)

# the grade's sources with the spare and revision patch
$(SPARE)/src/inputs.sha256: $(ECO_PATCH) $(GRADE_PATCHES) $(SPARE_PATCH) $(GRADE_SDC) eco/design.py grade/design.py \
  $(ECO_COPY_FILES) FORCE
	$(stamp)
$(SPARE)/design.json: $(SPARE)/src/inputs.sha256
	rm -rf $(SPARE)/src/rtl $(SPARE)/src/tb $(SPARE)/src/model $(SPARE)/src/tests $(SPARE)/src/constraints
	cp -r $(ECO_COPY) $(SPARE)/src/
	patch -p1 -s -d $(SPARE)/src < $(ECO_PATCH)
	for file in $(GRADE_PATCHES) $(SPARE_PATCH); do patch -p1 -s -d $(SPARE)/src < $$file || exit 1; done
	cp $(GRADE_SDC) $(SPARE)/src/constraints/
	cd $(SPARE)/src && python3 model/gen_cases.py > gen_cases.log
	python3 eco/design.py $(SPARE)/src/design.json $(SPARE)/src | python3 grade/design.py > $@

$(SPARE)/synth/synth.v: $(SPARE)/design.json tools/synth.tcl
	cd $(SPARE)/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(SPARE)/src/synth.log
	rm -rf $(SPARE)/synth
	cp -r $(SPARE)/src/build/agrigento_chan/synth $(SPARE)/synth

.PHONY: spare-src spare-synth spare-place spare-stitch spare-cts spare-route spare spare-gds spare-views
spare-src: $(SPARE)/design.json
spare-synth: $(SPARE)/synth/synth.v $(GRADE_PINS_DEF)
spare-place spare-stitch spare-cts spare-route spare-gds: spare-synth
	$(SPARE_MAKE) $(patsubst spare-%,%,$@)

# the views, with the report of every spare and revision cell beside them
spare-views: spare-synth
	$(SPARE_MAKE) views
	$(MAKE) --no-print-directory spare-check
spare: spare-synth
	$(SPARE_MAKE) final

.PHONY: spare-early
spare-early: spare-stitch
	$(SIGNOFF) run signoff/$(DESIGN)_spare.toml -j $(SIGNOFF_CORES) --early $(SPARE)/stitch/$(DESIGN).def --out $(SPARE)/early

SPARE_EQUIV_STAGE ?= stitch
.PHONY: spare-equiv
spare-equiv: spare-src spare-stitch
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPARE)/$(SPARE_EQUIV_STAGE)/$(DESIGN).v EQUIV_SCAN=1 \
	  EQUIV_STAGE=spare_$(SPARE_EQUIV_STAGE) SYNTH_DIR=$(SPARE)/synth RTL_FILES="$(SPARE_FILES)"

# the spare and revision cells of the routed layout, their count by master and their reach
.PHONY: spare-check
spare-check: spare
	@mkdir -p $(SPARE)/views
	python3 tests/spare/spare_check.py --def $(SPARE)/final/$(DESIGN).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --clusters $(SPARE_CLUSTERS) \
	  --bound $(SPARE_BOUND_UM) --version $(SPARE_VERSION) --report $(SPARE)/views/spare_cells.tsv

# the same check on broken copies of the routed layout, each of which must fail
.PHONY: spare-bad-inputs
spare-bad-inputs: spare
	bash tests/spare/bad_inputs.sh --clusters $(SPARE_CLUSTERS) --bound $(SPARE_BOUND_UM) --version $(SPARE_VERSION) \
	  $(SPARE)/final/$(DESIGN).def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SPARE)/bad_inputs

# Release 1.3's sources synthesized once more with only the revision value
# changed, and the two netlists compared unit by unit, cone by cone.
SPARE_RESYNTH = $(SPARE)/resynth
SPARE_LIBERTY = $(addprefix --liberty $(KIT_LIB)/, sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib)
.PHONY: spare-resynth
spare-resynth: spare-synth tests/spare/unit_compare.py
	rm -rf $(SPARE_RESYNTH)
	mkdir -p $(SPARE_RESYNTH)
	cp -r $(SPARE)/src/rtl $(SPARE)/src/constraints $(SPARE_RESYNTH)/
	sed -i -e "s/chan_revision #(.VERSION(8'h03))/chan_revision #(.VERSION(8'h04))/" $(SPARE_RESYNTH)/rtl/chan_regs.sv
	grep -q "chan_revision #(.VERSION(8'h04))" $(SPARE_RESYNTH)/rtl/chan_regs.sv
	cd $(SPARE_RESYNTH) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(SYNTH_THREADS) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	python3 tests/spare/unit_compare.py $(SPARE_LIBERTY) $(SPARE)/synth/synth.v \
	  $(SPARE_RESYNTH)/build/agrigento_chan/synth/synth.v | tee $(SPARE_RESYNTH)/units.txt

SPARE_MADE = $(addprefix -o $(SPARE)/, floorplan/$(DESIGN).odb floorplan/$(DESIGN).def stitch/$(DESIGN).odb \
  stitch/$(DESIGN).def stitch/$(DESIGN).v stitch/chains.txt final/$(DESIGN).odb final/$(DESIGN).def \
  final/$(DESIGN).v final/$(DESIGN).spef final/timing.rpt final/$(DESIGN).gds)
SPARE_CHECK_MAKE = $(SPARE_MAKE) $(SPARE_MADE)
SPARE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SPARE)/design.json"))["clocks"][0]["period_ns"])')

# The abstract keeps the grade's outline and pins; antenna figures are counted.
.PHONY: spare-lef
spare-lef: spare-views grade-views
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(GRADE)/views/$(DESIGN).lef > $(SPARE)/views/lef_grade.txt
	@sed -e '/^ *OBS *$$/,/^ *END *$$/d' $(SPARE)/views/$(DESIGN).lef > $(SPARE)/views/lef_spare.txt
	@for side in grade spare; do \
	  awk '/^ *PIN / { pin = $$2 } /^ *ANTENNA/ { print pin ": " $$0 }' $(SPARE)/views/lef_$$side.txt > $(SPARE)/views/antenna_$$side.txt; \
	  sed -i -e '/^ *ANTENNA/d' $(SPARE)/views/lef_$$side.txt; \
	done
	@pins=$$(diff $(SPARE)/views/antenna_grade.txt $(SPARE)/views/antenna_spare.txt | sed -n 's/^[<>] \([^:]*\):.*/\1/p' | sort -u | wc -l); \
	echo "spare-lef: antenna figures differ on $$pins pins, see $(SPARE)/views/antenna_*.txt"
	@if diff $(SPARE)/views/lef_grade.txt $(SPARE)/views/lef_spare.txt > $(SPARE)/views/lef.diff; then \
	  echo "spare-lef: the abstracts differ only in obstructions and antenna figures"; \
	else echo "spare-lef: the abstracts differ elsewhere, see $(SPARE)/views/lef.diff"; exit 1; fi

# Every part runs, and the target fails if one failed.
.PHONY: spare-checks
spare-checks: spare-gds spare-views
	@failed=; \
	$(SPARE_CHECK_MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(SPARE_CHECK_MAKE) four-state-netlist NETLIST=$(SPARE)/final/$(DESIGN).v FOUR_STATE_DIR=$(SPARE)/four_state || \
	  failed="$$failed four-state-netlist"; \
	$(SPARE_CHECK_MAKE) skew || failed="$$failed skew"; \
	$(SPARE_CHECK_MAKE) loop-check LOOP_MIN_SLACK=0 || failed="$$failed loop-check"; \
	$(SPARE_CHECK_MAKE) bank-read-check || failed="$$failed bank-read-check"; \
	$(SPARE_CHECK_MAKE) check-floorplan CHECK_LIMITS=signoff/agrigento_chan_spare.limits.toml || failed="$$failed check-floorplan"; \
	$(SPARE_CHECK_MAKE) premises PREMISES_DESIGN_JSON=$(SPARE)/design.json PREMISES_RTL_DIR=$(SPARE)/src/rtl \
	  PREMISES_PLUSARGS=+period_ns=$(SPARE_PERIOD) || failed="$$failed premises"; \
	$(SPARE_CHECK_MAKE) views-check || failed="$$failed views-check"; \
	$(SPARE_CHECK_MAKE) exception-cover || failed="$$failed exception-cover"; \
	$(MAKE) --no-print-directory spare-check || failed="$$failed spare-check"; \
	$(MAKE) --no-print-directory spare-lef || failed="$$failed spare-lef"; \
	if [ -n "$$failed" ]; then echo "spare-checks: failed:$$failed"; exit 1; fi; \
	echo "spare-checks: every part passed"

.PHONY: spare-images
spare-images: spare
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=layout IMAGE_HIGHLIGHT="u_spare*" IMAGE_DEF=$(SPARE)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout_spare.png \
	  $(OPENROAD) -exit flow/images.tcl > $(SPARE)/final/image_layout.log 2>&1 || (tail -20 $(SPARE)/final/image_layout.log; exit 1)

endif
