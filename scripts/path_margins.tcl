source flow/setup.tcl
source eco/settings.tcl

# Worst slack of each class of endpoint on one layout at one corner: the patched registers, the macros' inputs
# and each unit. A path is marked as touched where one of its nets joins a cell that the frozen layout lacks.
set corner $::env(MARGIN_CORNER)
set side $::env(MARGIN_SIDE)
load_corners $corner
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_case_analysis 0 [get_ports scan_en]

set new_cells {}
set handle [open $::env(MARGIN_NEW_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set new_cells $name 1
}
close $handle

# Nets whose pins a metal ECO changed also mark a path as touched, and registers named apart get a class each
set changed_nets {}
if {[info exists ::env(MARGIN_CHANGED_NETS)]} {
  set handle [open $::env(MARGIN_CHANGED_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed_nets [string map {\\ {}} $name] 1
  }
  close $handle
}
set own_registers [expr {[info exists ::env(MARGIN_REGISTERS)] ? $::env(MARGIN_REGISTERS) : {}}]

proc class_of {pin} {
  set name [get_full_name $pin]
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} {
    return port
  }
  foreach register $::own_registers {
    if {[string first "$register\$" [string map {\\ {}} [get_full_name $inst]]] == 0} {
      return $register
    }
  }
  foreach pattern $::patch_registers {
    if {[regexp $pattern [get_full_name $inst]]} {
      return response
    }
  }
  if {[get_property $inst ref_name] eq $::macro_master} {
    return macro
  }
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  return other
}

proc touched {path_end} {
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} continue
    if {[dict exists $::changed_nets [string map {\\ {}} [get_full_name $net]]]} {
      return 1
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[dict exists $::new_cells [get_full_name [get_cells -of_objects $pin]]]} {
        return 1
      }
    }
  }
  return 0
}

set worst {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1e30] {
  set class [class_of [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path_end]
  }
}
if {![dict size $worst]} {
  error "path_margins: no path found"
}
set record [open $::env(MARGIN_OUT) w]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack path_end
  puts $record [format "%s %.1f %d %s %s" $class $slack [touched $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $record
puts "path_margins: [dict size $worst] classes of $side at $corner in $::env(MARGIN_OUT)"
