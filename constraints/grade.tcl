# ==============================================================================
# grade.tcl : fit clock period of each speed grade
# ==============================================================================

# The functional constraints of both levels take the fit clock's period from
# this table, and every other figure of theirs is derived from it. SFT_GRADE
# names the grade: the make files export it to synthesis, layout and the
# checks, and each sign-off configuration sets it as a mode variable. A
# reader that names no grade, or one not in the table, stops here.
set grade_periods [dict create \
  1125 888.9 \
  1250 800.0]

if {![info exists ::env(SFT_GRADE)]} {
  error "SFT_GRADE names no speed grade; the grades are [dict keys $grade_periods]"
}
if {![dict exists $grade_periods $::env(SFT_GRADE)]} {
  error "SFT_GRADE is $::env(SFT_GRADE); the grades are [dict keys $grade_periods]"
}

# Fit clock period of the grade, in ps
set grade_period [dict get $grade_periods $::env(SFT_GRADE)]
