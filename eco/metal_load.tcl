source flow/setup.tcl

# The spliced DEF becomes the stage's database; the finish reads it as any other
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
write_stage 6_eco
puts "flow: 6_metal [llength [[ord::get_db_block] getNets]] nets in the spliced layout"
