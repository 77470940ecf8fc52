# ---------------------------------------------------------------
# scan_link_cut.pl : deliberate test fault, one scan link cut
# ---------------------------------------------------------------
# Ties the scan data pin of the 1000th chained scan flop of a netlist low,
# so that its chain shifts zeros from there on. The scan shift check must
# fail on the result. Scan data pins that a tie cell already holds, as on
# an unused spare flop, are not counted.
BEGIN {
  open(my $netlist, '<', $ARGV[0]) or die "scan_link_cut: $ARGV[0]: $!\n";
  while (<$netlist>) {
    $tied{$1} = 1 while /\.L_(?:LO|HI)\(\s*([^)]*?)\s*\)/g;
  }
  close($netlist);
}
if (/\.SCD\(\s*([^)]*?)\s*\)/ && !$tied{$1} && ++$link == 1000) {
  s/\.SCD\([^)]*\)/.SCD(1'b0)/;
}
