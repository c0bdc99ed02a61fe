SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: FORCE designs bench ci

LEVELS := ipp_port ipp_cluster
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# DESIGN LISTS
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1))
DESIGN_JSON_ipp_port := designs/ipp_port.json
DESIGN_JSON_ipp_cluster := design.json
RTL_ipp_port := $(call json_list,$(DESIGN_JSON_ipp_port),files)
RTL_ipp_cluster := $(call json_list,$(DESIGN_JSON_ipp_cluster),files)
SDC_ipp_port := constraints/ipp_port.sdc
SDC_ipp_cluster := constraints/ipp_cluster.sdc

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds a
# hash of the input files and of the words given, and is rewritten only when that hash moves.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) 2>&1; echo '$(2)'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

include tools/tools.mk
-include tools/layout.mk
include tools/checks.mk
-include tools/layout_cluster.mk

# FLOORPLAN AND SCAN CHECK
# It reads the DEFs in openroad, so it holds whichever router made them.
.PHONY: check-floorplan-ipp_port image-ipp_port
check-floorplan-ipp_port: $(ipp_port_PLACED_DEF)
	CHECK_CONFIG=$(LAYOUT_ROOT)/flow/ipp_port/config.mk CHECK_STAGE=floorplan CHECK_DEF=$(ipp_port_FLOORPLAN_DEF) \
	  openroad -no_init -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl
	CHECK_CONFIG=$(LAYOUT_ROOT)/flow/ipp_port/config.mk CHECK_STAGE=placed CHECK_DEF=$(ipp_port_PLACED_DEF) \
	  openroad -no_init -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

image-ipp_port:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ipp_port_PLACED_DEF) IMAGE_FILE=$(LAYOUT_ROOT)/runs/ipp_port_placed.png \
	  openroad -no_init -exit $(LAYOUT_ROOT)/flow/ipp_port/image.tcl

.PHONY: image-ipp_cluster
image-ipp_cluster:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ipp_cluster_RESULTS)/6_final.def PARTITION_LEF=$(PORT_ABSTRACT)/ipp_port.lef \
	  IMAGE_FILE=$(LAYOUT_ROOT)/runs/ipp_cluster_routed.png openroad -no_init -exit $(LAYOUT_ROOT)/flow/ipp_cluster/image.tcl

EARLY_ipp_port := $(ipp_port_PLACED_DEF)
CI_LAYOUT := place-ipp_port check-floorplan-ipp_port equiv-ipp_port-placed

# SYNTHESIS
synth-%: build/$$*/synth/$$*.v
	@tail -n 12 build/$*/synth/results.txt

vt-%: build/$$*/synth/$$*.v FORCE
	tclsh scripts/vt_share.tcl $< 35

# EQUIVALENCE
equiv-ipp_port: build/ipp_port/equiv/passed

# SIGN-OFF CHECKS
# The early runs take the placed DEF where the layout include names one, else the netlist.
EARLY_ipp_port ?= build/ipp_port/synth/ipp_port.v
EARLY_ipp_cluster ?= build/ipp_cluster/synth/ipp_cluster.v

early-%: $$(EARLY_$$*) FORCE
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) --out build/signoff/$*.early -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The partition holds all but the top's stations, so its mutants stand for the design in CI;
# the cluster's mutants run in the whole sign-off, where their long build fits.
bench: FORCE
	$(SIGNOFF) run signoff/ipp_port.toml --only lock,design,bench,mutants --out build/signoff/ipp_port.bench -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/ipp_cluster.toml --only lock,design,bench --out build/signoff/ipp_cluster.bench -j $(SIGNOFF_CORES)

# COVERAGE
# All runs of each level's bench together, held to the line and branch bars.
coverage: FORCE
	$(SIGNOFF) run signoff/ipp_port.toml --only lock,design,coverage --out build/signoff/ipp_port.coverage -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/ipp_cluster.toml --only lock,design,coverage --out build/signoff/ipp_cluster.coverage -j $(SIGNOFF_CORES)

