source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt
# in odb. Until the chains are stitched after placement, SI and SE both take the flop's own D,
# which leaves its function unchanged. scan_en then joins the flops through its own buffer tree,
# since a net to every flop stalls the timing repair inside global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH$drive for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Any flop that is left without a scan twin would stay out of the chains.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan: flops without a scan twin: [lrange $plain 0 9]"
}

save_stage 2_2_scan
