===============================
bazaar-vpt integration notes
===============================

``vpt`` is one flat hard block for ASAP7 with two clocks, 27 SRAM macros and its own power grid up to
M9. The chip level places it as a single macro, feeds its supply at its M9 straps, brings its clocks
to two pins and wires its ports at fixed positions on all four edges. These notes give what chip
integration needs for that without reading the RTL. What the ports and registers do is given in the
bazaar-vpt interface specification, and the reasons behind the layout in the plan.

``make handoff`` writes the views of the finished block into ``build/vpt/handoff``.

=================  ====================================================================
File               Contents
=================  ====================================================================
``vpt.gds``        Layout with the PDK's cells merged in
``vpt.lef``        Abstract. Every layer from M1 to M9 is blocked over the whole die,
                   over the pins too, so the chip routes no wire over the block.
``vpt.v``          Netlist without fill, decap and tap cells
``vpt.spef``       Parasitics of the handed-off layout, from the flow's extraction
``vpt_func.sdc``,  Constraints of each mode, with the port delays counted from the mean
``vpt_shift.sdc``  clock arrival of this layout
``vpt_ss.lib``,    Timing views, one a corner, made without driving cells at the ports,
``vpt_tt.lib``,    since the chip level adds its own
``vpt_ff.lib``
=================  ====================================================================

Each generated table names the layout and sign-off run it comes from. The tables of hold buffers,
cells and the RC correlation come from layout R34, the ECO stage of release 1.2, and the tables of
power, clocks and margins from R34 and its whole sign-off run S22, which ended in SIGNOFF PASS. The
block is still not counted as signed off, because two paths of the RC correlation miss the
specification's target.

The timing views agree with the routed block within 1.0 ps at every port and corner on R34
(``make handoff-checks``). On release 1.1's layout R27 their setup arcs at ``tw_ready`` and
``ahb_hresetn`` asked up to 14.1 ps more than the block needed, for the cause that the run record
Checks of the hand-off views on layout R18 gives. ``core_rst_n`` carries clocked setup and hold
arcs in the views, and the chip must treat it as asynchronous at the block's pin.

Outline
=======

The block is a rectangle of about 1.6 to 1 with its long side east to west. The die adds one grid
step of 2.16 um around the core, and every position in these notes is measured from the die's
lower-left corner.

.. include:: tables/outline.rst

Pins
====

Signal pins sit on routing tracks at the die edge. A position is the centre of the pin, as x on the
north and south edges and as y on the east and west edges. The first table gives each edge with its
pin layers, and the second each bus in the order of its first pin along the edge.

.. include:: tables/pins.rst

Each lane's pins on the north and south edges are placed over that lane's own column, so a bus such
as ``rq_x`` spans all five columns, and the last table gives the span of each lane.
``pt_in_data[i]`` and ``pt_out_data[i]`` are at the same height, so the color bus can run straight
on at either side.

Macros
======

The 27 SRAM macros are fixed inside the core, R0 or MY only, since their pins are M4 shapes and a
turned macro would put them on the wrong layer. A location is the lower-left corner of the placed
macro. The macros' timing views are typical only, so the constraints derate them by 10% each way,
and every figure that rests on them is an estimate.

.. include:: tables/macros.rst

Layers and supply
=================

Signals route on M2 to M7 and the clock trees on M4 to M7. M8 and M9 carry power only.

=====  ======================================================================
Layer  Use inside the block
=====  ======================================================================
M1     Cell pins, supply rails
M2     Signals, supply rails
M3     Signals
M4     Signals, clock tree, the SRAMs' pins and supply stripes, east and west
       pins of the pass-through
M5     Signals, clock tree, supply straps, north and south pins
M6     Signals, clock tree, supply straps, east and west pins
M7     Signals, clock tree, supply straps
M8     Supply straps only
M9     Supply straps only, which are also the block's supply pins
=====  ======================================================================

The grid has rails on M1 and M2 in every row, a fine mesh of M5 and M6 over the logic and the
macros, and a coarse mesh of M7, M8 and M9. Each macro also gets M5 straps of its own, which join its
M4 supply stripes. The figures are those of ``flow/pdn.tcl``.

.. include:: tables/grid.rst

The chip grid meets the block only at its M9 straps, which run the full height of the core with VDD
and VSS taking turns every 5.4 um. The abstract blocks M9 over the rest of the die, so a chip strap
on M9 must land on a block strap of its own net, or the chip must feed the straps from above.

.. include:: tables/supply_pins.rst

Clocks
======

==============  ============  =====  ========  =============  ===========================
SDC clock       Port          Edge   Period    Uncertainty    Loads
                                               (setup, hold)
==============  ============  =====  ========  =============  ===========================
``core_clk``    ``core_clk``  north  714 ps    21.5 ps, 8 ps  Core logic and the 27 SRAMs
``fabric_clk``  ``ahb_hclk``  west   1,250 ps  37.5 ps, 8 ps  AHB slave and registers
both, shift     same ports           10 ns     300 ps, 8 ps   Scan shift and capture
==============  ============  =====  ========  =============  ===========================