designs:
	$(PYTHON) designs/refresh.py

# RESERVED M6 BANDS
# Every top signal on M6 over a partition must stay in the top's share of each band.
M6_BANDS_DEF ?= build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/6_final.def

.PHONY: check-m6-bands
check-m6-bands:
	$(PYTHON) scripts/m6_bands.py $(M6_BANDS_DEF) --config flow/ipp_port/config.mk \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CI
# The layout include adds its placement and floorplan check to CI_LAYOUT.
ci: bench coverage check-bus-latency check-reset-x check-ring-model check-ring-bound check-lookup-spacing \
  check-lookup-proofs-fails synth-ipp_port vt-ipp_port equiv-ipp_port synth-ipp_cluster vt-ipp_cluster $(CI_LAYOUT) early-ipp_port early-ipp_cluster

# SIGN-OFF
# Both levels are built to GDS where their inputs changed and signed off whole, and the
# project's own checks then run on the results. The partition's run goes on while the cluster
# is laid out, with its output in build/signoff/ipp_port.out. The cluster's run waits for it,
# because its levels, power and IR drop checks read the partition's report. SIGNOFF_CORES_<level>
# sets each run's job count.
SIGNOFF_CORES_ipp_port ?= $(SIGNOFF_CORES)
SIGNOFF_CORES_ipp_cluster ?= $(SIGNOFF_CORES)
.PHONY: signoff handoff
signoff:
	$(MAKE) --no-print-directory build/ipp_port/pnr/done
	mkdir -p build/signoff
	status=0; \
	{ $(SIGNOFF) run signoff/ipp_port.toml --out build/signoff/ipp_port -j $(SIGNOFF_CORES_ipp_port) $(SIGNOFF_FLAGS) \
	    > build/signoff/ipp_port.out 2>&1; echo $$? > build/signoff/ipp_port.status; } & \
	$(MAKE) --no-print-directory build/ipp_cluster/pnr/done; layout=$$?; \
	wait; \
	echo "ipp_port sign-off (build/signoff/ipp_port.out):"; tail -n 40 build/signoff/ipp_port.out; \
	test "$$(cat build/signoff/ipp_port.status)" = 0 || status=1; \
	test $$layout = 0 && \
	  $(SIGNOFF) run signoff/ipp_cluster.toml --out build/signoff/ipp_cluster -j $(SIGNOFF_CORES_ipp_cluster) $(SIGNOFF_FLAGS) \
	  || status=1; \
	$(MAKE) --no-print-directory -k check-flat-timing check-m6-bands check-scan-shift check-scan-shift-cluster \
	  check-bus-latency check-reset-x check-vt-final || status=1; \
	exit $$status

# SLVT SHARE OF THE FINAL NETLISTS
# Placement, the clock tree and hold repair choose among all three Vt flavours, so the share is
# counted again on each level's netlist as its sign-off run exported it, and on the whole design
# with every placed copy of the partition. The limit holds for each of the three.
VT_LIMIT ?= 35
VT_RUNS ?= build/signoff

.PHONY: check-vt-final check-vt-final-fails
check-vt-final:
	tclsh scripts/vt_share.tcl $(VT_RUNS)/ipp_cluster/layout/final.v $(VT_LIMIT) $(VT_RUNS)/ipp_port/layout/final.v

