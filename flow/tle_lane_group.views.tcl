# tle_lane_group: abstract and timing view of the final layout at one corner
source flow/common.tcl
source flow/backend.tcl
source flow/$level.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session, since with several the fast view takes the slow
# clock-to-output
foreach lib [concat $::env(VIEW_CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $build/final.odb
read_spef $build/final.spef

# The port drivers would add the slow library's buffer to every arc of the
# view, so its constraints leave set_driving_cell out
set source [open $::env(CONSTRAINTS_DIR)/$level.func.sdc]
set sdc [open $views/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $sdc $line }
}
close $source
close $sdc
set ::clock_tree_built 1
set ::scan_free 1
# The views keep the setup arcs of the chain inputs, which the functional
# mode of a grade may leave untimed, so that a parent's shift mode times them
set ::chain_setup_timed 1
read_sdc $views/$level.$corner.sdc

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