The two functional clocks are asynchronous to each other. Every path between them passes a two-flop
synchronizer or carries data that a synchronized request qualifies, and each is bounded to one core
period with hold dropped. The fabric reset's delayed clear needs 714 ps plus three core periods to
be less than four fabric periods, so with the fabric at 800 MHz the core clock must be above 700
MHz. The core clock pin is near the middle of the north edge and drives a balanced tree, and the
fabric clock drives a small tree in the west strip.

The next table gives the clock arrival at the registers and at the SRAMs' clock pins, from the
block's clock pin, at each corner. ``scripts/clock_figures.tcl`` times it on the final database and
its extraction with the functional constraints, one corner a session. An arrival is taken midway
between its early and late value, as sign-off measures it, and clock gates are left out. Skew is the
spread from the earliest to the latest register. The last column is the port registers' largest
distance from the mean arrival, which the plan (Clock tree) bounds to 35.7 ps, 5% of the core
period.

.. include:: tables/clocks.rst

The insertion delay is what the chip's clock tree must balance at the block's clock pins against the
registers of the neighbours (see Port budgets). All three corners use the flow's one extraction of
the block.

Resets
======

Each reset pin can be used alone, and no port accepts a transfer while the logic behind it is in
reset. ``core_rst_n`` may change at any time and must stay low for at least three core clocks. It
passes two synchronizing flops and one more flop, so the core enters and leaves reset three or four
core clocks after the pin. ``ahb_hresetn`` must be asserted and released synchronously to
``ahb_hclk``, as AMBA asks, and is timed as an AHB input. The pass-through has no reset.

=================  ================================================  ===================================
Ports              Core reset alone                                  Fabric reset alone
=================  ================================================  ===================================
``rq_ready``,      Low in every clock in which the core is in        Go on as before. A commit that the
``l2_fill_ready``  reset, from a flop of their own, and then         core has not yet captured is
                   through the 256-clock init sweep and the reload   dropped, and the input reopens with
                   of the committed set. ``rq_ready`` then rises if  the old set.
                   the committed ``enable`` is 1, and
                   ``l2_fill_ready`` one clock after it.
``tw_valid``,      Fall as the reset starts, which abandons any      Go on as before
``l2_req_valid``,  transfer in progress and any dirty scan.
``ds_valid``       ``ds_valid`` stays low through the init sweep.
``pt_out_*``       Untouched                                         Untouched
``ahb_*``          Untouched. A ``COMMAND`` or ``SNAPSHOT`` written  No write is taken in reset. Every
                   during the core reset completes at once and is    transfer after it waits until the
                   carried out once the core runs, and a commit      staging and committed copies are
                   written then is taken with the reload.            cleared, once the core's commit
                                                                     acknowledge is low and four
                                                                     ``ahb_hclk`` clocks have passed
                                                                     since the reset was asserted. A
                                                                     reset held for four clocks or more
                                                                     with no commit in flight leaves no
                                                                     wait. Staged registers then read 0,
                                                                     and counter registers read 0 until
                                                                     the next snapshot.
=================  ================================================  ===================================

A quad or fill taken in the clocks between the pin falling and the core entering reset is lost with
the rest of the core's contents. The first quad after a core reset misses, because every page entry
was written invalid, and a fill taken in the first clock of ``l2_fill_ready`` is counted as
unexpected. The L2 side of the ``l2_`` link must be reset with the core, so that no fill for a request
made before a core reset arrives after it. With ``scan_mode`` at 1 the core reset is held off, and the
pin reaches only its synchronizer. The handshakes that a reset of either side ends are given in the
interface specification, Resets.

Port budgets
============

Every input and output is timed against its clock with an external delay that is a share of the
period (``constraints/func.sdc``). The delays count from the mean clock arrival at the block's
registers, and the block keeps the rest of the period less the uncertainty. For the chip level this
means that a neighbour's register is taken to be clocked at the block's mean arrival, and a
difference between the two comes out of the budget on one side.

=================  ================================  =====  ======  ========================  =========
Interface          Ports                             Edge   Clock   Outside the block         Min delay
=================  ================================  =====  ======  ========================  =========
Raster requests    ``rq_*``                          north  core    40%, 285.6 ps             0
Translated writes  ``tw_*``                          south  core    40%, 285.6 ps             0
L2 and dirty scan  ``l2_*``, ``ds_*``                east   core    55%, 392.7 ps             0
Pass-through       ``pt_in_*``, ``pt_out_*``         west,  core    50%, 357 ps               0
                                                     east
AHB-Lite slave     all ``ahb_*`` but ``ahb_hclk``    west   fabric  50%, 625 ps               0
Test control,      ``scan_en``, ``scan_mode``,       west   core    50%, 357 ps               0
chains 0 to 15     ``scan_in``, ``scan_out`` [15:0]
Chain 16           ``scan_in[16]``,                  west   fabric  50%, 625 ps               0
                   ``scan_out[16]``
Core reset         ``core_rst_n``                    north  core    714 ps to the first flop  no hold
=================  ================================  =====  ======  ========================  =========