# A limit of 0.1% must be found broken.
check-vt-final-fails:
	mkdir -p $(CHECKS_DIR)
	! $(MAKE) --no-print-directory check-vt-final VT_LIMIT=0.1 > $(CHECKS_DIR)/vt_final_fails.log 2>&1
	grep 'SLVT share .* is over 0.1%' $(CHECKS_DIR)/vt_final_fails.log

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and SDC for each mode and
# corner of both levels, with a manifest of sizes, hashes and sources. The netlists, SPEF and
# SDC are those of the sign-off runs, which is what the sign-off judged. BUILD may name another
# build's folder, which is then only read: make handoff BUILD=/path/to/build HANDOFF_DIR=build/handoff.
BUILD ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_LIB_CORNERS := slow typical fast
HANDOFF_RC_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RUN_ipp_port ?= $(BUILD)/signoff/ipp_port
HANDOFF_RUN_ipp_cluster ?= $(BUILD)/signoff/ipp_cluster
HANDOFF_LOG_DIR ?= $(HANDOFF_DIR).logs
KLAYOUT ?= klayout
STA ?= sta
handoff_layout = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base
lib_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Each view as DESTINATION=SOURCE, the destination under HANDOFF_DIR.
define handoff_views
$(1)/$(1).gds=$(call handoff_layout,$(1))/6_final.gds
$(1)/$(1).lef=$(BUILD)/$(1)/abstract/$(1).lef
$(foreach corner,$(HANDOFF_LIB_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
$(1)/$(1).v=$(HANDOFF_RUN_$(1))/layout/final.v
$(foreach corner,$(HANDOFF_RC_CORNERS),$(1)/$(1)_$(corner).spef=$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef)
endef
HANDOFF_COPIES := $(strip $(foreach level,$(LEVELS),$(call handoff_views,$(level))))
HANDOFF_SESSIONS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_RC_CORNERS),$(level):$(mode):$(corner))))
session_part = $(word $(2),$(subst :, ,$(1)))
handoff_sdc_view = $(call session_part,$(1),1)/$(subst :,_,$(1)).sdc
handoff_sdc_source = $(HANDOFF_RUN_$(call session_part,$(1),1))/timing/$(call session_part,$(1),2)/$(call session_part,$(1),3)/effective.sdc
HANDOFF_SDCS := $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_sdc_view,$(session))=$(call handoff_sdc_source,$(session)))
HANDOFF_REPORTS := $(wildcard $(foreach level,$(LEVELS),$(HANDOFF_RUN_$(level))/report.json))

# The cluster's netlist holds the partitions, which its sign-off timed by their Liberty views.
handoff_partition_views = $(if $(filter ipp_cluster,$(1)),$(2)/ipp_port_$(call lib_corner,$(3)).lib)

# Each mode's SDC at each corner is rewritten from the constraints that sign-off held in that
# session, with its port budgets against the reference pins that it chose there. The pin
# nearest the mean arrival differs between corners, so every corner has its own view.
define handoff_sdc
HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_RUN=$(HANDOFF_RUN_$(1)) \
  HANDOFF_NETLIST=$(HANDOFF_RUN_$(1))/layout/final.v \
  HANDOFF_VIEWS="$(call handoff_partition_views,$(1),$(BUILD)/ipp_port/abstract,$(3))" \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
  $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  || { rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc; tail -n 5 $(HANDOFF_LOG_DIR)/$(1)_$(2)_$(3).log; exit 1; }
endef

# The layouts are built first only when the views come from this build.
handoff: $(if $(filter build,$(BUILD)),build/ipp_port/pnr/done build/ipp_cluster/pnr/done)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(LEVELS)) $(HANDOFF_LOG_DIR)
	$(KLAYOUT) -b -r scripts/gds_partitions.py -rd top_gds=$(call handoff_layout,ipp_cluster)/6_final.gds \
	  -rd partition_gds=$(call handoff_layout,ipp_port)/6_final.gds
	for view in $(HANDOFF_COPIES); do cp $${view#*=} $(HANDOFF_DIR)/$${view%%=*} || exit 1; done
	$(foreach session,$(HANDOFF_SESSIONS),$(call handoff_sdc,$(call session_part,$(session),1),$(call session_part,$(session),2),$(call session_part,$(session),3))$(newline))
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(BUILD) $(addprefix --report ,$(HANDOFF_REPORTS)) \
	  -o $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_COPIES) $(HANDOFF_SDCS)

# Each SDC view is loaded with the hand-off netlist and SPEF of its corner into a session of
# the timer that reads only the kit's Liberty and the partition's views. Its worst port path of
# every bus and check must give sign-off's slack of that session again.
HANDOFF_CHECK_JOBS ?= 4
HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff_sdc
session_word = $(call session_part,$(HANDOFF_SESSION),$(1))

