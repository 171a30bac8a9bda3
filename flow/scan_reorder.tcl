# SCAN CHAIN ORDER
# The chains stitched after global placement are stitched again on the legal
# places. The lockup latches and port buffers are legalised and the flops
# mirrored for the new scan nets, but nothing else moves, so that the
# timing-driven placement stays as detailed placement left it.
set kicks 600
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne ""} {
  error "placement violations after the scan chain order: $violations"
}

# STITCHING LENGTH
# Manhattan distance from each output to the scan input after it, before
# and after the order, both on the legal places.
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set wire 0
  foreach stitch $stitches($chain) {
    lassign $stitch from to
    incr wire [manhattan [pin_point $from] [pin_point $to]]
  }
  puts [format "chain %d: %d flops, %d lockup latches, stitching %.0f um before, %.0f um after" $chain \
    $length($chain) $chain_lockups($chain) [expr {double($old_length($chain)) / $dbu}] [expr {double($wire) / $dbu}]]
  incr total $wire
}
puts [format "scan chains: stitching %.0f um before, %.0f um after" [expr {double($old_total) / $dbu}] \
  [expr {double($total) / $dbu}]]
