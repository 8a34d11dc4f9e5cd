# The bench at other filter lengths. Each length gets its own copy of the RTL
# with the package's TAPS rewritten and its own cases from the model, so the
# committed RTL and tests/cases stay at TAPS = 3.

TAPS_RANGE ?= 4 6
TAPS_DIR ?= build/taps
TAPS_RTL_DIR ?= rtl
TAPS_SEED = 1
TAPS_TIMEOUT_S = 600
TAPS_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# runs named as in tools/premises.mk, and empty on a plusarg that cannot pass
TAPS_RUNS = $(shell python3 -c 'import json; runs = [entry.split() for entry in json.load(open("design.json"))["bench"]["plusargs"]]; \
  ok = all(arg[0] == "+" and "," not in arg for run in runs for arg in run); print(" ".join(",".join(arg[1:] for arg in run) for run in runs) if ok else "")')
TAPS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TAPS_MODELS = $(addprefix $(KIT_LIB)/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TAPS_CELLS = $(addprefix $(KIT_LIB)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

# Every run of every length is tried, and the target fails at the end if any
# of them failed. A run passes only with exit 0 and the bench's pass line, so
# a crash, a time-out or a missing file fails it too.
.PHONY: taps-range
taps-range:
	@set -u; failed=0; began=$$(date +%s.%N); \
	if [ -z "$(strip $(TAPS_RUNS))" ] || [ -z "$(strip $(TAPS_RTL))" ]; then \
	  echo "taps: no runs or no design files in design.json, or a plusarg it cannot pass"; exit 1; fi; \
	for file in tb/agrigento_chan_tb.sv $(TAPS_MODELS) $(TAPS_CELLS); do \
	  if [ ! -f $$file ]; then echo "taps: missing $$file"; exit 1; fi; \
	done; \
	for taps in $(TAPS_RANGE); do \
	  work=$(TAPS_DIR)/$$taps; rm -rf $$work; mkdir -p $$work/rtl; \
	  for file in $(TAPS_RTL); do \
	    source=$(TAPS_RTL_DIR)/$${file#rtl/}; \
	    if [ ! -f $$source ]; then echo "taps: missing $$source"; exit 1; fi; \
	    cp $$source $$work/rtl/; \
	  done; \
	  sed -i -E "s/^(\s*localparam int TAPS = )[0-9]+;/\1$$taps;/" $$work/rtl/chan_pkg.sv; \
	  if [ "$$(grep -cE "^\s*localparam int TAPS = $$taps;" $$work/rtl/chan_pkg.sv)" != 1 ]; then \
	    echo "taps: TAPS = $$taps not set in $$work/rtl/chan_pkg.sv"; exit 1; fi; \
	  python3 model/gen_cases.py --taps $$taps --output $$work/cases > $$work/cases.log 2>&1 || \
	    { tail -20 $$work/cases.log; echo "taps: cases for TAPS = $$taps not written"; exit 1; }; \
	  { for file in $(TAPS_RTL); do realpath $$work/rtl/$${file#rtl/}; done; \
	    realpath tb/agrigento_chan_tb.sv; \
	    for file in $(TAPS_MODELS); do realpath $$file; done; \
	    for file in $(TAPS_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$work/files.f; \
	  for run in $(TAPS_RUNS); do \
	    plusargs=$$(echo "$$run" | sed -e 's/^/+/' -e 's/,/ +/g'); \
	    start=$$(date +%s.%N); status=0; \
	    timeout $(TAPS_TIMEOUT_S) $(TAPS_SIM) +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
	      -f $$work/files.f --top agrigento_chan_tb --seed $(TAPS_SEED) \
	      $$plusargs +cases=$$work/cases +taps=$$taps > $$work/$$run.log 2>&1 || status=$$?; \
	    end=$$(date +%s.%N); \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$work/$$run.log && ! grep -q 'BENCH FAIL' $$work/$$run.log; then \
	      echo "taps $$taps $$run: pass, $$seconds s"; \
	    else \
	      echo "taps $$taps $$run: FAIL (exit $$status), $$seconds s, log in $$work/$$run.log"; \
	      grep -m 3 -E 'BENCH FAIL|rror' $$work/$$run.log || tail -5 $$work/$$run.log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	finished=$$(date +%s.%N); \
	echo "taps: $$failed failed runs, $$(awk "BEGIN { printf \"%.1f\", $$finished - $$began }") s in all"; \
	[ $$failed -eq 0 ]
