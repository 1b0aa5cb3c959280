# Power grid of the top: rails and M5/M6 straps in the strips, M7 straps over
# everything, and an M8/M9 mesh fed from the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each pipe draws about 80 mA through the M7 straps over it and the mesh
# above, and the sign-off's drop analysis draws it at the partition's centre.
# With 1.6 um M8 and M9 straps every 25 um and M7 every 10.8 um the top
# dropped 3.2% against its 2.0% share, and with the mesh straps as wide as
# the rules allow (2 um) at half the pitch still 2.15%. M7 every 5.4 um
# brought it to 1.84%; the top's few signals over the partitions keep room.
# The 16-group pipes draw more, and the top read 2.02% at u_pipe2's centre
# until the mesh straps came every 10 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 and V8 arrays break the cut spacing of the rules, so
# these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name blocks -voltage_domains CORE -macro -orient {R0} \
  -halo {0 0.5 0 0.5} -cells {flu_pipe flu_engine}
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch 0.078

pdngen
