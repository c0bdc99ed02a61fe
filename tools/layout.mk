# ROUTER AND STAGES
LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_CORES ?= 8
ORFS_STAGES_FLOORPLAN = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
ORFS_STAGES_PLACE = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Messages that mean a constraint matched nothing or a path is left untimed.
LAYOUT_LOG_FAULTS = STA-0366|STA-0367|STA-0368|STA-0369|STA-0370|STA-0371|unconstrained endpoints

define layout_rules
$(1)_NETLIST ?= build/$(1)/synth/$(1).v
$(1)_SDC ?= constraints/$(1).sdc
$(1)_WORK ?= $$(LAYOUT_ROOT)/build/$(1)/pnr
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_WORK)/logs/asap7/$(1)/base
$(1)_FLOORPLAN_DEF = $$($(1)_RESULTS)/2_4_floorplan_pdn.def
$(1)_PLACED_DEF = $$($(1)_RESULTS)/3_5_place_dp.def

# The copied netlist and SDC are marked old so that ORFS never calls its own synthesis.
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(LAYOUT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $$($(1)_NETLIST) $$($(1)_SDC) $(2)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan
	$$(call layout_defs,$$($(1)_RESULTS),$$(ORFS_STAGES_FLOORPLAN))
	$$(call layout_log_check,$$($(1)_LOGS),$$(ORFS_STAGES_FLOORPLAN))

place-$(1): floorplan-$(1)
	$$($(1)_ORFS) do-place
	$$(call layout_defs,$$($(1)_RESULTS),$$(ORFS_STAGES_PLACE))
	$$(call layout_log_check,$$($(1)_LOGS),$$(ORFS_STAGES_PLACE))

$$($(1)_PLACED_DEF): place-$(1) ;
endef

# openroad cannot read laypnr's databases, so every stage is also written as DEF.
define layout_defs
	for stage in $(2); do \
	  ODB_FILE=$(1)/$$stage.odb DEF_FILE=$(1)/$$stage.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(1)/$$stage.def.log 2>&1 || { cat $(1)/$$stage.def.log; exit 1; }; \
	done
endef

define layout_verilog
	ODB_FILE=$(1)/$(2).odb VERILOG_FILE=$(1)/$(2).v $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
	  > $(1)/$(2).v.log 2>&1 || { cat $(1)/$(2).v.log; exit 1; }
endef

define layout_log_check
	! grep -E -H '$(LAYOUT_LOG_FAULTS)' $(addprefix $(1)/,$(addsuffix .log,$(2)))
endef

# PARTITION ABSTRACT
PORT_ABSTRACT ?= $(LAYOUT_ROOT)/build/ipp_port/abstract
PORT_BANDS := $(shell sed -n 's/^export \(M6_BAND_[A-Z]*\) = \(.*\)/\1=\2/p' $(LAYOUT_ROOT)/flow/ipp_port/config.mk)

$(eval $(call layout_rules,ipp_port,))

# PARTITION CLOCK TREE, ROUTING AND GDS
# The skew bound is an option of laypnr's own tree builder, so the tree's whole argument list
# is given here. The bound of 40 ps includes the tool's reserve for routing.
ORFS_STAGES_ROUTE = 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_route
ipp_port_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40
ipp_port_ROUTED_DEF = $(ipp_port_RESULTS)/5_route.def

.PHONY: route-ipp_port gds-ipp_port
route-ipp_port: place-ipp_port
	$(ipp_port_ORFS) CTS_ARGS='$(ipp_port_CTS_ARGS)' do-cts do-route
	$(call layout_defs,$(ipp_port_RESULTS),$(ORFS_STAGES_ROUTE))
	$(call layout_log_check,$(ipp_port_LOGS),4_1_cts 5_1_grt)

# PARTITION ECO
# On the routed database, one session a mode as the sign-off times it, the ECO puts delay cells
# ahead of endpoints under the hold floor at FF and routes the nets of the router's markers
# again. Each session reads the markers that the last detailed route left. The finish, GDS and
# views are made from its database, and a session that does not end with its done line stops
# the build.
ipp_port_REPORTS = $(ipp_port_WORK)/reports/asap7/ipp_port/base
ipp_port_ECO_MODES = func shift

.PHONY: eco-ipp_port
eco-ipp_port: route-ipp_port
	rm -f $(ipp_port_REPORTS)/5_4_eco_*_drc.rpt
	markers=$(ipp_port_REPORTS)/5_route_drc.rpt; \
	for mode in $(ipp_port_ECO_MODES); do \
	  ECO_MODE=$$mode ECO_DRC_REPORT=$$markers $(ipp_port_ORFS) run \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/ipp_port/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode > /dev/null; \
	  grep '^eco: mode' $(ipp_port_LOGS)/5_4_eco_$$mode.log; \
	  grep -q '^eco: done' $(ipp_port_LOGS)/5_4_eco_$$mode.log || { tail -n 20 $(ipp_port_LOGS)/5_4_eco_$$mode.log; exit 1; }; \
	  if test -f $(ipp_port_REPORTS)/5_4_eco_$${mode}_drc.rpt; then markers=$(ipp_port_REPORTS)/5_4_eco_$${mode}_drc.rpt; fi; \
	done
	$(call layout_defs,$(ipp_port_RESULTS),5_route)

gds-ipp_port: eco-ipp_port
	$(ipp_port_ORFS) do-finish do-gds

$(ipp_port_ROUTED_DEF): route-ipp_port ;

# PLACED NETLIST AGAINST THE RTL
# The chains drive the scan outputs, which the RTL ties low, so those ports are taken off the
# reference and off a copy of the netlist. Cells without pins (taps) are left out of the copy.
EQ_PLACED_DIR := build/ipp_port/equiv_placed
ipp_port_PLACED_V = $(ipp_port_RESULTS)/3_5_place_dp.v

$(ipp_port_PLACED_V): place-ipp_port
	$(call layout_verilog,$(ipp_port_RESULTS),3_5_place_dp)

$(EQ_PLACED_DIR)/passed: $(ipp_port_PLACED_V)
	rm -rf $(EQ_PLACED_DIR)/run $@
	mkdir -p $(EQ_PLACED_DIR)/run/in
	$(GATESYN) ref --top ipp_port $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_PLACED_DIR)/run/in/findings.txt -o $(EQ_PLACED_DIR)/run/in/ref.v $(RTL_ipp_port) \
	  > $(EQ_PLACED_DIR)/run/ref.log 2>&1 || { tail -n 20 $(EQ_PLACED_DIR)/run/ref.log; false; }
	sed -e '1,/;/{s/\bscan_out, *//;/^ *$$/d}' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' \
	  -e '/^ *[A-Za-z0-9_]* [^ ]* ();$$/d' $(ipp_port_PLACED_V) > $(EQ_PLACED_DIR)/run/in/ipp_port.v
	cp -r build/ipp_port/synth/hints $(EQ_PLACED_DIR)/run/in/hints
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/eqcheck/ipp_port.yaml > $(EQ_PLACED_DIR)/run/job.yaml
	sed -n 's/^# the job needs //p' $(EQ_PLACED_DIR)/run/in/hints/hints.lec >> $(EQ_PLACED_DIR)/run/job.yaml
	cd $$(readlink -f $(EQ_PLACED_DIR)/run) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 5 eqcheck.out; echo "equivalence check exit $$status"; test $$status -eq 0
	touch $@

