source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(SPLIT_DB)
write_signoff_spef $::env(SPLIT_SPEF)
puts [exec python3 [file join $project_root scripts spef_opens.py] $::env(SPLIT_SPEF)]
