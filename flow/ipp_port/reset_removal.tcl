# RESET REMOVAL
# Shift mode checks removal at the reset synchronizers' set pins against the mean clock
# arrival, and a bare wire from the pin misses it by about 20 ps at every corner. Hold repair
# does not take removal checks, so delay cells go ahead of the set pins, one unless the
# level asks for more.
set removal_cells 1
if {[info exists ::env(RESET_REMOVAL_CELLS)]} {
  set removal_cells $::env(RESET_REMOVAL_CELLS)
}
foreach sync {u_rst_core u_rst_ring} {
  set set_pins [get_pins -quiet "$sync/*/SETN"]
  if {[llength $set_pins] == 0} {
    error "no set pins found under $sync"
  }

  # Hold repair may already have split the set pins over several nets, so each net's pins
  # get their own cells.
  set groups [dict create]
  foreach pin $set_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $groups {
    set loads $pins
    for {set cell 1} {$cell <= $removal_cells} {incr cell} {
      set inst [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads -buffer_name ${sync}_removal]
      set loads [get_pins [$inst getName]/A]
    }
  }
}
