=================
bazaar-vpt plan
=================

The design
==========

``vpt`` is the shadow-map virtual page table of one raster backend. The
backend hands it up to L depth quads a clock (L is five in the built block),
each at a level-0 texel position in one of eight views. Every lane picks a
clipmap level from the distance to its view's origin, forms a virtual page and
looks the page up in one of eight direct-mapped page-entry banks. Hits leave
on the south port with a tiled physical address. Misses fetch the page-table
entry from L2 and park their quads in a replay buffer until it returns. Every
quad that leaves marks its tile dirty, and a dirty scan streams the marks out
at the end of a pass. A 1,024-bit color bus crosses the block in two clocks.

The block runs at 1.4 GHz, because the backend writes 44.8 Gsamples/s and a
clock of eight quads carries 32 samples. Five lanes are what the cell budget
allows (see Size), and they give 62.5% of that rate. It is one flat level,
``vpt``. The lanes meet in the coalescer and the miss table every clock, so
any split into lane partitions would put the tightest loop on a boundary.
Because there is no level below it, flat timing across a hierarchy does not
apply here, and sign-off times the whole block flat in every run. What the
ports and registers do is given in the bazaar-vpt interface specification, and
this plan says how the block is built and laid out.

Lookup pipeline
===============

A hit passes ten register stages, S0 to S9, and leaves on the edge after S9,
so the hit latency is 10 clocks, which is the limit. There is no spare stage,
and each crossbar has a stage of its own.

=============  ==============================================================
Stage          Work
=============  ==============================================================
S0 accept      Plain input register under the lane's pins
S1 origin      The view's origin and bias are selected, and the borrows of the
               low 12 bits of ``x - ox`` and ``y - oy`` are formed
S2 distance    Subtracts of the high 12 bits in both directions with a
               prefix carry, the bit length of their OR, and the level
               before the bias
S3 page        Bias, clamp, the shifts to u, v, px and py, and the virtual
               page, bank, index, tag, quad offset and dirty region
S4 coalesce    Equal pages across lanes are merged and the lowest lane leads.
               Leaders that share a bank are found.
S5 request     One leader per bank crosses the request crossbar, and its
               address reaches the SRAM. A fill write takes this slot.
S6 read        SRAM read. The page is compared with the live miss entries of
               its bank.
S7 check       Tag and residency check. The S6 compare is completed with the
               entry this bank allocated in the previous clock. A miss
               allocates the bank's reserved entry. A lookup waits here while
               its page's entry drains.
S8 respond     Response crossbar back to the lanes. Missed quads go to the
               replay staging.
S9 address     Tiled address and output register
=============  ==============================================================

The bit length of the larger distance equals the bit length of the OR of both
distances. A level above 0 needs a bit length above 12, so only the high 12
bits of each distance decide the level before the bias. S1 forms both
borrows out of the low 12 bits on each axis (``x - ox`` and ``ox - x``), and
S2 subtracts the high bits in both directions, keeps the one without a borrow
out, and encodes one 12-bit word. With both borrows, a quad exactly 4,096
texels below its origin, whose low bits equal the origin's, gets the right
level. We split S1 to S3 this way after placement (run R04) showed that the
origin select and a full 24-bit subtract in one stage could not meet 714 ps.

The crossbars carry page numbers only, L by 17 bits in and L by 14 bits out,
and the quads' data stays in its own lane column.

Back-pressure is one stall signal. It is registered at each source
(``tw_ready``, bank conflicts, fill writes, full tables and buffers, mark
room) and reaches S0 to S6 as clock-gate enables one clock after the cause,
one gate per lane and stage. Because the stall is late, we keep one rule
everywhere: a stage never needs a resource that was not reserved for it one
clock earlier. S7 can hold its own lookup while it waits for a reservation or
a draining entry, and S8 then takes a bubble. S8, the replay staging and the
output go on draining while the front is stalled. The output stage holds two
quads per lane, and ``rq_ready`` is a registered prediction with room for one
more quad in each lane.

Misses, fills and replay
========================