.PHONY: equiv-ipp_port-placed
equiv-ipp_port-placed: $(EQ_PLACED_DIR)/passed

# PARTITION VIEWS
# One session a corner, so that each view carries its own corner's delays. They are made from
# the final database, after the ECO.
.PHONY: abstract-ipp_port
abstract-ipp_port: gds-ipp_port
	mkdir -p $(PORT_ABSTRACT)
	for corner in slow fast typical; do \
	  $(PORT_BANDS) ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(ipp_port_RESULTS)/6_final.odb ABSTRACT_SDC=$(abspath $(ipp_port_SDC)) \
	    ABSTRACT_DIR=$(PORT_ABSTRACT) $(LAYPNR) -exit $(LAYOUT_ROOT)/flow/ipp_port/abstract.tcl \
	    > $(PORT_ABSTRACT)/$$corner.log 2>&1 || { tail -n 20 $(PORT_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) $(LAYOUT_ROOT)/scripts/lef_keyholes.py $(PORT_ABSTRACT)/ipp_port.lef

# SINGLE STAGES
# For work on one stage: make stages-ipp_cluster STAGES="do-cts".
stages-%: FORCE
	mkdir -p $($*_RESULTS)
	cp $($*_NETLIST) $($*_RESULTS)/1_2_yosys.v
	cp $($*_SDC) $($*_RESULTS)/1_2_yosys.sdc
	$($*_ORFS) CTS_ARGS='$($*_CTS_ARGS)' $(STAGES)

# WHOLE LAYOUTS
# A level's layout, from floorplan to GDS and views, is made again only when the content of
# its inputs changes. The stamp holds a hash of the netlist, the constraints, the flow's
# settings and hooks, the scripts that the flow calls and the thread count.
LAYOUT_SCRIPTS := scripts/lef_keyholes.py
ipp_port_LAYOUT_INPUTS = $(ipp_port_NETLIST) $(ipp_port_SDC) $(wildcard flow/ipp_port/*) \
  tools/layout.mk $(LAYOUT_SCRIPTS) /opt/signoff/sdc.tcl

build/ipp_port/pnr/inputs.sha256: $(ipp_port_NETLIST) FORCE
	$(call stamp,$(ipp_port_LAYOUT_INPUTS),$(LAYOUT_CORES) $(ipp_port_CTS_ARGS))

build/ipp_port/pnr/done: build/ipp_port/pnr/inputs.sha256
	$(MAKE) --no-print-directory gds-ipp_port abstract-ipp_port
	touch $@
