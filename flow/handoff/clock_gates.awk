# Kit sequential Liberty with the clock gates' falling GCLK arc made unconditional
# The kit times that arc under "(ENA) + (!ENA * SE)". With scan_en held at 1 in
# the shift mode, OpenSTA then passes no clock through the gate, and the gated
# registers drop out of timing and out of the port budgets' mean arrival.
/pin \(GCLK\)/ {
  gated = 1
}
gated && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {
  gated = 0
  next
}
{
  print
}
