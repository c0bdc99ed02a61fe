set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*] 0]
  }
}
read_liberty $::env(PARTITION_DIR)/ipp_port_$corner.lib
read_db $::env(ABSTRACT_DB)

# TIMING VIEW
# Written without a driving cell on the clock port, which would otherwise count into every
# arc. The tree is built, so port delays count from the mean arrival at the registers.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_timing_model -library_name ipp_cluster_$corner $::env(ABSTRACT_DIR)/ipp_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $::env(ABSTRACT_DIR)/ipp_cluster.lef
}
