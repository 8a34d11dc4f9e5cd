# Scan stitching, clock tree, routing, GDS, hand-off views and sign-off, behind
# placement. laypnr runs the layout stages through layout_step, KLayout streams
# the GDS, poppy runs the scan shift simulation and OpenROAD draws the pictures.

PYTHON_EXE ?= /opt/eda/bin/python3

ROUTE_COMMON = flow/timing.tcl tools/estimates.tcl tools/route_step.tcl $(SDC_FILES) $(FLOW_COMMON)

# $(call route_step,STAGE,SCRIPT,CHECKS): as layout_step, for the stages timed in several scenes
define route_step
	@mkdir -p $(RESULTS)/$(1)
	$(LAYOUT_ENV) FLOW_SCRIPT=$(2) FLOW_CHECKS='$(3)' $(LAYPNR) --no-guess --run-record $(RESULTS)/$(1)/run.json \
	  -exit tools/route_step.tcl > $(RESULTS)/$(1)/$(1).log 2>&1 || (tail -30 $(RESULTS)/$(1)/$(1).log; exit 1)
endef

# scan chains by location, lockup latches and the scan enable tree
$(RESULTS)/stitch/inputs.sha256: $(RESULTS)/place/$(DESIGN).odb flow/stitch.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(RESULTS)/stitch/$(DESIGN).odb $(RESULTS)/stitch/$(DESIGN).def $(RESULTS)/stitch/$(DESIGN).v \
    $(RESULTS)/stitch/chains.txt &: $(RESULTS)/stitch/inputs.sha256
	$(call layout_step,stitch,flow/stitch.tcl,placement)

# clock trees, SRAM clocks early, repair at both corners and in both modes
$(RESULTS)/cts/inputs.sha256: $(RESULTS)/stitch/$(DESIGN).odb flow/cts.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(RESULTS)/cts/$(DESIGN).odb $(RESULTS)/cts/$(DESIGN).def &: $(RESULTS)/cts/inputs.sha256
	$(call route_step,cts,flow/cts.tcl,placement clocked)

# global route, repair, antennas, fill and detailed route
$(RESULTS)/route/inputs.sha256: $(RESULTS)/cts/$(DESIGN).odb flow/route.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(RESULTS)/route/$(DESIGN).odb $(RESULTS)/route/$(DESIGN).def $(RESULTS)/grt/$(DESIGN).def &: \
    $(RESULTS)/route/inputs.sha256
	$(call route_step,route,flow/route.tcl,placement routed antennas)

# final database, netlist, parasitics and reports
$(RESULTS)/final/inputs.sha256: $(RESULTS)/route/$(DESIGN).odb flow/finish.tcl flow/report.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(RESULTS)/final/$(DESIGN).odb $(RESULTS)/final/$(DESIGN).def $(RESULTS)/final/$(DESIGN).v \
    $(RESULTS)/final/$(DESIGN).spef $(RESULTS)/final/timing.rpt &: $(RESULTS)/final/inputs.sha256
	$(call route_step,final,flow/finish.tcl,placement routed antennas)

# GDS with the kit's cell and SRAM layouts
$(RESULTS)/final/$(DESIGN).gds: $(RESULTS)/final/$(DESIGN).def flow/gds.py flow/settings.tcl
	$(PYTHON_EXE) flow/gds.py $< $@ > $(RESULTS)/final/gds.log 2>&1 || (tail -20 $(RESULTS)/final/gds.log; exit 1)

.PHONY: stitch cts route final gds
stitch: $(RESULTS)/stitch/$(DESIGN).odb
cts: $(RESULTS)/cts/$(DESIGN).odb
route: $(RESULTS)/route/$(DESIGN).odb
final: $(RESULTS)/final/$(DESIGN).odb
gds: $(RESULTS)/final/$(DESIGN).gds

