R08, R09 and S1: the first pass through routing and sign-off
============================================================

R08 took five lanes through the clock tree, global routing, detailed routing and the final stage
with the stage scripts of commit 6e37cc6. The first global route of the committed placement
overflowed by 11,832. Each of the 1,024 pass-through bits crossed both columns of dirty banks twice
on M6, because the port buffers were placed outside the side strips that hold the pass-through
flops. With the port buffers held in the strips the overflow fell to 26 to 29, and that fix is in
``flow/place.tcl`` now (R09).

The router still leaves 3,736 to 4,733 violations, mostly shorts on M6 (686) and M4 (329) over the
east column of dirty banks, end-of-line and spacing rules, and 295 of the shorts touch VDD or VSS.
About 1,858 nets still cross that column on M6 against some 1,990 tracks. The pass-through bus is one
user and the dirty scan is the other, because it gathers all 512 read bits of the west banks in the
east strip. Muxing each column's read data in its own channel would take that crossing to 64 bits,
which is an RTL change for the next pass.

================================  =====================  ==========================
figure (R08)                      value                  limit
================================  =====================  ==========================
clock insertion at SS / FF        287 ps / 169 ps
register skew at SS               23.4 ps
port registers from the mean      11.5 ps after the      35.7 ps
                                  tree, 26.6 ps routed
clock slew at a register, SS      38.3 ps                60 ps at the typical corner
hold buffers after the tree       12,419                 (423 on SRAM pins, 4,999 on
                                                         scan inputs, 4,421 on port
                                                         data)
static IR drop, slow supply       2.2%                   3%
================================  =====================  ==========================

S1 ran the sign-off command on the final layout of R08 (every group, both modes, every corner), for
what it shows before the routing is clean. Its RTL is older than the committed RTL, so its rtl,
equivalence and bench figures describe that copy only. Lines from its report::

   PASS  placement, grid, macros, design, bench, coverage, equiv, corners, power, ir
   FAIL  structure    constant_output ahb_hresp; 110 unread inputs (ahb_haddr[1:0], ahb_hsize ...)
   FAIL  crossings    reset/core_rst_n reaches the dirty merge buffers through the test bypass
   FAIL  lvs          308 shorts (VDD to VSS among them), 3 opens
   FAIL  electrical   slew: 31 pins over 0.32 ns at SS, worst 0.39 ns on a pass-through flop
   FAIL  parasitics   the 3 open nets have no parasitics
   FAIL  slack        setup/func/SS -47.4 ps, ds_ready into the dirty scan; hold passes

The crossing failure came from the bypass mux of the core reset, which synthesis built with a
redundant term that case analysis cannot cut, so test mode now holds the reset off instead (commit
b1ba907). The ds_ready path is gone in the committed RTL, which registers the scan's output. The
shorts, opens and slew come from the congested M6 crossing above. The structure items are ports the
function does not read (AHB byte address and size, the unused bits of the page-table entries) and
the fixed OKAY response, which need an allowance with their reasons. Hold buffers on the scan inputs
(4,999) come from chains that hop between clock-gate groups, and stitching each band by gate first
should remove most of them.

Not run or not reached: a clean detailed route, the hand-off views on a clean layout, the RC
correlation on a clean extraction (on R08 it read a mean error of 4.0% with 185 paths over 10%,
which is not meaningful while the layout has shorts), and a sign-off run of the committed RTL.