.PHONY: check-handoff-sdc handoff-sdc-session
check-handoff-sdc:
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	printf '%s\n' $(HANDOFF_SESSIONS) | xargs -P $(HANDOFF_CHECK_JOBS) -I @ \
	  $(MAKE) --no-print-directory -s handoff-sdc-session HANDOFF_SESSION=@ || true
	@failed=0; for session in $(HANDOFF_SESSIONS); do \
	  log=$(HANDOFF_CHECK_DIR)/$$(echo $$session | tr : _).log; \
	  if grep -q '^HANDOFF SDC PASS' $$log 2>/dev/null; then grep '^HANDOFF SDC PASS' $$log; \
	  else failed=$$((failed + 1)); grep '^HANDOFF SDC FAIL' $$log 2>/dev/null || echo "HANDOFF SDC FAIL: $$session gave no verdict"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "HANDOFF SDC CHECK FAIL: $$failed of $(words $(HANDOFF_SESSIONS)) views"; exit 1; fi; \
	echo "HANDOFF SDC CHECK PASS: $(words $(HANDOFF_SESSIONS)) views"

HANDOFF_SESSION_SDC ?= $(HANDOFF_DIR)/$(call handoff_sdc_view,$(HANDOFF_SESSION))
HANDOFF_SESSION_LOG ?= $(HANDOFF_CHECK_DIR)/$(subst :,_,$(HANDOFF_SESSION)).log

handoff-sdc-session:
	CHECK_TOP=$(call session_word,1) CHECK_MODE=$(call session_word,2) CHECK_CORNER=$(call session_word,3) \
	  CHECK_SDC=$(HANDOFF_SESSION_SDC) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(call session_word,1)/$(call session_word,1).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(call session_word,1)/$(call session_word,1)_$(call session_word,3).spef \
	  CHECK_VIEWS="$(call handoff_partition_views,$(call session_word,1),$(HANDOFF_DIR)/ipp_port,$(call session_word,3))" \
	  CHECK_JUDGED=$(HANDOFF_RUN_$(call session_word,1))/timing/$(call session_word,2)/$(call session_word,3)/sta.tsv \
	  $(STA) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_SESSION_LOG) 2>&1

# Two broken copies of the partition's func view at SS must fail: one that still sources the
# sign-off's helper, and one whose budgets count from the ideal clock edge.
HANDOFF_FAULT_DIR := $(CHECKS_DIR)/handoff_sdc_fault
HANDOFF_FAULT_VIEW := $(HANDOFF_DIR)/ipp_port/ipp_port_func_SS.sdc

.PHONY: check-handoff-sdc-fails
check-handoff-sdc-fails:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_FAULT_VIEW); } > $(HANDOFF_FAULT_DIR)/sourced.sdc
	! $(MAKE) --no-print-directory -s handoff-sdc-session HANDOFF_SESSION=ipp_port:func:SS \
	  HANDOFF_SESSION_SDC=$(HANDOFF_FAULT_DIR)/sourced.sdc HANDOFF_SESSION_LOG=$(HANDOFF_FAULT_DIR)/sourced.log
	grep -x 'handoff_sdc_check: $(HANDOFF_FAULT_DIR)/sourced.sdc line 1: source is not a plain SDC command' \
	  $(HANDOFF_FAULT_DIR)/sourced.log
	grep -x 'HANDOFF SDC FAIL: ipp_port func SS, plain SDC faults: 1' $(HANDOFF_FAULT_DIR)/sourced.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_FAULT_VIEW) > $(HANDOFF_FAULT_DIR)/ideal.sdc
	! cmp -s $(HANDOFF_FAULT_VIEW) $(HANDOFF_FAULT_DIR)/ideal.sdc
	! $(MAKE) --no-print-directory -s handoff-sdc-session HANDOFF_SESSION=ipp_port:func:SS \
	  HANDOFF_SESSION_SDC=$(HANDOFF_FAULT_DIR)/ideal.sdc HANDOFF_SESSION_LOG=$(HANDOFF_FAULT_DIR)/ideal.log
	grep '^HANDOFF SDC FAIL: ipp_port func SS, [0-9]* of [0-9]* port paths differ' $(HANDOFF_FAULT_DIR)/ideal.log

