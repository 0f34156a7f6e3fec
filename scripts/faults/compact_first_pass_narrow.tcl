source flow/settings_compact.tcl

# A 30:70 split of the logic width leaves a first pass of about 22 um, which
# the register port's pin group overhangs.
set FIRST_PASS_SHARE 0.3
set FIRST_PASS_MIN 0.0
