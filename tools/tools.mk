# Tool commands and thread counts. Runs repeat exactly only at a fixed thread
# count, so every count is pinned here.

SYNTH_THREADS = 8
PNR_THREADS = 8
SIM_THREADS = 4
EQUIV_THREADS = 8

# synthesis
SYNTH = gatesyn
SYNTH_DIR = build/agrigento_chan/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v

# place and route, OpenROAD's command line
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM = poppy sim --threads $(SIM_THREADS)
SIM_VERILATE = poppy verilate

# equivalence
EQUIV = eqcheck
EQUIV_WALL_S = 3600
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_STAGE = $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))

KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = \
  $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RTL_FILES = rtl/chan_pkg.sv $(filter-out rtl/chan_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# scan_out off the top's header, and its declaration turned into a wire
DROP_SCAN_OUT = 's/^(module agrigento_chan\s*\()(.*?)\);/$$1 . join(", ", grep { $$_ ne "scan_out" } \
  split(m{\s*,\s*}, $$2 =~ s{^\s+|\s+$$}{}gr)) . ");"/mse; \
  s/^(\s*)output\s+(\[7:0\]\s+)?scan_out;/$${1}wire $$2scan_out;/m'

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(SYNTH_DIR)/synth.log

# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real folder behind build/, one for each netlist's stage, with
# every input one folder below.
# With scan (EQUIV_SCAN=1) scan_en is held low and scan_out is compared on
# neither side, since the RTL ties it low and the chains are added later.
equiv: $(EQUIV_NETLIST)
	mkdir -p build
	set -e; work=$$(realpath build)/agrigento_chan/equiv/$(EQUIV_STAGE); \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(EQUIV_LIBS) $$work/in/; \
	cp -r $(SYNTH_DIR)/hints $$work/in/hints; \
	remove=; scan=; \
	if [ "$(EQUIV_SCAN)" = 1 ]; then remove="--remove-port scan_out"; scan="constants: {scan_en: 0}"; fi; \
	$(SYNTH) ref --top agrigento_chan $(addprefix --lib ,$(EQUIV_LIBS)) $$remove \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1; \
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	  perl -0pe $(DROP_SCAN_OUT) $(EQUIV_NETLIST) > $$work/in/netlist.v; \
	else cp $(EQUIV_NETLIST) $$work/in/netlist.v; fi; \
	sed -e "s/@THREADS@/$(EQUIV_THREADS)/" -e "s/@WALL@/$(EQUIV_WALL_S)/" tools/equiv.yaml > $$work/job.yaml; \
	if [ -n "$$scan" ]; then echo "$$scan" >> $$work/job.yaml; fi; \
	status=0; cd $$work && $(EQUIV) --config job.yaml > equiv.out 2>&1 || status=$$?; \
	tail -3 equiv.out; echo "equivalence: exit $$status"; exit $$status