# LOOKUP RING BOUND
# The model's searches over start classes and arrival cycles, held to a wait of 8
# cycles from arrival to entry and to the three waiting places. They find waits
# and prove no bound beyond the exhaustive depth. The bound of 8 rests on a
# counting argument: with arrivals three cycles apart, at most 8 older bookings
# can block the 9 slots that waits of 0 to 8 offer. The beam searches reach 8.
RING_BOUND_OPTIONS ?=

.PHONY: check-ring-bound
check-ring-bound:
	mkdir -p $(CHECKS_DIR)/ring_bound
	$(PYTHON) scripts/lookup_ring_model.py --witness $(CHECKS_DIR)/ring_bound/witness.txt $(RING_BOUND_OPTIONS)

# A case with one entry a cycle late must be found off the model.
RING_MODEL_FAULT_DIR := $(CHECKS_DIR)/ring_model_fault

.PHONY: check-ring-model-fails
check-ring-model-fails:
	mkdir -p $(RING_MODEL_FAULT_DIR)
	awk '!/^#/ && ++row == 10 { $$3++ } { print }' tests/cases/ring_witness.txt > $(RING_MODEL_FAULT_DIR)/ring_witness.txt
	! cmp -s tests/cases/ring_witness.txt $(RING_MODEL_FAULT_DIR)/ring_witness.txt
	! $(MAKE) --no-print-directory check-ring-model RING_CASES=$(RING_MODEL_FAULT_DIR)/ring_witness.txt \
	  > $(RING_MODEL_FAULT_DIR)/check.log 2>&1
	grep -x '$(RING_MODEL_FAULT_DIR)/ring_witness.txt differs from the model' $(RING_MODEL_FAULT_DIR)/check.log

# A budget of 7 must be found broken, with the searches' witness of a wait of 8.
.PHONY: check-ring-bound-fails
check-ring-bound-fails:
	mkdir -p $(CHECKS_DIR)/ring_bound
	! $(PYTHON) scripts/lookup_ring_model.py --budget 7 --witness $(CHECKS_DIR)/ring_bound/late.txt \
	  > $(CHECKS_DIR)/ring_bound/late.log
	grep 'RING BOUND FAIL: wait of 8 cycles found against a budget of 7' $(CHECKS_DIR)/ring_bound/late.log

# LOOKUP RING FIXPOINT
# Every state of the entry window's slot bookings reachable from reset, for
# arrivals of any class at least three cycles apart, searched breadth first
# until no new one appears. It fails with the arrivals from reset as witness
# at a wait above the budget, an arrival without a slot within eight cycles or
# without a waiting place, and fails when it runs out of its memory or time.
# The witness is replayed through a copy of the window built as in the RTL,
# which must give the same worst wait. RING_PARAMETERS takes --positions,
# --hold, --spacing, --places and --budget, as in
# make check-ring-fixpoint RING_PARAMETERS="--positions 7 --budget 6".
# The real ring does not close in this memory: a run with 6000 MB stopped at
# its 1500 s limit in cycle 37 with 380 million states and a worst wait of 7
# so far, so this target fails there. Rings of up to seven positions close.
RING_FIXPOINT_DIR := $(CHECKS_DIR)/ring_fixpoint
RING_FIXPOINT := $(RING_FIXPOINT_DIR)/lookup_ring_fixpoint
RING_FIXPOINT_OPTIONS ?= --memory-mb 6000 --seconds 3600
RING_PARAMETERS ?= --budget 8

$(RING_FIXPOINT): scripts/lookup_ring_fixpoint.cc
	mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -o $@ $<

