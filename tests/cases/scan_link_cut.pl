# ---------------------------------------------------------------
# scan_link_cut.pl : deliberate test fault, one scan link cut
# ---------------------------------------------------------------
# Ties the scan data pin of the 1000th scan flop of a netlist low, so that
# its chain shifts zeros from there on. The scan shift check must fail on
# the result.
if (/\.SCD\(/ && ++$link == 1000) {
  s/\.SCD\([^)]*\)/.SCD(1'b0)/;
}
