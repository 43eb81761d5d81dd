# Power grid of the top

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 as in the partition
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7 to M9 over the whole die
# The M7 straps also cross the partitions, whose M6 supply pins they meet.
# M8 and M9 carry each rail every 5.4 um. At every 10.8 um the first pass
# dropped 2.9% on VDD and 3.3% on VSS from the bumps, most of it across
# these two layers, whose straps may be at most 2 um wide.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7 -extend_to_boundary

# Vias
# The V6 and V8 arrays are thinned to the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories and register files
# Their supply comes as M4 bars, which M5 straps of their own cross at half
# the core's pitch. The core's straps crossed each 8.4 um wide register
# file twice a rail, and the register files of the free lists, 7 mW each,
# dropped most on the second pass's layout: 2.27% on VSS against 2.0%.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Partitions
# Their supply pins are the M6 straps of their own grid, joined from the
# top's M7 straps. The top's M6 straps in the channels stop a halo short of
# the partitions, whose abstract blocks M6 to its edge: with no halo, 24
# straps ended against u_port0 and broke the M6 spacing.
define_pdn_grid -name partitions -macro -cells fallback_port -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
