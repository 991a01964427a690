source flow/setup.tcl
source eco/settings.tcl

# PATCHED NETLIST
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $top
set block [ord::get_db_block]

proc stops_cone {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $::patch_state_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Where the value on a net comes from: a cell of the cone, a register or macro pin, or a port
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set kind [expr {[stops_cone $inst] ? "pin" : "cell"}]
      return [list $kind [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  error "cones: net [$net getName] has no driver"
}

# TARGETS
set targets {}
foreach inst [$block getInsts] {
  foreach pattern $patch_registers {
    if {[regexp $pattern [$inst getName]]} {
      if {![stops_cone $inst]} {
        error "cones: [$inst getName] matches $pattern but is no register"
      }
      lappend targets $inst
      break
    }
  }
}
if {[llength $targets] != $patch_register_count} {
  error "cones: [llength $targets] registers match the patch's patterns, not $patch_register_count"
}

# CONES
# Each cell of the cone is written once, with the source of every input pin; the registers only with their data pin.
set cells {}
set queue {}
set lines {}
foreach inst $targets {
  set iterm [$inst findITerm $patch_data_pin]
  lappend lines [list register [$inst getName] $patch_data_pin [source_of [$iterm getNet]]]
  lappend queue [$iterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set source [source_of $net]
  if {[lindex $source 0] ne "cell" || [dict exists $cells [lindex $source 1]]} continue
  set inst [$block findInst [lindex $source 1]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        error "cones: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      lappend inputs [[$iterm getMTerm] getName] [source_of $pin_net]
      lappend queue $pin_net
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $inputs]
}
dict for {name cell} $cells {
  lappend lines [list cell $name {*}$cell]
}

set handle [open $::env(ECO_CONES) w]
puts $handle [join $lines "\n"]
close $handle
set leaves {}
foreach line $lines {
  foreach {pin source} [expr {[lindex $line 0] eq "cell" ? [lindex $line 3] : [lrange $line 2 3]}] {
    if {[lindex $source 0] ne "cell"} {
      dict set leaves $source 1
    }
  }
}
puts "flow: cones of [llength $targets] registers, [dict size $cells] cells, [dict size $leaves] leaves"
