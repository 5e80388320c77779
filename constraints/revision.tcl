# REVISION
# Each revision's mode files set revision before they read this; A0's set none.
if {![info exists revision]} {
    set revision A0
}
set revision_file [open [file join [file dirname [info script]] revisions.txt]]
set revision_row {}
while {[gets $revision_file line] >= 0} {
    if {[lindex $line 0] eq $revision} {
        set revision_row $line
    }
}
close $revision_file
if {[llength $revision_row] != 4} {
    error "revision $revision has no row of four fields in revisions.txt"
}
lassign $revision_row -> revision_period hold_uncertainty transition_limit
