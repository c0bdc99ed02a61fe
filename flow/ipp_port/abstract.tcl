set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $libraries/$macro.lib
}
read_db $::env(ABSTRACT_DB)

# TIMING VIEW
# The view is written without a driving cell on the clock port, which would
# otherwise count into every arc. The tree is built, so port delays count from
# the mean arrival at the registers.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_timing_model -library_name ipp_port_$corner $::env(ABSTRACT_DIR)/ipp_port_$corner.lib

if {$corner ne "slow"} {
  exit
}

# LEF ABSTRACT
# M1 to M5 are closed over the whole die and M6 over its own part of each band,
# clear of the supply straps, which are the pins. The top's part of every band
# stays open, so the blockage there is removed first.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
        lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set clearance [ord::microns_to_dbu 0.1]
set band_pitch [ord::microns_to_dbu $::env(M6_BAND_PITCH)]
set band_own [ord::microns_to_dbu $::env(M6_BAND_OWN)]
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $band_pitch} {
  set low $y
  set band_end [expr {min($y + $band_own, [$die yMax])}]
  foreach strap $straps {
    lassign $strap strap_low strap_high strap_left strap_right
    if {$strap_low >= $y && $strap_high <= $band_end} {
      if {$strap_low - $clearance > $low} {
        odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] [expr {$strap_low - $clearance}]
      }
      # The straps stop at the core, so the die margins beside their ends stay closed too.
      if {$strap_left - $clearance > [$die xMin]} {
        odb::dbObstruction_create $block $m6 [$die xMin] [expr {$strap_low - $clearance}] \
          [expr {$strap_left - $clearance}] [expr {$strap_high + $clearance}]
      }
      if {$strap_right + $clearance < [$die xMax]} {
        odb::dbObstruction_create $block $m6 [expr {$strap_right + $clearance}] [expr {$strap_low - $clearance}] \
          [$die xMax] [expr {$strap_high + $clearance}]
      }
      set low [expr {$strap_high + $clearance}]
    }
  }
  if {$low < $band_end} {
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $band_end
  }
}
write_abstract_lef -bloat_factor 1 $::env(ABSTRACT_DIR)/ipp_port.lef
