# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine's rails and M5 columns, and the M8 and M9 mesh over the whole die, fed from the bumps on M9
# The spine's columns climb to M8 without M6 straps, whose layer the partitions fill. The monitor's M1 to M5
# blockage cuts the rails and columns, so no supply metal below M6 enters it. Vias up to M8 and M9 keep a wider
# cut pitch, because the stock arrays break the deck's spacing on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M4 rails to the M5 columns over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Join each partition's M6 supply pins to the M9 straps above, in a second pass
# A macro grid built with the mesh cuts the M8 straps over the partitions, which leaves the spine's mesh apart from theirs.
# Built on the finished mesh, it only adds the vias.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mxu_partition}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114

pdngen
