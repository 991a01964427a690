source flow/setup.tcl
source eco/settings.tcl
source eco/metal_settings.tcl
load_corners {slow fast}
set clock_tree_built 1
read_db $::env(METAL_START_DB)
constrain
foreach corner {slow fast} {
  read_spef -corner $corner $::env(METAL_START_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] drives nothing"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SLACK BEFORE THE CHANGE
# Worst setup at SS and hold at FF of each register whose next state the fragment changes
proc register_slack {label} {
  set handle [open $::layout/reports/metal_slack.$label.txt w]
  foreach pattern $::metal_registers {
    set pin [get_pins $pattern/D]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts $handle [format "%s\t%.1f\t%.1f" [get_full_name [get_cells -of_objects $pin]] $setup $hold]
  }
  close $handle
}
register_slack before

# FRAGMENT
set handle [open $::env(METAL_RESOLVED)]
set lines {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[string index $line 0] ne "#"} {
    lappend lines [split $line "\t"]
  }
}
close $handle

# Where each gate's existing neighbours stand: the cells that drive its inputs and those whose pins it drives
set anchors {}
set consumers {}
foreach fields $lines {
  switch [lindex $fields 0] {
    gate {
      set name [lindex $fields 1]
      dict set anchors $name {}
      foreach {pin source} [lrange $fields 4 end] {
        lassign [split $source :] kind first
        if {$kind eq "driver"} {
          dict lappend anchors $name [$block findInst [join [lrange [split $source :] 1 end-1] :]]
        } else {
          dict lappend consumers $first $name
        }
      }
    }
    rewire {
      lassign [split [lindex $fields 3] :] kind first
      dict lappend anchors $first [$block findInst [lindex $fields 1]]
    }
  }
}

# SPARES
# A spare is free while its output drives no net
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name] || [string match *_tie $name]} continue
  if {[[driver_of $inst] getNet] eq "NULL"} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# BINDING
# Each gate goes to the nearest free spare of its kind, from the mean of its neighbours; a gate between two
# fragment gates alone takes theirs. The gates nearest the rewired pins choose first, since they sit on the
# changed registers' paths, and the decode behind them has slack to spare.
set bound {}
set changed {}
set report [open $layout/reports/metal_binding.txt w]
puts $report "gate\tkind\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach fields [lreverse $lines] {
  if {[lindex $fields 0] ne "gate"} continue
  lassign $fields - name kind master_name
  set points [lmap inst [dict get $anchors $name] {center $inst}]
  foreach other [concat [lmap {pin source} [lrange $fields 4 end] {
      expr {[string match gate:* $source] ? [string range $source 5 end] : [continue]}}] \
      [expr {[dict exists $consumers $name] ? [dict get $consumers $name] : {}}]] {
    if {[dict exists $bound $other]} {
      lappend points [center [dict get $bound $other]]
    }
  }
  if {$points eq {}} {
    error "metal: $name has no placed neighbour"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {![dict exists $free $master_name] || [dict get $free $master_name] eq {}} {
    error "metal: no free spare $master_name for $name"
  }
  set best {}
  foreach spare [dict get $free $master_name] {
    lassign [center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $spare $distance]
    }
  }
  set spare [lindex $best 0]
  dict set free $master_name [lsearch -all -inline -not -exact [dict get $free $master_name] $spare]
  dict set bound $name $spare
  lassign [center $spare] spare_x spare_y
  puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name $kind [$spare getName] $master_name \
    [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]
}
close $report

# REWIRING
proc source_net {source} {
  global block bound metal_prefix
  set parts [split $source :]
  if {[lindex $parts 0] eq "gate"} {
    set name $metal_prefix[lindex $parts 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      [driver_of [dict get $bound [lindex $parts 1]]] connect $net
    }
    return $net
  }
  set inst [$block findInst [join [lrange $parts 1 end-1] :]]
  if {$inst eq "NULL"} {
    error "metal: no cell [join [lrange $parts 1 end-1] :]"
  }
  set net [[$inst findITerm [lindex $parts end]] getNet]
  if {$net eq "NULL"} {
    error "metal: $source drives no net"
  }
  return $net
}

proc move_pin {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    # From release 2.0 the flow also marks each group's tie net dont-touch, which bars taking a pin off it, so
    # the mark is lifted for the move and put back
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

foreach fields $lines {
  switch [lindex $fields 0] {
    gate {
      # Spares are kept from repair by dont-touch, which also bars rewiring them
      set spare [dict get $bound [lindex $fields 1]]
      $spare setDoNotTouch 0
      source_net gate:[lindex $fields 1]
      foreach {pin source} [lrange $fields 4 end] {
        move_pin [$spare findITerm $pin] [source_net $source]
      }
      $spare setDoNotTouch 1
    }
    rewire {
      set inst [$block findInst [lindex $fields 1]]
      move_pin [$inst findITerm [lindex $fields 2]] [source_net [lindex $fields 3]]
    }
  }
}

# Old gates whose outputs lost every load stay in place
set unloaded [open $layout/reports/metal_unloaded.txt w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    puts $unloaded "$driver\t$name"
  }
}
close $unloaded

# CHANGED NETS
# Only the nets whose pins changed lose their wires; the scratch session routes them
set handle [open $layout/metal_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
puts "flow: 6_metal [dict size $bound] spare gates bound, [dict size $changed] nets with changed pins"

# Slack with the changed nets estimated, for the record only
estimate_parasitics -placement
register_slack bound

write_db $layout/6_metal_unrouted.odb
write_def $layout/6_metal_unrouted.def
