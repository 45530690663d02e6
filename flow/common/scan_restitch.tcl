# Chains are stitched by location at global placement, when the tree does
# not exist yet. Once it is built, they are stitched again with each flop
# placed at its leaf driver, so that neighbours share a leaf buffer and the
# shift paths, about 17,000 of them, need few hold buffers.
source [file join [file dirname [info script]] scan.tcl]
set ::scan_by_leaf 1
scan_stitch 1
set ::scan_by_leaf 0
scan_sweep
