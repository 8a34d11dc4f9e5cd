# The fault run of release 1.8's self-test with the data-retention pause: the
# bench of tests/retention around release 1.8's sources with the project's
# fault model in place of the kit's macro model, release 1.7's fault cases and
# the retention cases against the predictor; then the deliberate bugs, each of
# which the fault run must catch while the unpatched sources pass.

RETENTION_COMPILE = $(SIM_VERILATE) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY=

# The access count on a netlist, the final one unless told otherwise; the
# netlist is taken as it stands and never rebuilt here.
RETENTION_FAULTS_NETLIST ?= $(RETENTION)/final/$(DESIGN).v
RETENTION_NETLIST_COMPILE = $(RETENTION_COMPILE)
RETENTION_FAULTS_NETLIST_DIR = $(RETENTION)/faults_$(notdir $(patsubst %/,%,$(dir $(RETENTION_FAULTS_NETLIST))))

ifeq ($(filter $(RESULTS),$(ECO) $(GRADE) $(SPARE) $(METAL) $(POWER) $(SINGLE) $(MBIST) $(RETENTION)),)

.PHONY: retention-faults retention-bugs retention-bugs-bench retention-faults-netlist
retention-faults: $(RETENTION)/design.json
	MBIST_COMPILE="$(RETENTION_COMPILE)" python3 tests/mbist/run_faults.py --source $(RETENTION)/src \
	  --build $(RETENTION)/faults_mbist
	RETENTION_COMPILE="$(RETENTION_COMPILE)" python3 tests/retention/run_retention.py --source $(RETENTION)/src \
	  --build $(RETENTION)/faults
retention-bugs: $(RETENTION)/design.json
	RETENTION_COMPILE="$(RETENTION_COMPILE)" python3 tests/retention/run_retention_bugs.py --source $(RETENTION)/src \
	  --build $(RETENTION)/bugs

# the same with the copy's own bench on every copy, about 2 minutes a copy
retention-bugs-bench: $(RETENTION)/design.json
	MBIST_COMPILE="$(RETENTION_COMPILE)" RETENTION_COMPILE="$(RETENTION_COMPILE)" python3 \
	  tests/retention/run_retention_bugs.py --source $(RETENTION)/src --build $(RETENTION)/bugs_bench --bench

retention-faults-netlist:
	@test -f $(RETENTION_FAULTS_NETLIST) || { echo "retention-faults-netlist: no netlist $(RETENTION_FAULTS_NETLIST)"; exit 1; }
	RETENTION_NETLIST_COMPILE="$(RETENTION_NETLIST_COMPILE)" python3 tests/retention/run_retention.py \
	  --netlist $(RETENTION_FAULTS_NETLIST) --build $(RETENTION_FAULTS_NETLIST_DIR)

endif