.PHONY: check-ring-fixpoint check-ring-fixpoint-fails
check-ring-fixpoint: $(RING_FIXPOINT)
	$(RING_FIXPOINT) $(RING_PARAMETERS) $(RING_FIXPOINT_OPTIONS) --witness $(RING_FIXPOINT_DIR)/witness.txt \
	  > $(RING_FIXPOINT_DIR)/search.log; status=$$?; cat $(RING_FIXPOINT_DIR)/search.log; exit $$status
	$(RING_FIXPOINT) $(RING_PARAMETERS) --replay $(RING_FIXPOINT_DIR)/witness.txt | tee $(RING_FIXPOINT_DIR)/replay.log
	test "$$(sed -n 's/^worst wait from arrival to entry *\([0-9]*\) .*/\1/p' $(RING_FIXPOINT_DIR)/search.log)" = \
	  "$$(sed -n 's/.* worst wait \([0-9]*\) cycles$$/\1/p' $(RING_FIXPOINT_DIR)/replay.log)"

# LOOKUP PROOFS
# Proofs by exhaustive search over every state reachable from reset, in a copy
# of the sources under build/ (tests/lookup_proofs.sby):
# - bound: the lookup unit's assertions hold for lookups three or more cycles
#   apart, so every arrival is booked a slot within a wait of eight cycles and
#   no stage enters an occupied slot;
# - spacing: the receive path's assertions hold for any input, among them that
#   lookups leave it at least three cycles apart, as bound assumes.
# check-lookup-proofs-fails must see the window fault found by the bounded
# search reach and the receive path fault by spacing: a window whose fit test
# takes a slot one cycle before it is free, and the receive path without the
# drop of a packet that cuts another after two beats.
SBY ?= sby
LOOKUP_PROOF_DIR := $(CHECKS_DIR)/lookup_proofs
LOOKUP_PROOF_FILES := tests/lookup_proofs.sby tests/lookup_bound_proof.sv tests/lookup_spacing_proof.sv \
  tests/formal_sram_64x256.sv rtl/ipp_pkg.sv rtl/ipp_lookup.sv rtl/ipp_lookup_gap.sv rtl/ipp_lookup_reorder.sv \
  rtl/ipp_lookup_stage.sv rtl/ipp_lookup_window.sv rtl/ipp_rx.sv
LOOKUP_PROOF_TASKS := bound spacing
LOOKUP_FAULT_TASKS := reach spacing
# A proof still running after this many seconds fails. TMPDIR is short, since
# ABC can hang with a long one where TERM is unset, as in CI.
LOOKUP_PROOF_SECONDS ?= 3600

# copy_proof_sources(folder): the proof's sources in folder, as in the project
define copy_proof_sources
rm -rf $(1) && mkdir -p $(1)
cp --parents $(LOOKUP_PROOF_FILES) $(1)
endef

# CI runs the spacing proof, which takes a second, and the faults. The bound
# proof stays out of it, and was undecided after 30 minutes of pdr.
.PHONY: check-lookup-proofs check-lookup-proofs-fails check-lookup-spacing
check-lookup-spacing:
	$(MAKE) --no-print-directory check-lookup-proofs LOOKUP_PROOF_TASKS=spacing

check-lookup-proofs:
	$(call copy_proof_sources,$(LOOKUP_PROOF_DIR)/project)
	status=0; for task in $(LOOKUP_PROOF_TASKS); do \
	  (cd $(LOOKUP_PROOF_DIR)/project/tests && TMPDIR=/tmp timeout $(LOOKUP_PROOF_SECONDS) $(SBY) -f lookup_proofs.sby -d ../$$task $$task) \
	    > $(LOOKUP_PROOF_DIR)/$$task.log 2>&1; \
	  if grep -q 'DONE (PASS, rc=0)' $(LOOKUP_PROOF_DIR)/$$task.log; then echo "LOOKUP PROOF PASS: $$task"; \
	  else echo "LOOKUP PROOF FAIL: $$task (see $(LOOKUP_PROOF_DIR)/$$task.log)"; tail -n 5 $(LOOKUP_PROOF_DIR)/$$task.log; status=1; fi; \
	done; exit $$status

