# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip grid, and M8 and M9 over the whole core
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.16
# M8 within 1.46 um of every point of the partitions' M7 straps, where their
# current enters the top's grid
add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing 0.5 -pitch 2.92 -offset 1.08
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.08
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default V6 and V8 arrays break the via spacing rules at sign-off
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# cube banks: their M4 rails reach M7 through a denser M5 and M6 mesh of
# their own, since the strip's M5 straps alone dropped 19 mV at 5 mW a bank
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.152 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# partitions: their M7 straps to the top's M8 straps
define_pdn_grid -name folds -voltage_domains CORE -macro -cells vu_fold -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid folds -layers {M7 M8}
