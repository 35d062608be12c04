# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid: rails on M1 and M2, straps on M5 and M6 at the
# platform's pitch, and M7 straps that the top reaches from M8 as this
# block's supply pins.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.576} -pitch {10.8} -offset {2.7}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default, the rule deck wants 45
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08 0.08}

# register files: their M4 supply bars meet the M5 straps above them
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macros} -layers {M4 M5}