Every page maps to one bank, and each bank takes one lookup a clock, so all
lookups of a page pass one bank's S5 to S7 in arrival order. The miss check is
therefore done per bank. In S6 the page is compared with the entries of its
bank, which at eight banks and 16 entries is 128 compares of 19 bits a clock,
the widest compare in the block. S7 completes it with the one entry that its
bank allocated in the previous clock, so a miss allocated in one clock blocks
its duplicate in the next, and a held lookup repeats the compare every clock.

Each bank keeps one free entry reserved for itself, so S7 allocates without a
search and two banks can allocate in one clock. A free list refills one
reservation a clock, first to a bank whose S6 or S7 lookup may allocate. When
no entry is free, the refill moves the reservation of a bank that has nothing
to allocate to a bank that waits for one, so all 16 entries can be live at
once. A possible miss in a bank without a reservation can reach S7, but it
waits there until a reservation comes, and S6 raises the stall a clock ahead
of that wait, so no later lookup enters the held S7. The same rule covers
replay room. A transfer whose misses could need more staging room than is
free stalls the front one clock early.

An entry sends one L2 request, with its index as the id. Lookups of its page
that come before the fill join its replay list. Each entry counts the quads
that joined it and have not yet left or been dropped. The fill writes the bank
word through the bank's S5 slot and is also kept in the entry, and from then
on the entry takes no more joins. A later lookup of the page waits in S7 until
the count is zero and then goes on as a hit. The entry's quads, and the lookup
that waited, take ``ppage`` and ``resident`` from the entry and not from the
bank word, because a fill of another page can overwrite a shared word in the
meantime. The entry is freed when its count is zero after the fill.

The replay buffer holds 64 quads of 192 bits (depths, coverage and position
in the page) across three 64 by 64 register files, written one quad a
clock. A replayed quad takes the lowest free lane, so its arrival lane is not
kept. The list links are flops. After the fill the entry's quads drain in
list order, one a clock, each into a free lane of the output. When no lane has
been free for four clocks the front stalls one clock to make one. The wait of
a lookup behind a draining entry is at most 64 quads, which gives the bound on
a streaming page in the interface specification, Output, order and rates.

Dirty marking and scan
======================

A quad posts its mark when it leaves on ``tw_``, not earlier, so the marks
describe exactly the writes that went out. The mark is a masked write into
dirty bank ``ppage[3:0]`` at word ``ppage[10:4]``. One transfer can put eight
marks into one bank, which writes one word a clock, so the marks first enter
a merging buffer of 2L pages for each half of the banks (banks 0 to 7 west,
8 to 15 east). A mark to a page already in the buffer is ORed in. Each
buffer takes the marks of two pages a clock and writes one masked word a
clock, and ``mark_room`` falls unless the next transfer is sure to fit, which
holds the output. With rasterized traffic a transfer touches one or two pages,
so the marks merge and the buffer rarely fills. A full crossbar from every
lane into every entry would have cost about 30,000 cells, twice the unit as
built.

The two columns of banks are placed about 250 um apart, so each column has its own
input registers (enables, address, data and mask) placed beside it, and the
sweep is registered there too. During a scan each column also picks its own
lowest non-zero mask into a register beside it, so one 64-bit mask a column
crosses the die instead of all 512 read bits. The scan's beats leave through
a two-entry output stage, which holds with muxes rather than clock gates,
so ``ds_ready`` loads only that stage and meets no early gate clock.

A scan first closes the input and waits until every accepted quad has left and
no miss entry is live, then empties the merging buffers and walks the 2,048
pages, one word of all sixteen banks at a time. A word takes five clocks
(read, fetch, examine, pick, send) and two more for each bank with a non-zero
mask, because the pick and the send take turns so that the send's decision
never reaches the far column in the clock it is made. A mark can therefore
never meet the scan's clear on a word, and the banks need no merged
mark-and-clear write. An empty scan takes 643 clocks, from the edge after the
drain ends to the edge that takes its beat.

Registers and crossings
=======================

