# =============================================================================
# global_place_post.tcl : scan chains and supplies after global placement
# =============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ORFS connects supplies only for its final report, so the buffers that
# timing-driven placement adds have none until then.
global_connect
