# Placement parasitics of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECKS_DEF)
set spef_file $::env(CHECKS_SPEF)
puts "placement_parasitics: estimating wires of $def_file"

# Read the technology, the cells, the macros and any hardened block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CHECKS_BLOCK_LEFS) {
  read_lef $lef
}
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(CHECKS_BLOCK_LIBS) {
  read_liberty $lib
}
read_def $def_file

# Estimate each net from its placed pins with the kit's wire resistance and capacitance
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef_file
puts "placement_parasitics: wrote $spef_file"
