# ============================================================================
# after_global_place.tcl : scan chains and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the port and repair buffers that placement added
global_connect
