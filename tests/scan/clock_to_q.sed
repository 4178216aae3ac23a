# ============================================================================
# clock_to_q.sed  Kit cell models with a clock-to-Q delay
# ============================================================================

# The kit's flops and latches switch in zero time, so a flop clocked a few
# gates later than its chain neighbour takes that neighbour's new value and a
# bit is lost. A 0.1 ns delay on every Q and Q_N output restores the order.
s/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/
s/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/