# Hand-off views. Each Liberty view is written in a session of its own with
# one corner loaded.
VIEWS = $(RESULTS)/views
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# The timing model leaves out the exceptions with -to inner pins (LPN-0006):
# they bound crossings inside the block, which no path of the model reaches,
# and the resets to their synchronizers, whose arcs the views script writes
# again from a model with ideal clocks.
$(VIEWS)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(VIEWS)/$(DESIGN)_%.lib: export FLOW_ALLOW = LPN-0006
$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS)/final/$(DESIGN).odb $(RESULTS)/final/$(DESIGN).spef flow/views.tcl $(ROUTE_COMMON)
	$(call route_step,views_$*,flow/views.tcl,)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_func.sdc \
    $(VIEWS)/$(DESIGN)_shift.sdc &: $(RESULTS)/final/$(DESIGN).odb $(RESULTS)/final/$(DESIGN).spef flow/views.tcl $(ROUTE_COMMON)
	$(call route_step,views,flow/views.tcl,)

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc
view-gds: $(VIEWS)/$(DESIGN).gds
view-lef: $(VIEWS)/$(DESIGN).lef
view-lib: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
view-netlist: $(VIEWS)/$(DESIGN).v
view-spef: $(VIEWS)/$(DESIGN).spef
view-sdc: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
views: view-gds view-lef view-lib view-netlist view-spef view-sdc

# insertion delay and skew per clock, mode and corner on the final layout
.PHONY: skew
skew: export SKEW_STAGE = final
skew: $(RESULTS)/final/$(DESIGN).odb $(RESULTS)/final/$(DESIGN).spef flow/skew.tcl
	$(call route_step,skew,flow/skew.tcl,)
	@cat $(RESULTS)/final/clock_tree.txt

# A shift through every chain of the final netlist: each bit must leave its
# chain after exactly the stitched length. Cells are modelled from Liberty,
# whose registers update after the clock has reached all of them.
SCAN_SHIFT = $(RESULTS)/scan_shift
SCAN_NETLIST ?= $(RESULTS)/final/$(DESIGN).v
SCAN_CELLS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAMS = $(addprefix $(KIT_LIB)/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(RESULTS)/stitch/chains.txt tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v
	@mkdir -p $(SCAN_SHIFT)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELLS); write_verilog -noattr $(SCAN_SHIFT)/cells.v"
	@status=0; cd $(SCAN_SHIFT) && $(SIM) -nospecify --seed 1 --top scan_shift_tb \
	  $(CURDIR)/tests/scan/scan_shift_tb.sv $(abspath $(SCAN_NETLIST)) cells.v $(CURDIR)/tests/scan/sg13g2_slgcp_1.v \
	  $(SCAN_SRAMS) $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$2 }' $(CURDIR)/$(RESULTS)/stitch/chains.txt) \
	  > shift.log 2>&1 || status=$$?; \
	tail -12 shift.log; grep -q "scan: PASS" shift.log && exit $$status; exit 1

# pictures of the routed layout and of the global route's congestion
.PHONY: images
images: $(RESULTS)/final/$(DESIGN).def $(RESULTS)/grt/$(DESIGN).def flow/images.tcl $(PICTURE)
	@mkdir -p doc/images
	cp $(PICTURE) doc/images/placement.png
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=layout IMAGE_DEF=$(RESULTS)/final/$(DESIGN).def IMAGE_PNG=doc/images/layout.png \
	  $(OPENROAD) -exit flow/images.tcl > $(RESULTS)/final/image_layout.log 2>&1 || (tail -20 $(RESULTS)/final/image_layout.log; exit 1)
	QT_QPA_PLATFORM=offscreen IMAGE_KIND=congestion IMAGE_DEF=$(RESULTS)/grt/$(DESIGN).def IMAGE_PNG=doc/images/congestion.png \
	  $(OPENROAD) -exit flow/images.tcl > $(RESULTS)/final/image_congestion.log 2>&1 || (tail -20 $(RESULTS)/final/image_congestion.log; exit 1)

# Sign-off: every release that has a layout of its own built again from an
# empty build folder to its GDS and views, then three lanes side by side, each
# with one sign-off run at a time and the release's own scripts behind it:
# releases 1.9 and 1.0, releases 1.2, 1.3 and 1.7, and releases 1.5 and 1.6.
# Releases 1.1, 1.4 and 1.8, made by an ECO or a metal change on an earlier
# release's database, are not built here: release 1.9 needs none of their
# layout scripts, which stay in the tree and run at an earlier commit (README).
# Each lane's runs are pinned at SIGNOFF_LANE_CORES and LANE_THREADS. Every
# step runs, and the target fails if one failed.
SIGNOFF_LANE_CORES ?= 5
LANE_THREADS ?= 4
LANE_MAKE = $(MAKE) --no-print-directory LAYOUT_THREADS=$(LANE_THREADS) SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)
LANE_SIGNOFF = $(SIGNOFF) run -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_FLAGS)
SIGNOFF_LOGS = build/signoff_lanes

