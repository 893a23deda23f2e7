source flow/common.tcl

open_stage 2_floorplan

# SCAN TWINS
# Each flop is rebuilt as its scan twin with the same name, connections and
# placement region.
# The scan input loops back to the flop's own output until the chains are
# stitched after global placement. This runs before the grid, because the
# stock scan_replace crashes on a block that has one.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  if {[is_macro $inst]} {
    continue
  }
  if {![dict exists $scan_twins [$master getName]]} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create [block] $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}
puts "scan swap: $swapped flops"

report_stage
save_stage
