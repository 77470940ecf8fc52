# ---------------------------------------------------------------
# flat_spef_missing_net.tcl : a SPEF copy with one net taken out
# ---------------------------------------------------------------

# tclsh flat_spef_missing_net.tcl SOURCE TARGET NET writes SOURCE to TARGET
# without the parasitics of NET, for the annotation checks of the flat
# timing and of the timing with fill.
# The couplings of other nets to it stay, as they would after an
# extraction that missed the net.
lassign $argv source target net

set given  [open $source]
set copied [open $target w]
set index  ""
set skip   0
set found  0
while {[gets $given line] >= 0} {
  if {$index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && $name eq $net} {
    set index $number
  }
  if {$index ne "" && [string first "*D_NET $index " $line] == 0} {
    set skip  1
    set found 1
  }
  if {!$skip} {
    puts $copied $line
  }
  if {$skip && [string first "*END" $line] == 0} {
    set skip 0
  }
}
close $given
close $copied

if {!$found} {
  puts stderr "flat_spef_missing_net: no net $net in $source"
  exit 1
}
puts "flat_spef_missing_net: $target lacks $net ($index)"