The registers sit behind an AHB-Lite slave on the fabric clock. Software
writes a staging copy and then ``COMMIT``. The fabric copies the staging copy
into a committed copy and raises the commit request. The committed copy stays
still until the core has taken it, so staging writes never wait. The core
closes its input, drains, captures the committed copy into its live copy,
acknowledges and reopens. After a core reset the core asks for the committed
copy on the same crossing, never for the staging copy, so values that were
written but not committed do not reach the core.

Commit, command and counter snapshot each cross as a four-phase request and
acknowledge through two-flop synchronizers, and both ends are idle in reset.
Each domain synchronizes the other's reset and ignores the handshakes while
the other side is in reset, so a reset of one side never commits defaults. A
``COMMAND`` or ``SNAPSHOT`` written while the core is down completes at once
and waits in the fabric until the core runs, and one that a core reset cut
before the core took it waits there again. The core takes a command request
only after it has seen the request low since its reset, so a stale request
from before a short reset is acknowledged without being carried out. A commit
in flight ends when the fabric sees the core reset, and the reload after the
reset takes its set from the committed copy. A fabric reset clears the staging
and committed copies only once the commit acknowledge is low and four fabric
clocks have passed, which keeps a capture already under way from reading a
mixture of old and default values. The AHB slave inserts wait states until
that clear.

The data buses that cross (the committed copy into the core, the counter
snapshot into the fabric) are held still from before their request until
after the acknowledge. We bound them with a data-path-only maximum delay of
one core period (714 ps) instead of declaring them false, because the
receiving side samples them at least two of its own clocks after the request
arrives. The same bound covers the request and acknowledge bits into the
first synchronizer stage.

Clocks, resets and modes
========================

==============  ===============  =========  ====================  ============
SDC clock       Port             Period     Uncertainty           Domain
                                            (setup, hold)
==============  ===============  =========  ====================  ============
``core_clk``    ``core_clk``     714 ps     21.5 ps, 8 ps         all but the
                                                                  registers
``fabric_clk``  ``ahb_hclk``     1,250 ps   37.5 ps, 8 ps         AHB slave
                                                                  and registers
both, shift     same ports       10 ns      300 ps, 8 ps          scan shift
==============  ===============  =========  ====================  ============

The two functional clocks are asynchronous. Setup uncertainty is 3% of the
period in every case.

There are two modes, ``func`` and ``shift``, each with its own SDC. In
``func``, ``scan_mode`` and ``scan_en`` are 0 by case analysis. In ``shift``
only ``scan_mode`` is set, to 1, and ``scan_en`` is a timed input at the
shift clock, because sign-off rejects an inserted enable that holds one value
in every mode. Both clock ports carry the 100 MHz shift clock in ``shift``.

``core_rst_n`` passes two plain core-clock flops on both edges and then a
third flop, whose output is the synchronous reset of every core flop, timed as
ordinary data. Synchronizing the assertion too means a reset can no longer
land between two edges and tear an SRAM or register write. ``rq_ready`` and
``l2_fill_ready`` are closed by a flop of their own, loaded from the
synchronizer on the same edge as the reset flop, so they never wait for the
reset tree. Both ports also stay low through the sweep and the reload, because
their ready terms are held low there. ``scan_mode`` holds the core reset off
in test, so the pin reaches only the synchronizer in every mode.
``ahb_hresetn`` is asserted and released synchronously to ``ahb_hclk`` by the
system, as AMBA asks, so the fabric uses it directly and it is timed as an AHB
input. The pass-through has no reset.

Memories
========

===============  ========================  ======================  =====  ============  ==========
Use              Organization              PDK macro               Count  Size (um)     Area (um2)
===============  ========================  ======================  =====  ============  ==========
Page-entry bank  256x64, single port       ``fakeram_256x64``      8      16.72 x 42.0  5,618
Replay buffer    64x64, 1R1W               ``fakeregfile_64x64``   3      8.36 x 28.0   702
Dirty bank       128x64, 1R1W, bit mask    ``fakeregfile_128x64``  16     8.36 x 33.6   4,494
Total                                                              27                   10,815
===============  ========================  ======================  =====  ============  ==========

