# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid: rails on M1 and M2, straps on M5 at the platform's
# pitch, M6 straps at half of it and M7 straps at half the platform's
# pitch, which the top reaches from M8 as this block's supply pins. M6 and
# M7 are denser than the platform's because the register files' current
# leaves their own mesh (below) on them: with M6 at 5.4 um and M7 at
# 10.8 um, the static drop at the FFT's 32 x 46 register file was 0.96 %
# of VDD; at 2.7 um and 5.4 um, 0.73 % (sign-off's recipe on the placed
# and routed vu_fold-r5 with its grid replaced). M6 carried 1.3 % of the
# signal wiring in vu_fold-r5 and M7 none, so the straps cost no routing
# that the block needs.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {2.156} -pitch {5.4} -offset {1.35}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default, the rule deck wants 45
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08 0.08}

# Register files: a mesh of their own. Their supply pins are M4 bars across
# the whole width, VDD and VSS alternating; the drop solver feeds each one
# at its middle, so the current meets the bars in a few crossings. With the
# platform's M5 straps alone (one 0.12 um strap every 5.4 um) the FFT's
# 32 x 46 register file dropped 2.89 % of VDD and 3.34 % of VSS in
# vu_fold-r5. M5 straps of 0.12 um every 0.27 um, alternating, meet every
# bar eleven to fifteen times and reach the core grid's M6 above them.
# Straps of 0.216 um and wider get a via whose M4 plate fills the 96 nm bar,
# and the deck forbids an M4 shape 96 nm tall (M4.W.3, an even multiple of
# the minimum width), which the 0.312 um straps of vu_fold-r6 broke 1,872
# times at the top; 0.12 um straps get a 24 nm plate.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.15} -pitch {0.54} -offset {0.30}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
