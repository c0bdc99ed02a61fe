POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
SIM_THREADS ?= 2
SIM_SEED ?= 1
CHECKS_DIR := build/checks
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/fakeram7_256x32.sv
CLOCK_GATE_MODEL := models/ICGx1_ASAP7_75t_R.sv
NETLIST_OPTIONS := -nospecify

.PHONY: check-bus-latency check-reset-x check-scan-shift check-flat-timing

# SIMULATION
# $(call simulate,DIR,TOP,SOURCES,OPTIONS) runs one bench and prints its report. A run
# that exits non-zero or prints no PASS line marks DIR/failed, so every bench of a
# check runs before the check fails.
define simulate
	mkdir -p $(1)
	printf '%s\n' $(3) > $(1)/$(2).f
	$(POPPY) sim -f $(1)/$(2).f --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) \
	  > $(1)/$(2).log 2>&1; status=$$?; \
	  grep -v -E '^\S+:[0-9]+: warning|^\s+Time:' $(1)/$(2).log; \
	  test $$status -eq 0 && grep -q -E '^[A-Z ]+ PASS:' $(1)/$(2).log || touch $(1)/failed
endef

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# BUS LATENCY
BUS_LATENCY_RTL ?= $(RTL_ipp_cluster)
BUS_LATENCY_OPTIONS ?=

check-bus-latency:
	rm -f $(CHECKS_DIR)/bus_latency/failed
	$(call simulate,$(CHECKS_DIR)/bus_latency,bus_latency_tb,$(BUS_LATENCY_RTL) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/bus_latency_tb.sv,$(BUS_LATENCY_OPTIONS))
	test ! -e $(CHECKS_DIR)/bus_latency/failed

# FOUR-STATE RESET
RESET_X_PORT_RTL ?= $(RTL_ipp_port)
RESET_X_CLUSTER_RTL ?= $(RTL_ipp_cluster)
RESET_X_NETLIST ?= build/ipp_port/synth/ipp_port.v

check-reset-x: $(RESET_X_NETLIST) $(CELL_MODELS)
	rm -f $(CHECKS_DIR)/reset_x/*/failed
	$(call simulate,$(CHECKS_DIR)/reset_x/port_rtl,reset_x_port_tb,$(RESET_X_PORT_RTL) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x_port_tb.sv,)
	$(call simulate,$(CHECKS_DIR)/reset_x/cluster_rtl,reset_x_cluster_tb,$(RESET_X_CLUSTER_RTL) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x_cluster_tb.sv,)
	$(call simulate,$(CHECKS_DIR)/reset_x/port_netlist,reset_x_port_tb,$(CELL_MODELS) $(MACRO_MODELS) $(RESET_X_NETLIST) tests/reset_x_port_tb.sv,$(NETLIST_OPTIONS))
	@if ls $(CHECKS_DIR)/reset_x/*/failed > /dev/null 2>&1; then \
	  echo "RESET X FAIL: $$(ls $(CHECKS_DIR)/reset_x/*/failed | wc -l) of 3 runs (port RTL, cluster RTL, port netlist)"; false; \
	else echo "RESET X PASS: 3 of 3 runs (port RTL, cluster RTL, port netlist)"; fi

# SCAN SHIFT
# Until the layout writes its final netlist, the check reads one written from the placed DEF.
PORT_LAYOUT := build/ipp_port/pnr/results/asap7/ipp_port/base
SCAN_DEF ?= $(PORT_LAYOUT)/3_5_place_dp.def
SCAN_NETLIST ?= $(if $(wildcard $(PORT_LAYOUT)/6_final.v),$(PORT_LAYOUT)/6_final.v,$(CHECKS_DIR)/scan_shift/ipp_port_placed.v)

$(CHECKS_DIR)/scan_shift/ipp_port_placed.v: $(SCAN_DEF) scripts/def_netlist.tcl
	mkdir -p $(@D)
	DEF_FILE=$(SCAN_DEF) NETLIST_FILE=$@ $(LAYPNR) -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; false; }

# SCAN_DIR keeps the runs of different netlists apart.
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

check-scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	rm -f $(SCAN_DIR)/failed
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.f
	$(call simulate,$(SCAN_DIR),scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv,$(NETLIST_OPTIONS) -f $(SCAN_DIR)/chains.f)
	test ! -e $(SCAN_DIR)/failed

# The cluster's netlist holds the partitions as instances of the partition's netlist.
.PHONY: check-scan-shift-cluster
CLUSTER_LAYOUT := build/ipp_cluster/pnr/results/asap7/ipp_cluster/base
SCAN_CLUSTER_NETLIST ?= $(CLUSTER_LAYOUT)/6_final.v
SCAN_CLUSTER_PORT_NETLIST ?= $(SCAN_NETLIST)
SCAN_CLUSTER_DIR ?= $(CHECKS_DIR)/scan_shift_cluster

