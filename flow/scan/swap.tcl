# Replace every plain flop by its scan twin of the same edge, drive and flavour.
# The scan enable goes to SE now, and SI is stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

# Any other flop would stay off the chains.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
puts "scan: $swapped flops swapped to scan flops"
