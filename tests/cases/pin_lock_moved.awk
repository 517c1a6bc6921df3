# Move the clk pin of an abstract 0.48 um east
/^  PIN clk$/ { in_clk = 1 }
in_clk && /^        RECT / {
  $2 = sprintf("%.3f", $2 + 0.48)
  $4 = sprintf("%.3f", $4 + 0.48)
  $0 = "        " $0
  in_clk = 0
}
{ print }
