# Rename sg13g2_sdfrbpq_1 in the fast-corner file, so that the design's main flip-flop is missing
s/^  cell (sg13g2_sdfrbpq_1) {/  cell (sg13g2_sdfrbpq_1_withdrawn) {/
