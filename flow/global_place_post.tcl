# =============================================================================
# global_place_post.tcl : spare cells, scan chains and supplies after global
# placement
# =============================================================================

# The spare cells come first, so that their flip-flops are stitched into the
# chains with the others.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ORFS connects supplies only for its final report, so the buffers that
# timing-driven placement adds have none until then.
global_connect
