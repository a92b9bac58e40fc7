# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell rails and the mesh up to M9
# M5 and M6 match the slices' own grid. M7 crosses the slices every 5.4 um to pick up their M6 straps, which leaves
# four fifths of M7 over a slice for signals. The kit's top metals are thin and carry every slice's current from the
# bumps, so M8 is a dense mesh and M9 runs just under the 2 um width limit. At a 10 um pitch, the VSS drop into
# slice 0 read 1.48% (run top-a0-route2), so M9 runs at 8 um, which gives each bump's strap more neighbours through M8.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 2.1 -pitch 8.0 -offset 3.0

# Connect the layers
# The default via arrays break the V6 and V7 cut spacing (45 nm) and V8's stream check, so the cuts are spread.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the slices' M6 straps from M7
define_pdn_grid -macro -cells rsc_slice -name slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Reach the memories' M4 pins from M5 straps of their own
# The core's M5 straps cross a memory only once or twice for each rail, too few for its 2 mW.
define_pdn_grid -macro -cells {fakeram7_256x32 fakeregfile_128x64} -name memory -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
