# Chains are cut from the placed flops of each clock in strips from west to east. Each chain climbs the west
# half of its strip and comes down the east half, so it starts and ends near the south edge with its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
  }
}
set core_flops [expr {[dict exists $flops clk] ? [dict get $flops clk] : {}}]
set fabric_flops [expr {[dict exists $flops fab_clk] ? [dict get $flops fab_clk] : {}}]
if {[llength $core_flops] + [llength $fabric_flops] != [tcl::mathop::+ {*}[lmap {clock list} $flops {llength $list}]]} {
  error "scan: flops on other clocks: [dict keys $flops]"
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, so no chain ends on it and its output
# reaches no other flop.
proc units {insts} {
  set names {}
  foreach inst $insts {
    dict set names [$inst getName] $inst
  }
  set seconds {}
  set result {}
  foreach inst $insts {
    set name [$inst getName]
    set at [string first stage1 $name]
    if {$at < 0} continue
    set prefix "[string range $name 0 [expr {$at - 1}]]stage2"
    set partner ""
    dict for {other other_inst} $names {
      if {[string match "$prefix*" $other]} {
        set partner $other_inst
      }
    }
    if {$partner eq ""} {
      error "scan: $name has no second stage"
    }
    lappend result [list $inst $partner]
    lappend seconds $partner
  }
  foreach inst $insts {
    set name [$inst getName]
    if {[string first stage1 $name] >= 0 || $inst in $seconds} continue
    lappend result [list $inst]
  }
  return $result
}

proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

# Splits units into count chains of nearly equal length, ordered as described at the top
proc chains {units count} {
  set placed [lsort -integer -index 1 [lmap unit $units {list $unit {*}[unit_location $unit]}]]
  set total 0
  foreach entry $placed {
    incr total [llength [lindex $entry 0]]
  }
  set result {}
  set index 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {int(round(double($total) * ($chain + 1) / $count))}]
    set strip {}
    while {$index < [llength $placed] && $taken < $target} {
      set entry [lindex $placed $index]
      lappend strip $entry
      incr taken [llength [lindex $entry 0]]
      incr index
    }
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set flops {}
    foreach entry [concat $west $east] {
      lappend flops {*}[lindex $entry 0]
    }
    lappend result $flops
  }
  return $result
}

set core_chains [expr {$scan_chains - $scan_fabric_chains}]
set ordered [concat [chains [units $core_flops] $core_chains] [chains [units $fabric_flops] $scan_fabric_chains]]

# STITCH
set report [open $reports/scan_chains.txt w]
set chain 0
foreach flops_of_chain $ordered {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops_of_chain {
    set serial [$inst findITerm SI]
    if {[$serial getNet] ne "NULL"} {
      $serial disconnect
    }
    $serial connect $previous
    set previous [output_net $inst QN]
  }

  # The scan output leaves its tie cell for the last flop's output, and gets its buffer with the other ports
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set last [lindex $flops_of_chain end]

  set clock [expr {$chain < $core_chains ? "clk" : "fab_clk"}]
  puts $report [format "%2d %-8s %5d %s %s" $chain $clock [llength $flops_of_chain] \
    [[lindex $flops_of_chain 0] getName] [$last getName]]
  incr chain
}
close $report
puts "flow: [llength $core_flops] flops in $core_chains chains on clk, [llength $fabric_flops] in $scan_fabric_chains on fab_clk"
