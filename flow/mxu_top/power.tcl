# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine's rails and M5 columns, and the M8 and M9 mesh over the whole die, fed from the bumps on M9
# The spine's columns climb to M8 without M6 straps, whose layer the partitions fill. The monitor's M1 to M5
# blockage cuts the rails and columns, so no supply metal below M6 enters it. Vias up to M8 and M9 keep a wider
# cut pitch, because the stock arrays break the deck's spacing on V6 and V8. Each stack from M5 to M8 keeps four
# rows of cuts, so that its landing pads on M6 and M7 stay under the deck's widest shape there (640 nm).
# The M9 straps stand as close as their spacing allows, because the mesh between bumps 50 um apart carries the
# banks' 15 mW, which dropped 2.4% at a 12 um pitch. The M8 straps keep 12 um, because each one costs the spine a
# row of stacks through M6. The M5 columns stand 2.7 um apart, so that each rail has one in every channel beside a bank.
# At 5.4 um the clock root west of the scale banks was 5 um of M1 rail from its nearest VSS column, and dropped 2.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M4 rails to M5 columns of their own, 1.8 um apart, and those to M8
# The core's columns stop at each bank's halo. The columns keep 1.2 um off the banks' edges, because each stack from
# M5 to M8 takes most of the M6 tracks of its gcell row, and M6 is the only horizontal layer over a bank. At 0.3 um
# the stacks stood beside the pin edges, where the nets that cross a bank come down to its pins, and global route
# ended over capacity on M6 there (run T8). Columns 1.2 um apart on the scale banks did the same over them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x32} -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

pdngen

# Join each partition's M6 supply pins through M7 straps of their own to the M8 straps above, in a second pass
# A macro grid built with the mesh cuts the M8 straps over the partitions, which leaves the spine's mesh apart from theirs.
# Built on the finished mesh, it only adds the M7 straps and the vias. Each partition draws 24 mW, which dropped
# 4.7% through stacks straight from M6 to M9, held to one column of cuts by the deck's widest M7 shape. The M7
# straps stay under that width, and the V6 cuts keep 0.34 um apart across them.
# The drop analysis takes a partition's current from its pin straps at the partition's centre line, and the M6 pin
# straps are thin (1.3 ohm/um). At a 2.4 um pitch a VDD strap passed 0.2 um from that line and a VSS strap 1.0 um,
# which was a third of VSS's lead over VDD at the partitions in run T8. The straps stand 1.6 um apart, with the
# centre line midway between a VDD and a VSS strap. M7 carries no signal over the partitions, so the denser straps
# cost no routing.
set partition_strap_pitch 1.6
set partition_strap_width 0.544
set partition_strap_spacing [expr {$partition_strap_pitch / 2 - $partition_strap_width}]
set partition_master [[ord::get_db] findMaster mxu_partition]
set partition_centre [expr {double([$partition_master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] / 2}]
set partition_strap_offset [expr {fmod($partition_centre - $partition_strap_pitch / 4, $partition_strap_pitch)}]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mxu_partition}
add_pdn_stripe -grid partitions -layer M7 -width $partition_strap_width -spacing $partition_strap_spacing \
  -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.114

pdngen