.PHONY: signoff signoff-build signoff-lane-1 signoff-lane-2 signoff-lane-3
signoff:
	rm -rf $(RESULTS) $(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST) $(RETENTION) $(RESET) $(SIGNOFF_LOGS)
	$(MAKE) signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for lane in 1 2 3; do \
	  ( $(MAKE) --no-print-directory signoff-lane-$$lane > $(SIGNOFF_LOGS)/lane_$$lane.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/lane_$$lane.status ) & \
	done; wait; \
	for lane in 1 2 3; do \
	  grep -E '^(SIGNOFF |reset: [0-9]|reset-checks:|reset-timing:|RESET [A-Z ]*(PASS|FAIL)|RETENTION [A-Z ]*(PASS|FAIL)|mbist-checks:|single-port-checks:|power-checks:|spare-checks:|grade-checks:|[A-Z ]*MUTANTS|MBIST [A-Z ]*(PASS|FAIL)|lane )' \
	    $(SIGNOFF_LOGS)/lane_$$lane.log | sed "s/^/lane $$lane: /"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/lane_$$lane.status)" = 0 ] || status=1; \
	done; exit $$status

# every layout, GDS and view first, so that the lanes share no step
signoff-build:
	$(MAKE) gds views
	$(MAKE) grade-gds grade-views
	$(MAKE) spare-gds spare-views
	$(MAKE) power-gds power-views
	$(MAKE) single-port-gds single-port-views
	$(MAKE) mbist-gds mbist-views
	$(MAKE) retention-src reset-src reset-gds reset-views

signoff-lane-1:
	status=0; $(LANE_SIGNOFF) signoff/$(DESIGN)_reset.toml || status=1; \
	$(LANE_MAKE) reset-checks reset-tests reset-faults reset-bugs reset-early reset-equiv || status=1; \
	$(LANE_SIGNOFF) signoff/$(DESIGN).toml || status=1; \
	$(LANE_MAKE) scan-shift skew loop-check bank-read-check four-state check-floorplan || status=1; \
	$(LANE_MAKE) four-state-netlist NETLIST=$(RESULTS)/final/$(DESIGN).v || status=1; \
	$(LANE_MAKE) premises taps-range views-check exception-cover || status=1; \
	echo "lane 1: exit $$status"; exit $$status

signoff-lane-2:
	status=0; $(LANE_SIGNOFF) signoff/$(DESIGN)_140.toml || status=1; \
	$(LANE_MAKE) grade-checks || status=1; \
	$(LANE_SIGNOFF) signoff/$(DESIGN)_spare.toml || status=1; \
	$(LANE_MAKE) spare-checks || status=1; \
	$(LANE_SIGNOFF) signoff/$(DESIGN)_mbist.toml || status=1; \
	$(LANE_MAKE) mbist-checks mbist-faults mbist-bugs mbist-mutants mbist-early mbist-equiv || status=1; \
	echo "lane 2: exit $$status"; exit $$status

signoff-lane-3:
	status=0; $(LANE_SIGNOFF) signoff/$(DESIGN)_power.toml || status=1; \
	$(LANE_MAKE) power-checks power-mutants || status=1; \
	$(LANE_SIGNOFF) signoff/$(DESIGN)_1p.toml || status=1; \
	$(LANE_MAKE) single-port-checks single-port-mutants single-port-early single-port-equiv || status=1; \
	echo "lane 3: exit $$status"; exit $$status

# the model loop's worst path on the routed database, with no exception on it
LOOP_MIN_SLACK ?= 0.0
.PHONY: loop-check
loop-check: $(RESULTS)/final/timing.rpt
	python3 tests/loop/loop_check.py --min-slack $(LOOP_MIN_SLACK) $(RESULTS)/final/timing.rpt $(SDC_FILES)