In shift mode every port, the core reset included, has 50% of the 10 ns shift period (5,000 ps).

Hold assumption
---------------

The minimum delay of every input is 0 from the mean clock arrival, and neighbour blocks must keep
it. An input may change no earlier than the mean clock arrival at the block's registers, so a
neighbour whose clock arrives earlier must make up the difference in its own clock-to-output and
wiring. The outputs promise the same to their receivers, with a minimum delay of 0. The data of an
input reaches its first register through little more than its port buffer, so holding port data at
FF took hold buffers inside the block, counted here by the pin that each chain of buffers ends on.

.. include:: tables/hold_buffers.rst

Each hold buffer is counted once, by the first pin past its chain of hold buffers, and a stage
counts only the buffers that its hold repairs added and that still stand at its end, so the rows
add up to the totals. The tables of release 1.0 counted otherwise, and their rows did not add up.

A neighbour that guarantees more than 0 would let a later layout save port-data buffers, once the
minimum delay in ``constraints/func.sdc`` says so.

The block keeps a hold margin for a chip-level analysis that times it flat with its neighbours,
where clock arrivals and parasitics at the block's edge can differ from the block's own, and where
hold inside a block has read 4 to 6 ps worse than the block alone. The ECO stage repairs hold at FF
to 7 ps in both modes. Sign-off run S22 read +10.8 ps at FF in both modes on R34, the layout of
release 1.2, where the ECO stage read +11.2 ps. The SRAMs' inputs, whose timing view is
typical only and derated by 10%, get the same margin. Such an analysis should still check hold
inside the block again.

Power
=====

The block runs from one supply, VDD and VSS, and is timed for 1.4 GHz at the slow corner (SS,
0.63 V, 100 C). Sign-off measures power on the testbench's workload run at the typical corner. It
measures the static drop of each rail from the block's M9 straps with ideal supplies, against 3% of
the 0.7 V nominal (21 mV). The flow's own analysis of the same layout runs at the slow corner's
0.63 V without the workload's activity and reads higher (last column). Sign-off's figures are the
ones that count.

.. include:: tables/power.rst

The SRAM macros make most of the power, and their power is only what their views and the sign-off
configuration state, so power and drop are estimates. At 331.0 mW and 0.7 V the block draws about
473 mA (sign-off run S22).

In sign-off run S22 the block used 64% of the 3% on VDD, at the middle part of the replay buffer,
and 76% on VSS, at a dirty-mask bank of the east column. In a hierarchy the drops of the levels add,
because the block's figure is measured from its M9 straps as if they were ideal. A chip that holds
its cells to 3% must therefore either feed the M9 straps with almost no drop of its own, or give the
block a smaller share, which then needs more metal in the block's grid.

Scan
====

Every flop of the block except the synchronizers' flops is a scan flop on one of 17 chains, stitched
by location after the first global placement and put in the order of their clock leaves once the
clock tree stands, so the chains' first and last flops are those of the final layout's chain file.
The SRAMs are not scanned. Chains 0 to 15 run on
``core_clk`` and chain 16 on ``ahb_hclk``, and all their ports are on the west edge (see Pins). The
PDK's scan flop has only an inverting output, so a chain of odd length inverts its data.

.. include:: tables/scan.rst

=============  ============================================================
Setting        Test mode
=============  ============================================================
``scan_mode``  1 for the whole of test. It holds the core reset off.
``scan_en``    1 to shift and 0 to capture. It drives the test enable of
               every clock gate, and it is a timed input at the shift clock
               with 50% of the period outside the block.
``core_clk``,  Both carry the 100 MHz shift clock (10 ns), with 300 ps of
``ahb_hclk``   setup uncertainty.
Crossings      The functional bound of one core period stays on the paths
               between the clocks. No chain crosses between them.
=============  ============================================================

In functional use ``scan_mode`` and ``scan_en`` must both be held at 0, which the functional
constraints assume by case analysis. The chains exist in the placed netlist only, and ``scan_out``
is tied to 0 in the RTL, so a simulation of the chip on the block's RTL sees no chain.

Rate
====

At five lanes and 1.4 GHz the block takes five quads a clock, so 5 x 4 x 1.4e9 = 28 Gsamples/s. The
raster backend writes 44.8 Gsamples/s, which needs eight lanes. This block has five because of the
size of a lane, measured at eight lanes in runs R01 and R02 and at four to seven in runs R03 to R06
(see the run list). Each lane costs about 7,700 synthesized and 9,000 placed cells, eight lanes
placed 111,234 cells without taps, and five came nearest the planned 80,000. One block at five lanes
therefore gives 62.5% of the backend's rate.

The lane count is the parameter that a derivative changes for rate. It is ``LANE_COUNT`` in
``rtl/vpt_pkg.sv``, which the top's ``LANES`` and the flow both take, and the interface allows 4 to
10. The pins of the north and south edges, the outline and the cell count all grow with it, so a
derivative at eight lanes needs its own layout, and these tables regenerated from it.
