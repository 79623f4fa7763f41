# each plain flop of the kit and its scan twin with the same drive (read by the scan swap, and by
# the floorplan, which sizes the core for the scan flops that replace the plain ones)
set ::cxb_scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
