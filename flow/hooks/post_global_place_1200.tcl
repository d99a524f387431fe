# After global placement, in the 1.2 GHz grade: the scan stitch of both
# grades, then the spare cells.
source [file join [file dirname [info script]] post_global_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
