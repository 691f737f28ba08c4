# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cells: rails on M1 and M2, straps on M5 to M7
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.7}

# power layers: each rail every 5 um on M8 and M9, at the widest strap that keeps the 1 um spacing
# of wide metal, since these layers carry the bump current sideways to the straps below
add_pdn_stripe -grid {core} -layer {M8} -width {1.5} -spacing {1.0} -pitch {5.0} -offset {2.5}
add_pdn_stripe -grid {core} -layer {M9} -width {1.5} -spacing {1.0} -pitch {5.0} -offset {2.5}

# vias; above M6 the default via arrays break the cut spacing, so their pitch is given
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name {memory} -voltage_domains {CORE} -macro -default \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid {memory} -layers {M4 M5}