Each macro sits behind a wrapper, and the project keeps its own behavioural
models of the three, with the PDK's module and pin names. The PDK's own
models have other ports or OR their writes. Our models read one clock after
the address, and a read and a write of one word in one clock return the old
word. The macros' timing views are typical only, so sign-off derates them by
10%, and every figure that rests on them is an estimate.

The macros' Liberty asks 50 ps of hold on their 3,322 input pins (592 on the
banks, 426 on the replay buffer and 2,304 on the dirty banks). We count two
hold buffers a pin in the cell budget, and clock the SRAMs slightly early
where the read path has room.

Size
====

The flops come mostly from quad data moving through ten stages in every lane.

=====================================================  =========
Flops at eight lanes                                   Count
=====================================================  =========
Depths and coverage, 132 bits x 10 stages x 8 lanes    10,560
Address and page fields, about 40 bits x 10 x 8        3,200
Second output quad, 168 bits x 8                       1,344
Pass-through, 2 x 1,025                                2,050
Merging buffers, 2 halves x 16 pages x 75 bits         2,400
Miss table, replay links and replay staging            1,300
Staging, committed and live copies, counters           1,800
Coalescer, crossbar registers and control              1,300
Total                                                  about 24,000
=====================================================  =========

The lanes and their share of the merging buffers come to about 2,300 flops a
lane, so ``LANES`` from 4 to 10 spans roughly 15,000 to 29,000 flops. The
eight banks and all 27 macros stay at full size at any lane count.

We take the planned 80,000 placed cells and fill in the rest from the flops.

===========================  ========  ================  ==========
Cells                        Count     Area each (um2)   Area (um2)
===========================  ========  ================  ==========
Scan flops (``SDFHx1``)      24,000    0.365             8,748
Clock gates                  200       0.262             52
SRAM hold buffers            6,644     0.073             484
Clock tree buffers           1,200     about 0.10        120
Logic                        47,956    about 0.10        4,796
Total                        80,000                      about 14,200
===========================  ========  ================  ==========

The first synthesis replaced this estimate. At eight lanes it gave 93,133
cells and 111,234 placed cells without taps (run R02), about 40% over the
plan, because repair and port buffers add more than we assumed. Trial
placements at four to seven lanes (runs R03 to R07) cost about 7,700
synthesized and 9,000 placed cells a lane, and five lanes come nearest 80,000
with 82,119 placed cells, so ``LANE_COUNT`` in the package, and with it
``LANES``, is 5. The clock tree and the hold buffers then add about 14,000
cells (run R08), most of them hold buffers on scan inputs and port data. The
locked limit is 160,000 cells, twice the plan, because synthesis settings
alone move the count by half. One sign-off run fits about 110,000 cells on our
machine, so CI fails when a synthesized netlist has more than that.

Floorplan
=========

The outline is a rectangle of 1.6 to 1 with its long side east to west, at a
starting utilization of 60% for cells and macros together:

.. code-block:: text

   area   = (10,815 + 14,200) / 0.60  = 41,690 um2
   height = sqrt(41,690 / 1.6)        = 161.4 um  ->  598 rows of 0.27 um = 161.46 um
   width  = 1.6 x 161.46              = 258.3 um

At RTL freeze (run R13, five lanes) the synthesized cells cover 11,021.6 um2
by their footprints and the macros 10,814.5 um2, which gives the frozen
outline:

.. code-block:: text

   area   = (11,021.6 + 10,814.5) / 0.60            = 36,393 um2
   core   = 242.622 x 150.120 um (rows and sites)  = 36,422.4 um2, 60.0%
   die    = 246.942 x 154.440 um (2.16 um margin)  = 38,137.7 um2

The core's aspect is 1.616, since its width and height are rounded to the
grid step of 2.16 um that rows, sites and M4 tracks share. The floorplan stage
keeps this outline whatever a later netlist needs, and reports the cell area
it measures and the utilization that results.

