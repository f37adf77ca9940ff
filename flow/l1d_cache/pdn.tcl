# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps in the band, M7 straps over everything as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts a strap's width apart break the deck's spacing, so they are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# banks: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name banks -macro -cells l1d_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# RAMs: the M5 straps run on over them and join their M4 supply stripes
define_pdn_grid -name rams -macro -cells {fakeram.*} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M5}
