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
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps in their own bands. M7 straps over them join those
# to M8, at the deck's widest M7 (0.64 um), so that no via pad on M7 is wider. In the drop
# analysis a partition's current enters at the middle of each of its M6 straps, and most of
# the drop was taken between there and the bumps: 0.8 um of M6 to the nearest supply strap,
# the single column of V7 cuts and the M8 straps. The pair therefore straddles the
# partition's centre line, 0.37 um to each side, and every stack onto M8 has its cuts at
# the deck's V7 spacing.
set partition_width [ord::dbu_to_microns [[[ord::get_db] findMaster ipp_port] getWidth]]
set strap_width 0.64
set strap_gap 0.1
set pair_pitch 10.8
set pair_offset [expr {fmod($partition_width / 2.0 - ($strap_width + $strap_gap) / 2.0, $pair_pitch)}]
define_pdn_grid -macro -cells ipp_port -name partitions -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
  -offset $pair_offset
add_pdn_stripe -grid partitions -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