check-scan-shift-cluster: $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_PORT_NETLIST) $(CELL_MODELS)
	rm -f $(SCAN_CLUSTER_DIR)/failed
	mkdir -p $(SCAN_CLUSTER_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CLUSTER_NETLIST) --top ipp_cluster --chains 81 \
	  --partition $(SCAN_CLUSTER_PORT_NETLIST) --sdc $(SDC_ipp_cluster) --plusargs $(SCAN_CLUSTER_DIR)/chains.f
	$(call simulate,$(SCAN_CLUSTER_DIR),scan_shift_cluster_tb,$(CELL_MODELS) $(MACRO_MODELS) $(SCAN_CLUSTER_PORT_NETLIST) $(SCAN_CLUSTER_NETLIST) tests/scan_shift_cluster_tb.sv,$(NETLIST_OPTIONS) --build-threads $(SIM_THREADS) -f $(SCAN_CLUSTER_DIR)/chains.f)
	test ! -e $(SCAN_CLUSTER_DIR)/failed

# FLAT TIMING
# Each level's final netlist and parasitics as the sign-off run extracts them. Each mode
# and corner runs in its own session, and the four sessions run side by side.
FLAT_PORT_OUT ?= build/signoff/ipp_port
FLAT_TOP_OUT ?= build/signoff/ipp_cluster
FLAT_PORT_NETLIST ?= $(FLAT_PORT_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF
FLAT_WITHOUT_PARASITICS ?= 0

check-flat-timing: $(SDC_ipp_cluster) scripts/flat_timing.tcl
	mkdir -p $(CHECKS_DIR)/flat_timing
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(SDC_ipp_cluster) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PORT_SPEF=$(FLAT_PORT_OUT)/parasitics/$$corner.spef FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef \
	  FLAT_REFERENCE_SDC=$(FLAT_TOP_OUT)/timing/$$mode/$$corner/effective.sdc \
	  FLAT_WITHOUT_PARASITICS=$(FLAT_WITHOUT_PARASITICS) FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing \
	  $(LAYPNR) -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/timing_summary.py $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing/$(subst :,_,$(session)).log)

# LOOKUP RING AGAINST ITS MODEL
# Each case is first rewritten by the script model, so a case that no longer matches
# it fails before the simulation does. The testbench then holds every lookup's entry
# cycle and bank to the case and to the cycle model (tests/lookup_ring_model.sv), and
# the results to their cycles and arrival order.
RING_MODEL_RTL ?= rtl/ipp_pkg.sv rtl/ipp_lookup.sv rtl/ipp_lookup_gap.sv rtl/ipp_lookup_reorder.sv \
  rtl/ipp_lookup_stage.sv rtl/ipp_lookup_window.sv rtl/ipp_sram_64x256.sv models/fakeram7_64x256.sv
RING_CASES ?= tests/cases/ring_witness.txt tests/cases/ring_random.txt tests/cases/ring_full.txt \
  tests/cases/ring_pattern.txt tests/cases/ring_wait15.txt
RING_MODEL_DIR := $(CHECKS_DIR)/ring_model

define newline


endef

.PHONY: check-ring-model
check-ring-model:
	rm -f $(RING_MODEL_DIR)/*/failed
	mkdir -p $(RING_MODEL_DIR)
	for case in $(RING_CASES); do \
	  name=$$(basename $$case .txt); \
	  $(PYTHON) scripts/lookup_ring_model.py --case $(RING_MODEL_DIR)/$$name.txt --case-kind witness --case-from $$case \
	    && cmp $(RING_MODEL_DIR)/$$name.txt $$case || { echo "$$case differs from the model"; exit 1; }; \
	done
	$(foreach case,$(RING_CASES),$(call simulate,$(RING_MODEL_DIR)/$(basename $(notdir $(case))),lookup_ring_tb,$(RING_MODEL_RTL) tests/lookup_ring_model.sv tests/lookup_ring_tb.sv,+case=$(case))$(newline))
	@if ls $(RING_MODEL_DIR)/*/failed > /dev/null 2>&1; then \
	  echo "RING MODEL FAIL: $$(ls $(RING_MODEL_DIR)/*/failed | wc -l) of $(words $(RING_CASES)) cases"; false; \
	else echo "RING MODEL PASS: $(words $(RING_CASES)) of $(words $(RING_CASES)) cases"; fi

# LOOKUP CAP WITNESS
# The ring's longest found wait replayed at the partition's pins, in both phases of the
# request slot. This check adds the probe on the lookup_valid cycles, and fails while the
# partition misses the lookup cap on it. The sign-off runs it without the probe, for coverage
# and mutants only.
LOOKUP_CAP_DIR := $(CHECKS_DIR)/lookup_cap
LOOKUP_CAP_OPTIONS ?=

.PHONY: check-lookup-cap-witness
check-lookup-cap-witness:
	rm -f $(LOOKUP_CAP_DIR)/failed
	$(call simulate,$(LOOKUP_CAP_DIR),ipp_port_tb,$(RTL_ipp_port) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tb/ipp_model_pkg.sv tb/ipp_port_tb.sv,+define+LOOKUP_PROBE +test=ringwait $(LOOKUP_CAP_OPTIONS))
	test ! -e $(LOOKUP_CAP_DIR)/failed
