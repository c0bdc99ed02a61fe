# RESET REMOVAL
# Shift mode checks removal at the reset synchronizers' set pins against the mean clock
# arrival, and a bare wire from the pin misses it by about 20 ps at every corner. Hold repair
# does not take removal checks, so one delay cell goes ahead of the set pins.
foreach sync {u_rst_core u_rst_ring} {
  set set_pins [get_pins -quiet "$sync/*/SETN"]
  if {[llength $set_pins] == 0} {
    error "no set pins found under $sync"
  }
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $set_pins -buffer_name ${sync}_removal
}
