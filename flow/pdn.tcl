# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. Nothing is drawn above M7, since
# the chip's M8 and M9 feed the block from above. The M7 pair repeats every
# 5.4 um: at 10.8 um the register file at the east end had one VDD strap
# within reach and dropped 2.6% with the chip's M8 every 12 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 put cuts 34 nm apart, under the
# 45 nm that the rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# PTA_MACRO_CELLS names the part's SRAM and register file (flow/config.mk).
# The core M5 straps run over the macros, which block M1 to M4 only, and
# drop onto their M4 supply rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(PTA_MACRO_CELLS) \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
