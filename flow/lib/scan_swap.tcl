# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap: no scan_en port with a net"
}
set scan_enable [$scan_enable_port getNet]

# Collect the plain flops
# A flop with an asynchronous set or reset has no scan twin in the kit, and the RTL must not make one.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASR* $name]} {
    error "scan_swap: [$inst getName] ($name) has an asynchronous set or reset and no scan twin"
  }
  if {[regexp {^DFF[HL]QN?x\d_ASAP7_75t_\w+$} $name]} {
    lappend plain $inst
  }
}

# Swap each for its scan twin, with the same nets on D, CLK and the output
# The twin has only QN, so a flop with Q gets an inverter behind QN to keep its output's polarity.
set inverted 0
foreach inst $plain {
  regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge inverting drive flavor
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDF${edge}x${drive} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {$inverting eq "" && [dict exists $nets Q]} {
    set complement [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $complement
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q]
    [$inverter findITerm A] connect $complement
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $plain] flops swapped to scan flops, $inverted with an inverter on Q"
