# Scan flop swap

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each plain flop for its scan twin
# SDFH keeps the pins D, CLK and QN of DFFHQN and adds SE and SI. The new
# cell takes the old name, so the registers still pair with the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops"

# Check that no plain flop is left
set plain [get_cells -quiet -filter "ref_name =~ DFF*" *]
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [get_full_name [lindex $plain 0]]"
}

write_db $build/2_3_scan_swap.odb
