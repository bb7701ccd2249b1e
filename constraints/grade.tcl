# ============================================================================
# grade.tcl -- core clock period of each speed grade
# ============================================================================

# Grade and core clock period (ps)
set grade_periods {
    800  1250
    900  1111
}

# The build names the grade in GRADE, and sign-off in its mode variables.
if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
    error "constraints: GRADE must name one of the grades [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $::env(GRADE)]
