set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    set twin_name SDFHx${drive}_ASAP7_75t_${vt}
  } elseif { [regexp {^DFFLQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    set twin_name SDFLx${drive}_ASAP7_75t_${vt}
  } elseif { [regexp {^(DFF|SDF)} $master_name] } {
    if { ![regexp {^SDF} $master_name] } {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  } else {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # swapMaster refuses a master with more pins, so the twin takes the flop's name and nets
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set twin_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$twin_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$twin_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan flops swapped: $swapped"

# clock gates that synthesis inferred have their test enable tied low; in shift they must pass the clock
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set connected 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == $scan_enable } {
    continue
  }
  set tie ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tie [$iterm getInst]
      }
    }
  }
  if { $net != "NULL" && $tie == "" } {
    utl::error FLW 902 "Clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr connected
  if { $tie != "" && [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::report "Clock gates put on scan_en: $connected"

# constraints that named a replaced flop went with it, so they are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
if { [llength $refused] > 0 } {
  utl::error FLW 901 "Flops without a scan twin: [lrange $refused 0 9]"
}
