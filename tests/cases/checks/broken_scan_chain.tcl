# Copy of a stitched database with chain 2 one flop short

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set report [open $::env(CHAIN_REPORT)]
while {[gets $report line] >= 0} {
  lassign [split $line] chain position name
  if {$chain eq "2" && $position eq "499"} {
    set skipped [$block findInst $name]
  }
  if {$chain eq "2" && $position eq "500"} {
    set rewired [$block findInst $name]
  }
}
close $report
if {![info exists skipped] || ![info exists rewired] || $skipped eq "NULL" || $rewired eq "NULL"} {
  error "chain 2 positions 499 and 500 not found in $::env(CHAIN_REPORT)"
}

# SI of position 500 joins the net on the SI of position 499, so position 499 drops out
set bypass [[$skipped findITerm SI] getNet]
set scan_input [$rewired findITerm SI]
puts "[$rewired getName]/SI: [[$scan_input getNet] getName] to [$bypass getName], skipping [$skipped getName]"
$scan_input disconnect
$scan_input connect $bypass
write_db $::env(BAD_DB)
