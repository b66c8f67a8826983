# Power grid of the halfbeak engine

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, M5 straps cross them and the macros,
# M6 and M7 form a sparse step, and the M8/M9 mesh carries the current;
# its M9 straps are the block's supply pins. The keep-out has no rows and
# blocks M1 to M5, so only M6 and above cross it. The M6/M7 step has the
# mesh's pitch: at twice that pitch the macros' current through the lane
# channels dropped 3.3% at the typical corner, over the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.8

# V6 and V8 cuts as pdngen spaces them break the via spacing rules, so
# those connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The macros' supply pins are M4 stripes across their width; the core
# grid's M5 straps pass over them and join them here.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
