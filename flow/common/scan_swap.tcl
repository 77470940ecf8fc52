# ---------------------------------------------------------------
# scan_swap.tcl : replaces every flop by its scan twin
# ---------------------------------------------------------------

# Each twin takes the flop's name and nets, and its scan enable joins the
# scan_en port. Scan data stays open until the chains are stitched after
# the first placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins"
