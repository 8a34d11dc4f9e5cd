# control outputs known after reset, on the RTL or on a netlist (NETLIST=FILE)

FOUR_STATE_DIR ?= $(RESULTS)/four_state
FOUR_STATE_TB = tests/four_state/four_state_tb.sv
FOUR_STATE_TOP = four_state_tb
FOUR_STATE_THREADS = 2
FOUR_STATE_SEED = 1
FOUR_STATE_TIMEOUT_S = 600
FOUR_STATE_SIM = poppy sim --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS)

FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit models, with the functional SRAM view
FOUR_STATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_SRAMS = $(addprefix $(FOUR_STATE_KIT)/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
FOUR_STATE_CELLS = $(addprefix $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

FOUR_STATE_DEFINES ?=

FOUR_STATE_NETLIST_STAGE = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))

# $(1): run folder, $(2): design files. A missing file, a crash, a timeout or a
# log without the pass line fails the target as well as a failed check.
define four_state_run
	@set -e; run=$(FOUR_STATE_DIR)/$(1); mkdir -p $$run; \
	if [ -z "$(strip $(2))" ]; then echo "four-state: no design files"; echo "FOUR_STATE FAIL"; exit 1; fi; \
	for file in $(FOUR_STATE_TB) $(2) $(FOUR_STATE_SRAMS) $(FOUR_STATE_CELLS); do \
	  if [ ! -f $$file ]; then echo "four-state: missing $$file"; echo "FOUR_STATE FAIL"; exit 1; fi; \
	done; \
	{ for file in $(FOUR_STATE_TB) $(2) $(FOUR_STATE_SRAMS); do realpath $$file; done; \
	  for file in $(FOUR_STATE_CELLS); do echo "-v $$(realpath $$file)"; done; } > $$run/files.f; \
	echo "four-state: $(1), log in $$run/sim.log"; \
	start=$$(date +%s.%N); status=0; \
	timeout $(FOUR_STATE_TIMEOUT_S) $(FOUR_STATE_SIM) +define+FUNCTIONAL $(FOUR_STATE_DEFINES) -nospecify --timescale 1ns/1ps \
	  -f $$run/files.f --top $(FOUR_STATE_TOP) --seed $(FOUR_STATE_SEED) > $$run/sim.log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	grep -E 'four-state|FOUR_STATE|rror' $$run/sim.log | head -40 || true; \
	echo "four-state: $(1), exit $$status, $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s"; \
	if [ $$status -ne 0 ] || ! grep -q '^FOUR_STATE PASS' $$run/sim.log; then \
	  grep -q FOUR_STATE $$run/sim.log || tail -20 $$run/sim.log; \
	  echo "four-state: $(1) failed"; exit 1; \
	fi
endef

.PHONY: four-state four-state-netlist

four-state:
	$(call four_state_run,rtl,$(FOUR_STATE_RTL))

# the netlist is taken as it stands and never rebuilt here
four-state-netlist:
	$(call four_state_run,netlist_$(FOUR_STATE_NETLIST_STAGE),$(NETLIST))
