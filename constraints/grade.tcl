# ============================================================================
# grade.tcl -- core clock period of the speed grade
# ============================================================================

# Grade and core clock period (ps). The 900 MHz layouts also serve the
# 800 MHz bin.
set grade_periods {
    900  1111
}

# The build names the grade in GRADE, and sign-off in its mode variables.
if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
    error "constraints: GRADE must name one of the grades [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $::env(GRADE)]
