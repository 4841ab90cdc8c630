# The shift mode differs from the functional one only in its values, which
# egilsay_fm.sdc holds for both.
set constraint_mode shift
source [file join [file dirname [info script]] egilsay_fm.sdc]
