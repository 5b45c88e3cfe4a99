# Scan flop swap

# ASAP7 has no scan_replace, and a scan flop has two more pins than its plain
# twin, so odb cannot swap the master in place. Each flop is rebuilt under its
# own name with the same connections. Chains are stitched later; until then SI
# takes the flop's own D net, so no input floats and no new startpoint appears.

set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

# sort the registers
set plain_flops {}
set clock_gates {}
set unknown_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^ICGx} $master_name]} {
    lappend clock_gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    lappend unknown_registers "[$inst getName] ($master_name)"
  }
}

# stop on registers without a scan twin
if {[llength $unknown_registers] > 0} {
  error "scan_swap: registers without an SDFH twin: [join [lrange $unknown_registers 0 9] {, }]"
}

# rebuild each flop as its scan twin
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master == "NULL"} {
    error "scan_swap: no master SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }

  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$output_net != "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}

# open inferred clock gates in shift
# Synthesis ties SE of the gates it infers low. Shift mode needs every gate
# open, so SE moves to scan_en and the tie cell goes if it drives nothing else.
set gates_opened 0
foreach gate $clock_gates {
  set enable_net [[$gate findITerm ENA] getNet]
  if {$enable_net == "NULL"} {
    error "scan_swap: clock gate [$gate getName] has no enable"
  }
  foreach driver [$enable_net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^TIEHI} [[[$driver getInst] getMaster] getName]]} {
      error "scan_swap: clock gate [$gate getName] has a constant enable, which passes no edge in timing"
    }
  }

  set test_pin [$gate findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net != "NULL"} {
    set tie_cell ""
    foreach driver [$test_net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
        set tie_cell [$driver getInst]
      }
    }
    if {$tie_cell == ""} {
      continue
    }
    $test_pin disconnect
    if {[llength [$test_net getITerms]] == 1} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $test_net
    }
  }
  $test_pin connect $scan_enable_net
  incr gates_opened
}

puts "scan_swap: $swapped flops swapped to SDFH, SE of $gates_opened inferred clock gates on scan_en"
