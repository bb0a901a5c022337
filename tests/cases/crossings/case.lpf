# Pins of the routed crossing case, LFE5U-85F CABGA381

LOCATE COMP "clk_a" SITE "A6";
LOCATE COMP "clk_b" SITE "B6";
LOCATE COMP "clk_osc" SITE "E6";
LOCATE COMP "in_a[0]" SITE "D6";
LOCATE COMP "in_a[1]" SITE "E7";
LOCATE COMP "in_a[2]" SITE "D7";
LOCATE COMP "in_a[3]" SITE "C6";
LOCATE COMP "in_a[4]" SITE "C7";
LOCATE COMP "in_a[5]" SITE "E8";
LOCATE COMP "in_a[6]" SITE "D8";
LOCATE COMP "in_a[7]" SITE "C8";
LOCATE COMP "pulse_a" SITE "B8";
LOCATE COMP "push_a" SITE "A7";
LOCATE COMP "pop_b" SITE "A8";
LOCATE COMP "level_b" SITE "D9";
LOCATE COMP "pulse_b" SITE "E9";
LOCATE COMP "word_valid_b" SITE "C9";
LOCATE COMP "word_parity_b" SITE "D10";
LOCATE COMP "fifo_valid_b" SITE "E10";
LOCATE COMP "fifo_parity_b" SITE "B9";
LOCATE COMP "ready_a" SITE "C10";
LOCATE COMP "rst_b" SITE "A9";
LOCATE COMP "block_valid_b" SITE "B10";
LOCATE COMP "block_parity_b" SITE "A10";
LOCATE COMP "block_ready_a" SITE "A11";
LOCATE COMP "locked_b" SITE "B11";
LOCATE COMP "fire" SITE "C11";
