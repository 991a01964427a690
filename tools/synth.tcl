proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set out [setting SYNTH_OUT]
file mkdir $out $out/reports
set_thread_count [setting SYNTH_THREADS]

# LIBRARIES
# The first library sets the units (ps, fF), so the macro's view in ns and pF comes last.
read_liberty {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set handle [open [setting SYNTH_DONT_USE]]
set dont_use {}
foreach name [split [string trim [read $handle]] "\n"] {
  lappend dont_use {*}[get_lib_cells -quiet $name]
}
close $handle
# Scan flops come in after the floorplan, so synthesis maps to their plain twins
lappend dont_use {*}[get_lib_cells SDF*]
set_dont_use $dont_use
set_tie_cells -per_port

# DESIGN
read_rtl -top [setting SYNTH_TOP] {*}[setting SYNTH_FILES]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# BUILD
synthesize -effort high -stages $out/stages
write_netlist $out/[setting SYNTH_TOP].v
write_hints $out/hints

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
