# Cut the fast-corner file off inside sg13g2_sdfrbpq_1, before its SCD pin
/^  cell (sg13g2_sdfrbpq_1)/,$ {
  /^    pin (SCD)/,$ d
}