.. code-block:: text

   +-----+---------+----------- north: rq_ pins over the middle ---------+---------+-----+
   |     |         |   lane front ends S0 to S4, coalescer               |         |     |
   | pt  | D0  D1  |        +---------------------------+                | D8  D9  | pt  |
   | in  | D2  D3  |        |  B0  B1  |  B2  B3        |  replay        | D10 D11 | out |
   |     | D4  D5  | lanes  |----------+----------------|  miss table    | D12 D13 |     |
   | ahb | D6  D7  |        |  B4  B5  |  B6  B7        |                | D14 D15 | l2  |
   | regs|         |        +---------------------------+                |         | ds  |
   |     |         |   output stages S8 and S9, replay read              |         |     |
   +-----+---------+----------- south: tw_ pins under the middle --------+---------+-----+

The page-entry banks form a cluster of two rows of four at the centre, in
pairs placed MY and R0 so that both banks of a pair face one shared channel.
With 14 um channels the cluster is 2 x 47.4 + 14 = 108.9 um wide and
2 x 42 + 14 = 98 um high, which leaves 63 um of height for the north and
south lane bands. The coalescer sits just north of the cluster, so the
crossbars are short. The replay buffer and the miss table sit east of the
cluster, between it and the L2 port. The dirty banks are placed in two
columns of four MY/R0 pairs against the west and east strips, 30.7 um wide,
with their merging buffers in the pair channels. Two pairs are placed against
the south edge of the core and two against its north edge, which leaves a
band of 11.8 um at mid-height where M2 and M4 cross the columns. Only marks
(page and region, 17 bits a lane) travel to them, and each column picks its
own mask for the scan, so one mask a column crosses the die. The replay
buffer's three parts are placed half a channel apart for the same reason.
Stacked edge to edge, they closed M2 and M4 over 84 um.

Every channel that holds cells is at least 14 um wide, or gets its taps from
our own script, because the stock tap step leaves narrower rows untapped.
Macros are placed R0 or MY only and never turned, since their pins are M4
shapes.

The pass-through's first stage is a column of flops in the west strip and its
second a column in the east strip. ``pt_in_data[i]`` and ``pt_out_data[i]``
sit at the same height, so each wire runs straight across, on M6 over the
macros and on M4 between them, spread over the full height. It takes about
half of M6 across the dirty columns, where M6 is the only horizontal layer,
and crosses the lane crossbars at right angles, leaving them M5 and M7. The
M6 straps of the grid are therefore 0.16 um wide, the narrowest wide width
that the rules allow.

Pins
====

Pins on the north and south edges are on M5, one on every second track
(0.096 um), so these edges take about ten pins per um. Pins on the east and
west edges use the horizontal layers M4 (the pass-through) and M6. The table
counts the pins at five lanes, and the spans are those of layout R17.

=======  ==========================================  ======  ==============
Edge     Groups                                      Pins    Span
=======  ==========================================  ======  ==============
North    ``rq_`` (184L + 1), ``core_clk``,           923     about 89 um,
         ``core_rst_n``                                      centred
South    ``tw_`` (169L + 1)                          846     about 87 um,
                                                             centred
East     ``l2_`` (176), ``ds_`` (78), ``pt_out_``    1,279   full height
         (1,025)
West     ``pt_in_`` (1,025), ``ahb_`` (88),          1,149   full height
         ``scan_`` (36)
Total                                                4,197
=======  ==========================================  ======  ==============

Each lane's pins on the north and south edges are grouped over that lane's
column. Pins, macros, blockages and the grid are placed by scripts that find
objects by query and derive positions from these rules.

Power grid
==========

The grid has rails on M1 and M2, straps on M5 and M6 over the logic and the
macros (whose supply pins are M4 stripes), and straps on M7, M8 and M9. M8
and M9 carry power only, and the block's supply pins are its M9 straps, where
the chip grid feeds it. The block is one level, so it has the whole drop limit
of 3% of 0.7 V, 21 mV per rail, measured from those pins.

The macros draw 8 x 3 mW + 19 x 4 mW = 100 mW at full clock. We took the cells
as another 100 mW for the budget, so the block would draw about 200 mW, or
286 mA at 0.7 V. The workload run of sign-off run S2 measured 330.9 mW, most
of it in the macros, and the integration notes (Power) give its parts.

