# PARTITION VIEWS
# The cluster reads the partition's views as they stand, so that a cluster run never rebuilds
# the partition. They are made only where one is missing.
PORT_VIEWS = $(addprefix $(PORT_ABSTRACT)/,ipp_port.lef ipp_port_slow.lib ipp_port_fast.lib ipp_port_typical.lib)

$(PORT_VIEWS) &:
	$(MAKE) --no-print-directory abstract-ipp_port

# CLUSTER
$(eval $(call layout_rules,ipp_cluster,$(PORT_VIEWS)))

# CLUSTER CLOCK TREE, ROUTING, ECO AND GDS
# The tree builder balances the registers against the partitions' clock pins with the
# insertion delay that their views give, so the partitions' port registers share the top
# stations' arrival. The ECO step then mends, on the routed database, the setup and hold
# misses that the extracted layout still shows.
ipp_cluster_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40
ipp_cluster_ROUTED_DEF = $(ipp_cluster_RESULTS)/5_route.def

.PHONY: route-ipp_cluster gds-ipp_cluster
route-ipp_cluster: place-ipp_cluster
	$(ipp_cluster_ORFS) CTS_ARGS='$(ipp_cluster_CTS_ARGS)' do-cts do-route
	$(ipp_cluster_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/ipp_cluster/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep -q '^eco: done' $(ipp_cluster_LOGS)/5_4_eco.log
	$(call layout_defs,$(ipp_cluster_RESULTS),$(ORFS_STAGES_ROUTE))
	$(call layout_log_check,$(ipp_cluster_LOGS),4_1_cts 5_1_grt)

gds-ipp_cluster: route-ipp_cluster
	$(ipp_cluster_ORFS) do-finish do-gds

$(ipp_cluster_ROUTED_DEF): route-ipp_cluster ;

# CLUSTER VIEWS
# One session a corner, so that each view carries its own corner's delays.
CLUSTER_ABSTRACT = $(LAYOUT_ROOT)/build/ipp_cluster/abstract

.PHONY: abstract-ipp_cluster
abstract-ipp_cluster: route-ipp_cluster
	mkdir -p $(CLUSTER_ABSTRACT)
	for corner in slow fast typical; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(ipp_cluster_RESULTS)/5_route.odb ABSTRACT_SDC=$(abspath $(ipp_cluster_SDC)) \
	    ABSTRACT_DIR=$(CLUSTER_ABSTRACT) PARTITION_DIR=$(PORT_ABSTRACT) $(LAYPNR) -exit $(LAYOUT_ROOT)/flow/ipp_cluster/abstract.tcl \
	    > $(CLUSTER_ABSTRACT)/$$corner.log 2>&1 || { tail -n 20 $(CLUSTER_ABSTRACT)/$$corner.log; exit 1; }; \
	done

# WHOLE LAYOUT
# Made again only when the content of its inputs changes, the partition's layout among them.
ipp_cluster_LAYOUT_INPUTS = $(ipp_cluster_NETLIST) $(ipp_cluster_SDC) $(wildcard flow/ipp_cluster/*) \
  $(wildcard flow/ipp_port/*) tools/layout.mk tools/layout_cluster.mk /opt/signoff/sdc.tcl \
  build/ipp_port/pnr/inputs.sha256

build/ipp_cluster/pnr/inputs.sha256: $(ipp_cluster_NETLIST) build/ipp_port/pnr/inputs.sha256 FORCE
	$(call stamp,$(ipp_cluster_LAYOUT_INPUTS),$(LAYOUT_CORES) $(ipp_cluster_CTS_ARGS))

build/ipp_cluster/pnr/done: build/ipp_cluster/pnr/inputs.sha256 build/ipp_port/pnr/done
	$(MAKE) --no-print-directory gds-ipp_cluster abstract-ipp_cluster
	touch $@
