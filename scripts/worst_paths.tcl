source flow/setup.tcl
set corner $::env(WORST_CORNER)
set side $::env(WORST_SIDE)
load_corners $corner
read_db $layout/6_final.odb
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

# The unit of a pin is the first level of its instance name; port buffers and tree cells belong to none
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Five from each path group, of which the five worst are kept
set paths {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set units {}
  foreach point [get_property $path_end points] {
    set unit [unit [get_property $point pin]]
    if {$unit ne "" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  lappend paths [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [join $units ,]]
}
if {![llength $paths]} {
  error "worst_paths: no path found"
}
set record [open $::env(WORST_OUT) w]
foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
  puts $record [format "%.1f %s %s %s" {*}$path]
}
close $record
puts "worst_paths: [llength $paths] paths read, the five worst of $side at $corner in $::env(WORST_OUT)"

# The worst path into each macro's inputs but its clocks
if {[info exists ::env(WORST_MACROS)]} {
  set record [open $::env(WORST_MACROS) w]
  foreach macro [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
        lappend pins $pin
      }
    }
    set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "worst_paths: no path into [get_full_name $macro]"
    }
    lassign [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0] slack path_end
    puts $record [format "%.1f %s %s" $slack [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  close $record
}

# The settling time of each two-flop synchronizer: the setup slack from its first stage to its second
if {$side eq "max" && [info exists ::env(WORST_SYNC)]} {
  set record [open $::env(WORST_SYNC) w]
  set firsts [get_cells -quiet *sync.stage1*]
  if {![llength $firsts]} {
    error "worst_paths: no synchronizer found"
  }
  foreach first $firsts {
    regsub {\.stage1.*$} [get_full_name $first] {} sync
    set ends [find_timing_paths -path_delay max -from $first -to [get_cells $sync.stage2*]]
    if {![llength $ends]} {
      error "worst_paths: no path from the first stage of $sync to its second"
    }
    set path_end [lindex $ends 0]
    puts $record [format "%.1f %s %s" [get_property $path_end slack] $sync [get_name [get_property $path_end endpoint_clock]]]
  }
  close $record
}