==================================  ===============
Part of the grid                    Drop budget
==================================  ===============
M8 and M9 straps                    6 mV
M5 to M7 straps and their vias      7 mV
M1 and M2 rails, vias to M4 pins    8 mV
Total                               21 mV
==================================  ===============

The dirty columns draw the most per area (16 x 4 mW in two narrow strips), so
the M5 and M6 straps over them are at least as dense as over the cluster.
Every macro also gets M5 straps of its own at a 2.16 um pitch, because the
core's 5.4 um pitch can leave an 8.36 um register file with one strap per net,
or none that a via fits on.

Each replay file draws the most current per macro area in the block. The core
M7 pitch of 10.8 um put one VDD strap and no VSS strap over each file, so its
ground current ran along the thin M6 straps, and sign-off run S2 on layout R17
read 3.03% on VSS there. The three files therefore get two M7 straps per net
of their own (0.288 um at a 4.32 um pitch). The flow's own analysis at 0.63 V
reads 2.84% on VDD and 2.92% on VSS for layout R19 with these straps, against
3.11% and 3.41% for R17.

Clock tree
==========

The core clock enters at the centre of the north edge and is built as a
balanced tree to the core registers (19,353 in layout R17), the clock gates
and 46 SRAM clock pins (one on each bank, two on each of the 19 register
files). The SRAMs hang on the register tree. Port registers on all four edges
must arrive within 35.7 ps of their mean in ``func``, which is 5% of the
714 ps period, and the clock-pin slew must stay under 60 ps at the typical
corner. The tree builder is held to a skew of 20 ps, because otherwise it
trades skew for timing and because routing adds to the skew of the tree. The
fabric clock has a small tree of its own in the west strip.

The clock gates stand at the leaves of the tree. Each of the 83 gates
(one per lane and stage of the pipeline, and those of the pass-through
columns and the dirty unit) is copied once for each cluster of at most 16 of
its registers within 15 um, cut by halving the longer side, and each copy is
placed at the centre of its cluster and drives it directly. The copies take
the gate's clock, enable and test enable, so every register is gated as
before, and they are ``ICGx5`` cells, since an ``ICGx1`` gave over 130 ps of
slew at 18 registers. The tree takes the copies as leaves beside the ungated
registers. Registers of successive stages that stand side by side therefore
share the tree down to its last buffer and differ only in their gates, so
that the derates and the skew between two gate trees no longer reach the
hold between them: in layout R27, with one gate and a tree of its own below
each, launch and capture clocks parted a median 67 ps (FF) from the root on
the register-to-register hold paths, and in R30, with 1,518 copies, 119 ps.
Every gate is copied, because a tree that also held gates with trees of
their own below needed more hold buffers (runs R32 and R33 in the records).

Two things still differ between neighbours. A copy's delay grows with its
load, from 14.9 ps with one register to 22.4 ps with sixteen at FF, and the
halving leaves 253 copies with one register and 791 with four or fewer, so
the worst register-to-register hold paths of R30 launch behind copies of one
or two registers. In the pass-through columns the rows are full, and the
legalizer places 148 of the 156 copies more than 2 um outside their clusters
(19.4 um at most). Both are met in R34 (design review KR-06 and KR-07), and a
later layout can merge small clusters into their neighbours and reserve
sites for the copies in the columns.

Once the tree stands, the scan chains are put in the order of the leaves
(tree buffers and gate copies) that clock their flops, so that a flop shifts
into the next on the same leaf (see Scan).

Scan
====

