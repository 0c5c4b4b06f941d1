source flow/common.tcl
load_stage grid

# scan twins under the same names
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
lassign [split $::env(SCAN_TWIN)] plain twin
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^$plain\$" $master]} {
    if {[regexp $::env(FLOP_CELLS) $master]} {
      error "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster [regsub "^$plain\$" $master $twin]]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm $::env(SCAN_ENABLE_PIN)] connect $enable
  incr swapped
}
puts "scan flops: $swapped"

check_supplies
save_stage scan
