# SPEED GRADES
# The core clock's period and the clock slew limit of each speed grade, in ps. The build and sign-off name the
# grade in the environment (PIFO_GRADE); the specification derives each figure (Speed grades, Clock tree).
set grades {
  850  {core_period 1176 clock_slew 60}
  1000 {core_period 1000 clock_slew 53}
}
if {![info exists ::env(PIFO_GRADE)]} {
  error "constraints: PIFO_GRADE names no speed grade (one of [dict keys $grades])"
}
if {![dict exists $grades $::env(PIFO_GRADE)]} {
  error "constraints: no speed grade $::env(PIFO_GRADE) (one of [dict keys $grades])"
}
set core_period [dict get $grades $::env(PIFO_GRADE) core_period]
set clock_slew_limit [dict get $grades $::env(PIFO_GRADE) clock_slew]
