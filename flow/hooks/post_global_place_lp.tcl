# After global placement, in the low-power layout: the scan stitch, then the
# spare cells, with a cluster among the register file's registers too.
source [file join [file dirname [info script]] post_global_place.tcl]
set ::spares_unit_clusters {u_axil_regs}
source [file join [file dirname [info script]] spares.tcl]
