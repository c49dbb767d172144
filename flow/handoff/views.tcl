# Slice timing view at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set_thread_count $::env(HANDOFF_THREADS)

# One corner in the session: with several loaded, the fast view would take
# the slow clock-to-output. The partitions are timed by their views of the
# same corner.
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# Leave the driving cells out of the constraints, because the chip drives
# the ports itself and their delay would be counted into every arc
set handle [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
file mkdir $::env(HANDOFF_WORK)
set view_sdc $::env(HANDOFF_WORK)/${level}_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

# Time the extracted slice on its own parasitics
read_spef $::env(HANDOFF_SPEF)
read_sdc $view_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Wrote $views/${level}_$corner.lib"
