# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPS AND CHANNELS
# M8 and M9 carry the micro-bumps' current across the whole die, partitions included,
# at the widest straps the deck allows (2 um). Every connection through V6 has its cuts
# spaced by the deck's V6 spacing.
# The cell rails are picked up by M7 straps 5.4 um apart, narrow since each carries little.
# The offset puts two pairs into each 10 um channel between columns and one pair into the
# east channel, which at a pitch of 10.8 um had no ground strap at all.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps in their own bands. M7 straps over them join those
# to M8, so that no via pad on M7 is wider than the deck's 0.64 um.
define_pdn_grid -macro -cells ipp_port -name partitions -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid partitions -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
