# Power grid: M1 and M2 rails, M5 and M6 straps, M7, and an M8 and M9 mesh as the supply pins

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M5 and M6 straps every 5.4 um. At 10.8 um the vias from M5 to M7 and the straps between them
# gave most of a 2.5% drop in the logic.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
# M8 and M9 every 10.8 um. Sign-off solves them at the kit's 0.401 ohm a square, and with
# straps every 21.6 um the current along M8 to the nearest M9 strap gave 10 of the 18.3 mV that
# run 08 dropped at the register files.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up break the deck's cut spacing (V6 45 nm, V8), so the cut
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register file macros
# Each register file draws about 8 mW through M4 pins 8.4 um long, four times the density of the
# logic around it. Its own M5, M6 and M7 straps take the current straight up to the M8 mesh.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8}

# record macros
# The M4 supply pins of each record macro meet the core's M5 straps that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}
