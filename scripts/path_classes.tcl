source flow/setup.tcl

# Worst setup slack of each class of path, and how many endpoints of each lie below zero and below the margin
# that the clock tree and hold repair take, at SS in functional mode
set stage $::env(CLASS_STAGE)
set margin $::env(CLASS_MARGIN)
load_corners slow
read_stage $stage
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]

# CLASSES
# The first pattern that the start or end point matches names the class
set classes {
  insert      {end u_sched.insert* start u_sched.insert* end u_sched.level_count* end u_sched.entries*}
  finish      {end u_rank.s4_* start u_rank.s3_*}
  macro       {end *u_macro/* start *u_macro/*}
  head        {end u_head.* start u_head.*}
}
proc class_of {start end} {
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  foreach {name patterns} $::classes {
    foreach {side pattern} $patterns {
      if {[string match $pattern [set $side]]} {
        return $name
      }
    }
  }
  regexp {^(u_[a-z]+)\.} $end -> unit
  return [expr {[info exists unit] ? "other $unit" : "other"}]
}

set found {}
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  incr count
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set crossing [expr {[get_property $path_end startpoint_clock] ne [get_property $path_end endpoint_clock]}]
  set class [expr {$crossing ? "crossing" : [class_of $start $end]}]
  if {![dict exists $found $class]} {
    dict set found $class [list $slack 0 0 $start $end]
  }
  lassign [dict get $found $class] worst below under first_start first_end
  if {$slack < 0} { incr below }
  incr under
  dict set found $class [list $worst $below $under $first_start $first_end]
}
set out [open $::env(CLASS_OUT) w]
puts $out [format "%-16s %10s %8s %8s  %s" class worst_ps below_0 below_m "worst path"]
dict for {class figures} $found {
  lassign $figures worst below under start end
  puts $out [format "%-16s %10.1f %8d %8d  %s -> %s" $class $worst $below $under $start $end]
}
close $out
puts "path_classes: $count endpoints below $margin ps at $stage, [dict size $found] classes, in $::env(CLASS_OUT)"
