# A placed database with three spare faults, for make spare_report_bad
#
# Each edit breaks one check of flow/spare_report.tcl, which must then fail
# on that line and on no other spare:
#   - spare_nand2_i00_0's VDD pin leaves the supply net
#   - the QN net of the first free spare flop of island i01 also drives input
#     A of spare_inv_i01_0, a pin that functional mode reads
#   - the CLK pin of the first spare flop of island i02 leaves its clock
#     net, so no clock arrives there
#
# Inputs: BAD_IN (placed database), BAD_OUT.

read_db $::env(BAD_IN)
set block [ord::get_db_block]

proc find_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break_spares: no $name"
  }
  return $inst
}

# odb refuses to change a pin of a dont_touch cell or net
set nand [find_spare spare_nand2_i00_0]
$nand setDoNotTouch 0
set supply [$nand findITerm VDD]
if {[$supply getNet] eq "NULL"} {
  error "break_spares: spare_nand2_i00_0/VDD is on no net before the edit"
}
$supply disconnect
$nand setDoNotTouch 1

set flop NULL
foreach inst [$block getInsts] {
  if {[string match spare_dff*_i01_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "break_spares: island i01 has no spare flop"
}
set output_net [[$flop findITerm QN] getNet]
set inverter [find_spare spare_inv_i01_0]
set input [$inverter findITerm A]
$inverter setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $output_net
$inverter setDoNotTouch 1

set unclocked NULL
foreach inst [$block getInsts] {
  if {[string match spare_dff*_i02_* [$inst getName]]} {
    set unclocked $inst
    break
  }
}
if {$unclocked eq "NULL"} {
  error "break_spares: island i02 has no spare flop"
}
set clock_pin [$unclocked findITerm CLK]
set clock_net [$clock_pin getNet]
if {$clock_net eq "NULL"} {
  error "break_spares: [$unclocked getName]/CLK is on no net before the edit"
}
set net_dont_touch [$clock_net isDoNotTouch]
$unclocked setDoNotTouch 0
$clock_net setDoNotTouch 0
$clock_pin disconnect
$clock_net setDoNotTouch $net_dont_touch
$unclocked setDoNotTouch 1
puts "break_spares: spare_nand2_i00_0/VDD cut; [$flop getName]/QN drives spare_inv_i01_0/A;\
  [$unclocked getName]/CLK cut"

write_db $::env(BAD_OUT)
