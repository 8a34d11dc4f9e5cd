# crossing premises: the bench with its premise checks bound in, on the RTL
# and on copies that each patch in tests/premises breaks

PREMISES_DIR ?= $(RESULTS)/premises
PREMISES_CHECKS = tb/crossing_premises.sv
PREMISES_SEED = 1
PREMISES_TIMEOUT_S = 300
PREMISES_SIM = $(SIM) --build-threads $(SIM_THREADS)

# Another design file can name sources outside rtl/ (PREMISES_RTL_DIR holds
# them), and PREMISES_PLUSARGS goes last on every run, as sign-off adds
# +period_ns.
PREMISES_DESIGN_JSON ?= design.json
PREMISES_RTL_DIR ?= rtl
PREMISES_PLUSARGS ?=

PREMISES_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PREMISES_DESIGN_JSON)"))["files"]))')
PREMISES_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PREMISES_DESIGN_JSON)"))["bench"]["files"]))')
# Each run is named as sign-off names it, its plusargs without the plus signs
# and joined by commas (test=ratio,axi_period_ns=8.695). A plusarg with a comma
# or without its plus sign leaves the list empty, and the target fails.
PREMISES_RUNS = $(shell python3 -c 'import json; runs = [entry.split() for entry in json.load(open("$(PREMISES_DESIGN_JSON)"))["bench"]["plusargs"]]; \
  ok = all(arg[0] == "+" and "," not in arg for run in runs for arg in run); print(" ".join(",".join(arg[1:] for arg in run) for run in runs) if ok else "")')

PREMISES_SRAMS = $(addprefix $(KIT_LIB)/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
PREMISES_CELLS = $(addprefix $(KIT_LIB)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

# $(1): run folder, $(2): folder that holds the design's sources, $(3): run
# name. Leaves the exit status in the folder's status file and the log in sim.log.
define premises_run
	mkdir -p $(1); \
	plusargs=$$(echo "$(3)" | sed -e 's/^/+/' -e 's/,/ +/g'); \
	{ for file in $(PREMISES_DESIGN); do realpath $(2)/$${file#$(PREMISES_RTL_DIR)/}; done; \
	  for file in $(PREMISES_BENCH) $(PREMISES_CHECKS) $(PREMISES_SRAMS); do realpath $$file; done; \
	  for file in $(PREMISES_CELLS); do echo "-v $$(realpath $$file)"; done; } > $(1)/files.f; \
	status=0; timeout $(PREMISES_TIMEOUT_S) $(PREMISES_SIM) +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
	  -f $(1)/files.f --top agrigento_chan_tb --seed $(PREMISES_SEED) $$plusargs $(PREMISES_PLUSARGS) > $(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
endef

# Every bench run on the RTL must pass with no premise message. On the copy
# that a patch named request_* breaks, the request check must then fail some
# run: the run exits non-zero and its log holds that check's message. A patch
# named response_* must trip the response check alike.
.PHONY: premises
premises:
	@set -e; rm -rf $(PREMISES_DIR); mkdir -p $(PREMISES_DIR); \
	for file in $(PREMISES_CHECKS) $(PREMISES_SRAMS) $(PREMISES_CELLS); do \
	  if [ ! -f $$file ]; then echo "premises: missing $$file"; exit 1; fi; \
	done; \
	if [ -z "$(strip $(PREMISES_RUNS))" ]; then echo "premises: no bench runs in design.json, or a plusarg it cannot pass"; exit 1; fi; \
	patches=$$(ls tests/premises/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ]; then echo "premises: no patches in tests/premises"; exit 1; fi; \
	failed=0; \
	for bench_run in $(PREMISES_RUNS); do \
	  run=$(PREMISES_DIR)/rtl/$$(echo $$bench_run | tr / _); \
	  $(call premises_run,$$run,$(PREMISES_RTL_DIR),$$bench_run); \
	  if [ $$(cat $$run/status) -eq 0 ] && [ "$$(tail -1 $$run/sim.log)" = "BENCH PASS" ] && \
	     ! grep -q "crossing premise" $$run/sim.log; then \
	    echo "premises: rtl $$bench_run passes"; \
	  else \
	    echo "premises: rtl $$bench_run FAILS, exit $$(cat $$run/status), log $$run/sim.log"; \
	    grep -m 3 "crossing premise\|BENCH FAIL" $$run/sim.log || tail -5 $$run/sim.log; failed=1; \
	  fi; \
	done; \
	for patch in $$patches; do \
	  name=$$(basename $$patch .patch); \
	  check=u_$${name%%_*}_premise; \
	  copy=$(PREMISES_DIR)/$$name; \
	  mkdir -p $$copy; cp -r $(PREMISES_RTL_DIR) $$copy/rtl; \
	  if ! patch -p1 -s -d $$copy < $$patch; then echo "premises: $$name does not apply"; failed=1; continue; fi; \
	  tripped=; first=; \
	  for bench_run in $(PREMISES_RUNS); do \
	    run=$$copy/runs/$$(echo $$bench_run | tr / _); \
	    $(call premises_run,$$run,$$copy/rtl,$$bench_run); \
	    message=$$(grep -m 1 "crossing premise: .*\.$$check:" $$run/sim.log || true); \
	    if [ $$(cat $$run/status) -ne 0 ] && [ -n "$$message" ]; then \
	      tripped="$$tripped $$bench_run"; \
	      if [ -z "$$first" ]; then first="$$bench_run: $$message"; fi; \
	    fi; \
	  done; \
	  if [ -n "$$tripped" ]; then \
	    echo "premises: $$name trips $$check in$$tripped; the first message:"; \
	    echo "  $$first"; \
	  else \
	    echo "premises: $$name NOT CAUGHT by $$check in any run, logs in $$copy/runs"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "PREMISES FAIL"; exit 1; fi; \
	echo "PREMISES PASS"
