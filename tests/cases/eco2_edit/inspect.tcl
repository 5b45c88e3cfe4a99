# tests/test_eco2_edit.py: the connections and dont_touch marks of an edited
# database, one fact a line, for the test to compare. Reads CASE_ODB.
# Written by hand.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}
proc driver_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return "no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "none"
}
set r1 [$block findInst {r\[1\]$_DFF_P_}]
puts "r1_D [pin_net [$r1 getName] D]"
puts "r1_D_driver [driver_of [pin_net [$r1 getName] D]]"
puts "h0_spare_D [pin_net spare_dffcore_i01_0 D] driver [driver_of [pin_net spare_dffcore_i01_0 D]]"
puts "h0_spare_QN [pin_net spare_dffcore_i01_0 QN]"
puts "dead_A [pin_net _11_ A] dead_B [pin_net _11_ B] dead_Y [pin_net _11_ Y]"
set dead [$block findInst _11_]
puts "dead_dont_touch [$dead isDoNotTouch]"
puts "dead_property [expr {[odb::dbBoolProperty_find $dead eco_tied_spare] ne "NULL"}]"
puts "net__1_ [expr {[$block findNet _1_] eq "NULL" ? "gone" : "kept"}]"
foreach name {spare_tie_i00_0 spare_tie_i00_1 spare_tie_i01_0 spare_tie_i01_1} {
  puts "tie $name dont_touch [[$block findNet $name] isDoNotTouch]"
}
foreach name {spare_xor2_i01_0 spare_nor2_i00_1 spare_aoi21_i01_0 spare_inv_i01_0 spare_nor2_i01_0 spare_dffcore_i01_0} {
  puts "used $name dont_touch [[$block findInst $name] isDoNotTouch]"
}