check-lookup-proofs-fails:
	$(call copy_proof_sources,$(LOOKUP_PROOF_DIR)/faults)
	sed -i "s/<= 5'(d + 1);/<= 5'(d + 2);/" \
	  $(LOOKUP_PROOF_DIR)/faults/rtl/ipp_lookup_window.sv
	sed -i 's/short_packet = d_eop || in_sop || in_eop || pkt_after_two;/short_packet = d_eop || in_sop || in_eop;/' \
	  $(LOOKUP_PROOF_DIR)/faults/rtl/ipp_rx.sv
	! cmp -s rtl/ipp_lookup_window.sv $(LOOKUP_PROOF_DIR)/faults/rtl/ipp_lookup_window.sv
	! cmp -s rtl/ipp_rx.sv $(LOOKUP_PROOF_DIR)/faults/rtl/ipp_rx.sv
	status=0; for task in $(LOOKUP_FAULT_TASKS); do \
	  (cd $(LOOKUP_PROOF_DIR)/faults/tests && TMPDIR=/tmp timeout $(LOOKUP_PROOF_SECONDS) $(SBY) -f lookup_proofs.sby -d ../$$task $$task) \
	    > $(LOOKUP_PROOF_DIR)/$$task.fault.log 2>&1; \
	  if grep -q 'DONE (FAIL, rc=2)' $(LOOKUP_PROOF_DIR)/$$task.fault.log; then \
	    echo "LOOKUP PROOF FAILS AS IT MUST: $$task"; grep 'failed assertion' $(LOOKUP_PROOF_DIR)/$$task.fault.log | head -n 3; \
	  else echo "LOOKUP PROOF DID NOT FAIL: $$task (see $(LOOKUP_PROOF_DIR)/$$task.fault.log)"; status=1; fi; \
	done; exit $$status

# A budget below a ring's worst wait must be found broken. The test ring of
# seven positions closes in seconds with a worst wait of 6 cycles, so a budget
# of 5 must fail with a witness, and the replay of that witness must fail too.
# The real ring's fixpoint does not fit in memory, so a beam search of it must
# find a wait of 8 cycles against a budget of 7, confirmed by the replay.
RING_FAILS_PARAMETERS ?= --positions 7 --budget 5
RING_BEAM_OPTIONS ?= --beam 100000 --steps 200 --budget 7
check-ring-fixpoint-fails: $(RING_FIXPOINT)
	! $(RING_FIXPOINT) $(RING_FAILS_PARAMETERS) $(RING_FIXPOINT_OPTIONS) --witness $(RING_FIXPOINT_DIR)/late.txt \
	  > $(RING_FIXPOINT_DIR)/late.log
	grep 'RING FIXPOINT FAIL: the lookup arriving' $(RING_FIXPOINT_DIR)/late.log
	! $(RING_FIXPOINT) $(RING_FAILS_PARAMETERS) --replay $(RING_FIXPOINT_DIR)/late.txt > $(RING_FIXPOINT_DIR)/late_replay.log
	cat $(RING_FIXPOINT_DIR)/late_replay.log
	grep 'RING REPLAY FAIL: a wait of' $(RING_FIXPOINT_DIR)/late_replay.log
	! $(RING_FIXPOINT) $(RING_BEAM_OPTIONS) --witness $(RING_FIXPOINT_DIR)/beam.txt > $(RING_FIXPOINT_DIR)/beam.log
	grep 'RING BEAM FAIL: the lookup arriving .* waits 8 cycles' $(RING_FIXPOINT_DIR)/beam.log
	! $(RING_FIXPOINT) --budget 7 --replay $(RING_FIXPOINT_DIR)/beam.txt > $(RING_FIXPOINT_DIR)/beam_replay.log
	cat $(RING_FIXPOINT_DIR)/beam_replay.log
	grep 'RING REPLAY FAIL: a wait of 8 cycles' $(RING_FIXPOINT_DIR)/beam_replay.log
