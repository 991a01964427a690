# Each plain flop becomes its scan twin in place, keeping its name, nets and place. Scan enable reaches every
# scan flop and every clock gate's test enable, so that shift also clocks the registers behind inferred gates.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set twin [string map [list $plain $scan] $name]
    }
  }
  if {$twin eq ""} continue

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# TEST ENABLES
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
    if {$net ne "NULL"} {
      $test_enable disconnect
      lappend ties $net
    }
    $test_enable connect $scan_enable
    incr gates
  }
}

# Tie cells whose every load moved to scan enable
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "flow: $swapped scan flops, $gates clock gates moved to scan_en, $removed tie cells removed"
