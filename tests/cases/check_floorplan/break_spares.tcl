# A placed database with its spare cells broken, for make check_floorplan_spares_bad
#
# Each edit breaks one spare rule of scripts/check_floorplan.py, which must
# then fail on that line:
#   - spare_nand2_i00_0 loses dont_touch
#   - spare_inv_i01_0 drives a load (the SI pin of the first spare flop found)
#   - spare_nor2_i02_0's input A leaves its tie net
#   - spare_aoi21_i03_0 moves into the pin channel of u_surv_b0
#   - spare_xor2_i04_0 is removed, so island i04 misses its XOR2
#   - every spare_dffdiv4 flop is removed, so clk_div4 has none
#
# Inputs: BAD_IN (placed database), BAD_OUT.

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# odb refuses to destroy an instance on a dont_touch net
proc destroy_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

proc find_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break_spares: no instance $name"
  }
  return $inst
}

[find_spare spare_nand2_i00_0] setDoNotTouch 0

set driver [find_spare spare_inv_i01_0]
$driver setDoNotTouch 0
set load ""
foreach inst [$block getInsts] {
  if {[string match spare_dff* [$inst getName]]} {
    set load [$inst findITerm SI]
    break
  }
}
set net [odb::dbNet_create $block break_spares_driven]
$load disconnect
$load connect $net
[$driver findITerm Y] connect $net

set gate [find_spare spare_nor2_i02_0]
$gate setDoNotTouch 0
# odb refuses to disconnect a pin from a dont_touch net as well
[[$gate findITerm A] getNet] setDoNotTouch 0
[$gate findITerm A] disconnect

set moved [find_spare spare_aoi21_i03_0]
set sram [$block findInst u_surv_b0/u_macro]
if {$sram eq "NULL"} {
  error "break_spares: no SRAM u_surv_b0/u_macro"
}
set box [$sram getBBox]
# the pin channel lies west of u_surv_b0 (flow/floorplan.py)
$moved setLocation [expr {[$box xMin] - 1500}] [expr {[$box yMin] + 5000}]

destroy_spare [find_spare spare_xor2_i04_0]

foreach inst [$block getInsts] {
  if {[string match spare_dffdiv4_* [$inst getName]]} {
    destroy_spare $inst
  }
}

write_db $::env(BAD_OUT)
puts "break_spares: wrote $::env(BAD_OUT)"
