Frame start on an input path
============================

A placement of the RTL at commit ed9d3a3 (6,204 flops, 323,334 um2 with
scan, starting utilization 37.3% on the 1.4:1 outline) gave -1.97 ns of
setup slack (TNS -70.2 ns). The worst path started at ``fill_prev_valid``
and ended at ``u_window_next.line_third``::

    4.700    4.700 v input external delay
    0.304    5.121 v input583/X
    ...      (twenty cells, half of them repair buffers)
    0.711   12.627 v _29242_/X
             12.627 v u_window_next.line_third[1]$_DFFE_PN0P_/D
    slack -1.969 (VIOLATED)

The frame started in the cycle after the last beat of every fill stream, so
the decision to reset all three windows' counters took the valid inputs of
all three streams in the same cycle, and the north pins of the previous
frame reached the south row's logic. The neighborhood fetch's target and
column registers (``u_vector_rows``, -1.0 to -1.4 ns) hung on the same
decision.

The fix is in the specification: a frame now starts once every fill stream
had its whole frame in cycles up to t-2, so the decision reads registered
counts only (commit cdd81d4). The rows of a frame take the same cycles
as before. Only the first cycle of the next frame can move by one.
