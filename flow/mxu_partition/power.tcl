# Partition power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, M5 columns and M6 rows
# The M6 rows become the partition's supply pins, which the top reaches from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the accumulators' M4 rails to M5 columns of their own, three times as dense as the core's
# Each accumulator draws 3 mW through rails that only one or two core columns cross, which gave 0.65% of drop.
define_pdn_grid -name accumulators -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo $macro_halo
add_pdn_stripe -grid accumulators -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid accumulators -layers {M4 M5}
add_pdn_connect -grid accumulators -layers {M5 M6}

pdngen
