# Scan shift mode of the 900 ps grade
# The constraints are those of the 970 ps grade, with the main period and the budgets that follow
# from it taken from grade_900.sdc.

set grade 900
source [file join [file dirname [info script]] shift.sdc]
