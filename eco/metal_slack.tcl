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

# Setup slack at SS of the driver of every net in the changed registers' cones, for the fragment's entries
set handle [open $::env(METAL_SLACK) w]
set seen {}
foreach pattern $metal_registers {
  set pending [list [[[$block findInst $pattern] findITerm D] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} continue
    set inst [$driver getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    puts $handle [format "%s\t%.1f" [$net getName] [expr {$slack eq "INF" ? 1e6 : $slack}]]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} continue
    set stop 0
    foreach glob $patch_state_masters {
      if {[string match $glob $master]} {
        set stop 1
      }
    }
    if {$stop} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
close $handle
puts "flow: 6_metal slack of [dict size $seen] nets in the cones"
