# quillwort_bm back-end settings

# The tree's settings are kept apart from those of repair and routing, so
# that a change to repair or routing leaves the tree current.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair_route.tcl]