Every flop but those of the two-flop synchronizers becomes a scan flop, on 17
chains. Chains 0 to 15 run on the core clock and chain 16 on the fabric clock,
and they are stitched by location after the first global placement and put
in the order of their clock leaves once the clock tree stands. The PDK's
``SDFH`` has only an inverting output, so a chain of odd length inverts its
data. Once the tree stands, each chain keeps its flops, its length and its
scan ports with their buffers, and its flops are put in the order of the
leaves that clock them (so its first and last flops can change), the
leaves walked in rows as at placement, so that the flops of one leaf shift
one into the next and the scan path between them needs no hold buffer. Clock
gates are ``ICGx1`` cells in the netlist, and ``ICGx5`` cells with their copies
in the layout, with ``scan_en`` on their test enable, and ``scan_en`` gets a
buffer tree of its own. The SRAMs are not scanned. In
layout R17 a core chain holds 1,208 or 1,209 flops and chain 16 holds 1,081.

RTL freeze
==========

The RTL is frozen at commit ``1c19d1f``, the RTL of run R13. A later RTL change
needs a reason from a report, a review or a failing test, and a change to the
architecture also gets a row in the design review.

Flow
====

Every stage saves its result under ``build/vpt/``. Synthesis runs the script
in ``tools/``, and each stage after it is a Tcl script of our own.

=======================  ======================  ===============================
Stage                    Script                  Database
=======================  ======================  ===============================
Synthesis                ``tools/synth.tcl``     ``synth/vpt.v``
Floorplan                ``flow/floorplan.tcl``  ``1_floorplan.odb``
Power grid               ``flow/pdn.tcl``        ``2_pdn.odb``
Scan flop swap           ``flow/scan_swap.tcl``  ``3_scan.odb``
Placement                ``flow/place.tcl``      ``4_place.odb``
Clock tree               ``flow/cts.tcl``        ``5_cts.odb``
Global route             ``flow/grt.tcl``        ``6_grt.odb``
Detailed route           ``flow/route.tcl``      ``7_route.odb``
Fill and finish          ``flow/final.tcl``      ``8_final.odb``, DEF, GDS
ECO                      ``flow/eco.tcl``        ``9_eco.odb``, DEF, GDS
=======================  ======================  ===============================

Placement does global placement, chain stitching by location, detailed
placement and repair. The clock tree stage copies the clock gates to the
leaves, builds the trees, hangs the SRAMs on the register tree, puts the scan
chains in the order of their clock leaves and repairs. The ECO stage repairs the routed block on the final
stage's extraction and routes the changed nets again, and its layout is the
one that is handed off and signed off. ``flow/tech.tcl`` sets up the
technology for every stage. It reads LEF and Liberty from the PDK at build
time, sets the layer RC, and reads the cell lists (don't-use, clock, hold,
tie, filler and Vt groups), which are made from the PDK at build time and only
tighten it. LVT is unrestricted and SLVT is held to 35% of cells. Signals
route on M2 to M7, since M1 holds the cells' pins and rails. make reruns a
stage only when its inputs' content changes.

Stage margins
-------------

Each stage before sign-off repairs setup to a margin, which is what its timing
is expected to lose by sign-off, and its WNS less that margin must stay within
20 ps of the sign-off WNS. The margins were first derived from layout R18,
which sign-off run S3 timed at +15.8 ps at SS, with no margin for hold.
Release 1.1 set the margins of global route and the ECO stage anew and gave
hold a margin there, and release 1.2 set the global-route hold margin to 9 ps.
The margins as built, with the reasons that ``flow/settings.tcl`` gives:

==============  ============  ===================================================
Stage           Margin        Reason
==============  ============  ===================================================
Placement       20 ps setup   Ideal clocks on Steiner wires, so the tree, the
                              detours of routing and the hold buffers are still
                              to come. R18 placed at +50.6 ps and lost 35 ps by
                              sign-off, and the later stages repair part of that.
Clock tree      0 ps setup,   R18 read 14 ps below sign-off after the tree,
                0 ps hold     because global routing repairs again. Hold is
                              repaired again after global routing.
Global route    10 ps setup,  The layer RC fitted to the worst paths' nets made
                9 ps hold     the routed block read 11.3 ps (R25) and 8.3 ps (R26)
                              under the stage's setup WNS. With the clock gates at
                              the leaves the routed block read hold 6.8 ps (R29)
                              and 3.0 ps (R30) under global route, so 9 ps keeps
                              it met before the ECO stage.
