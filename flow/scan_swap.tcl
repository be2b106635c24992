source flow/common.tcl
open_stage $::env(IN)

# every D flop becomes its scan twin, with the scan enable on SE; SI stays open until stitching
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set swapped 0
# the engine's sram write permit stays plain, so that shifting cannot set it
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(.+)$} $name -> edge drive vt]} {
    continue
  }
  if {[string match {write_permit*} [$inst getName]]} {
    continue
  }
  set twin [[ord::get_db] findMaster "SDF${edge}${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    error "scan: $name has no scan twin"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
  }
  incr swapped
}

# what stays plain must be a flop without a twin, such as a synchronizer stage, or the write permit
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, [llength $plain] left plain"
foreach line $plain {
  puts "scan: plain $line"
}
connect_supplies
close_stage $::env(OUT_DB)
