R01 and R02: first placements at eight lanes
=============================================

R01 was the first placement of the whole RTL. Setup repair after detailed placement brought it from
-332 ps to -62.5 ps, and 40 endpoints were left in the S1 distance stage::

   -62.5  u_pipe.g_front[*].u_lane.u_s0 -> u_s1 (bit length)   23 cells
   -56.0  l2_fill_id[*] -> u_pipe.u_l2_link.fill_expected       8 cells
   -55.2  u_pipe.u_miss_table.count[*] -> u_pipe.hit_count[*]  21 cells

Synthesis had mapped the 24-bit subtract of S1 to a ripple of six full-adder cells (FAx1) in a row.
We put FAx1 on the don't-use list, so that synthesis builds the carry from plain gates, and placed
again.

=======  =========  ========  ==================
run      WNS (ps)   TNS (ns)  failing endpoints
=======  =========  ========  ==================
R01      -62.5      -18.9     1,113
R02      -21.6      -1.8      143
=======  =========  ========  ==================

R02 met the trial target of -36 ps. The paths left are the fill decode behind ``l2_fill_id``, the
per-clock counts, the ready ports and the dirty scan's bank selects, which the RTL fixes made after
R06 address. The hold figures are before the clock tree and say nothing yet about the SRAMs' 50 ps
hold.