ECO             2 ps setup,   The routed block is timed on its own extraction and
                7 ps hold     read setup 1.0 ps (R20) and 0.8 ps (R24) better than
                              sign-off. Hold keeps 5 ps beyond the uncertainty for
                              a chip-level analysis, and 2 ps for the flow reading
                              hold better than sign-off.
==============  ============  ===================================================

RC correlation
--------------

The layer RC used before routing must agree with OpenRCX extraction of the
routed block. On the 2,000 worst setup paths the mean path-delay error must be
within 3% and no path may be off by more than 10%.

Protocol models
===============

The miss and replay rules are model-checked before their RTL is written, in
two small Murphi models. One covers the L2 messages and the other the
pipeline from S4 to S9 cycle by cycle, with the miss table, reservations,
replay lists and counts, fill writes and stalls. The models, what they leave
out and their results are kept together under ``model/``, and every
counterexample becomes a stimulus file in ``tests/cases/``.

Both models pass. They settled these rules, which the RTL follows:

* Every hold in S7 is predicted while the lookup is still in S6, because the
  stall closes S6 one clock late. S6 raises the stall when its page matches a
  filled entry with quads still out, when it matches nothing and its bank has
  no reservation (or S7 is using it this clock), and when the quads that may
  join next clock would not fit in the replay buffer.
* The output stage raises the stall while it holds two transfers, not only
  while ``tw_ready`` is low.
* The bank word is read only when S5 moves to S6, and a frozen S6 keeps what
  it read. The fill write uses the S5 slot in a frozen clock, and no lookup
  joins the entry after that edge.
* A miss-table match wins over a hit in the bank word, and a lookup that
  matched a filled entry takes the entry's translation (design review, SR-1).
* A held lookup keeps its match and copies the translation once the entry is
  filled. An entry is freed on the edge after a clock in which it is filled
  and its count is zero, and a freed entry is reserved again one edge later at
  the earliest.
* L2 returns exactly one fill per request. A fill whose id names no waiting
  entry is dropped and counted.

The models leave out the front end before S5, residency and drops, the pair of
entries in one fill, request back-pressure in the pipeline model, dirty marks
and resets. Those are left to the testbench runs under Verification.

Verification
============

The reference model and the self-checking testbench are written from the
interface specification. The testbench runs the following, each with its own
seed. Runs that have hits without bank conflicts print
``hit_latency_cycles``, and sign-off takes the largest.

==================  ===========================================================
Testbench run       Covers
==================  ===========================================================
``workload``        Sustained rasterized hits on every lane, the throughput and
                    latency figures, and the activity for power
``miss_order``      Misses and replay order, eight distinct misses in one
                    transfer, non-resident pages, unexpected fill ids, and the
                    stimulus files from the protocol models
``hot_page``        A page that keeps streaming after its miss
``bank_conflict``   Transfers whose pages share banks
``backpressure``    ``tw_ready`` low for many clocks with misses pending, and
                    L2 request back-pressure
``table_full``      16 live misses, a full replay buffer, and two tables' worth
                    of distinct misses
``dirty``           Eight marks into one dirty bank, scans, and scans requested
                    during traffic and during a scan
``levels``          Quads at every level, view and bias
``commands``        Commit and invalidate during traffic, a staging write right
                    after a commit, snapshots
``core_reset``      Core reset alone in mid-traffic, with ``rq_valid`` and
                    ``l2_fill_valid`` high, the first quad when ``rq_ready``
                    rises, and color writes through the reset
``fabric_reset``    Fabric reset alone during a commit and during a snapshot,
                    and an AHB write and read in the first clock after it
``random``          A seeded mix of all traffic with random back-pressure
==================  ===========================================================

Sign-off also runs the testbench on the netlists, with coverage and mutants.
Our own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset
(``pt_out_valid`` is known two clocks after ``pt_in_valid`` is driven, since
the pass-through has no reset), and an equivalence check of the last routed
netlist against the RTL. Clock-domain crossings, timing in both modes, IR drop
and the physical checks are sign-off's.
