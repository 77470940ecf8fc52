# ---------------------------------------------------------------
# sram_inputs_bad.tcl : routed top with two planted SRAM input faults
# ---------------------------------------------------------------

# Read by scripts/check_sram_inputs.tcl through LAYOUT_EDIT, after the top's
# DEF. Each fault must be reported on its own.
set block [ord::get_db_block]

proc pin_net {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "sram_inputs_bad: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  return [list $iterm [$iterm getNet]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "sram_inputs_bad: no driver on [$net getName]"
}

# 1. The write address register of layer 0's store, bit 0, gets the reset
#    of the stall copy that the builder's reads use
lassign [pin_net {g_layer\[0\].u_clusterer.u_store.u_macro} {A_ADDR[0]}] sram_pin address_net
set register [driver_of $address_net]
while {![string match sg13g2_*df* [[$register getMaster] getName]]} {
  set register [driver_of [[lindex [lmap i [$register getITerms] {
    if {![$i isInputSignal]} continue; set i }] 0] getNet]]
}
set reset_net ""
foreach inst [$block getInsts] {
  if {![string match u_stall.stall_front* [$inst getName]]} continue
  set reset_net [[$inst findITerm RESET_B] getNet]
}
if {$reset_net eq ""} {
  error "sram_inputs_bad: no stall copy register"
}
set reset_pin [$register findITerm RESET_B]
$reset_pin disconnect
$reset_pin connect $reset_net
puts "planted: [$register getName] reset from [$reset_net getName]"

# 2. Bit 0 of layer 5's write data taken from an input port
lassign [pin_net {g_layer\[5\].u_clusterer.u_store.u_macro} {A_DIN[0]}] sram_pin data_net
$sram_pin disconnect
$sram_pin connect [[$block findBTerm {hit5_data[0]}] getNet]
puts "planted: layer 5 store A_DIN\[0\] on hit5_data\[0\]"
