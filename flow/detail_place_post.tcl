# =============================================================================
# detail_place_post.tcl : supplies of cells added since global placement
# =============================================================================

# Repair buffers from the resize step come without supply connections.
global_connect
