# a level's settings at a grade: the release's, then the grade's own (GRADE_SETTINGS), so that
# scripts which source one settings file read the grade's values
source flow/settings_$level.tcl
source $::env(GRADE_SETTINGS)
