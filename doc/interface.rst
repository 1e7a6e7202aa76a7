=====================================
bazaar-vpt interface specification
=====================================

The block ``vpt`` turns shadow-map depth quads into physical writes. Each
clock it takes up to L quads from the raster backend, picks a clipmap level
and virtual page for each, translates the page through its own page-entry
banks and sends the quads on with a physical byte address. Pages that are not
cached are fetched from the page table in L2, and their quads wait inside the
block until the entry arrives. Every quad that leaves marks its 1 KiB tile
dirty, and software reads the marks back with a dirty scan. A 1,024-bit color
bus passes through the block untouched.

L is the top parameter ``LANES``. It is 5 in the built block and may be set
from 4 to 10. Every number below holds at any L unless it names L.

Ports
=====

Multi-lane fields are packed vectors with lane 0 in the low bits, so lane
*i* of ``rq_x`` is ``rq_x[24*i+23:24*i]``. Within one lane, depth *k*
(0 to 3) is bits ``32*k+31:32*k`` of the lane's 128 bits, and coverage bit
*k* belongs to depth *k*. The block carries coverage and depths through
unchanged and does not look at them.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 11 8 49

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - Core clock, 1.4 GHz, at the centre of the north edge
   * - ``core_rst_n``
     - 1
     - in
     - any
     - north
     - Core reset, active low, asynchronous (see Resets)
   * - ``rq_valid``
     - L
     - in
     - core
     - north
     - One valid bit per lane
   * - ``rq_ready``
     - 1
     - out
     - core
     - north
     - Shared ready of all lanes
   * - ``rq_x``, ``rq_y``
     - 24L each
     - in
     - core
     - north
     - Level-0 texel position of the quad, unsigned
   * - ``rq_view``
     - 3L
     - in
     - core
     - north
     - View (0 to 7)
   * - ``rq_coverage``
     - 4L
     - in
     - core
     - north
     - Coverage of the quad's four texels
   * - ``rq_depth``
     - 128L
     - in
     - core
     - north
     - Four 32-bit depths
   * - ``tw_valid``
     - L
     - out
     - core
     - south
     - One valid bit per lane
   * - ``tw_ready``
     - 1
     - in
     - core
     - south
     - Shared ready of all lanes
   * - ``tw_addr``
     - 36L
     - out
     - core
     - south
     - Physical byte address bits 39:4 of the quad's 16 bytes
   * - ``tw_coverage``
     - 4L
     - out
     - core
     - south
     - The quad's coverage
   * - ``tw_depth``
     - 128L
     - out
     - core
     - south
     - The quad's depths
   * - ``l2_req_valid``
     - 1
     - out
     - core
     - east
     - Page-table read request
   * - ``l2_req_ready``
     - 1
     - in
     - core
     - east
     - L2 takes the request
   * - ``l2_req_addr``
     - 36
     - out
     - core
     - east
     - Byte address bits 39:4 of a 16-byte page-table pair
   * - ``l2_req_id``
     - 4
     - out
     - core
     - east
     - Miss entry (0 to 15), returned with the fill
   * - ``l2_fill_valid``
     - 1
     - in
     - core
     - east
     - Fill of an earlier request
   * - ``l2_fill_ready``
     - 1
     - out
     - core
     - east
     - The block takes the fill
   * - ``l2_fill_id``
     - 4
     - in
     - core
     - east
     - ``l2_req_id`` of the request
   * - ``l2_fill_data``
     - 128
     - in
     - core
     - east
     - Two page-table entries
   * - ``ds_valid``
     - 1
     - out
     - core
     - east
     - Dirty scan beat
   * - ``ds_ready``
     - 1
     - in
     - core
     - east
     - Receiver takes the beat
   * - ``ds_page``
     - 11
     - out
     - core
     - east
     - Physical page of the mask
   * - ``ds_mask``
     - 64
     - out
     - core
     - east
     - Dirty tiles of the page
   * - ``ds_last``
     - 1
     - out
     - core
     - east
     - Final beat of the scan
   * - ``pt_in_valid``
     - 1
     - in
     - core
     - west
     - Color write valid
   * - ``pt_in_data``
     - 1024
     - in
     - core
     - west
     - Color write data
   * - ``pt_out_valid``
     - 1
     - out
     - core
     - east
     - ``pt_in_valid`` two clocks later
   * - ``pt_out_data``
     - 1024
     - out
     - core
     - east
     - ``pt_in_data`` two clocks later
   * - ``ahb_hclk``
     - 1
     - in
     -
     - west
     - Fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - 1
     - in
     - fabric
     - west
     - Fabric reset, active low, synchronous to ``ahb_hclk``
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - 1, 2, 1, 1
     - in
     - fabric
     - west
     - AHB-Lite transfer control
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - west
     - Register byte address
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - west
     - Ignored, every transfer is a 32-bit word
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - west
     - Write data
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - west
     - Low for a wait state
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - west
     - Read data
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - west
     - Always 0 (OKAY)
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - 1 in test
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - Shift enable of every chain
   * - ``scan_in``, ``scan_out``
     - 17 each
     - in, out
     - both
     - west
     - Scan chains 0 to 16

Every functional input is sampled and every output is launched on the rising
edge of its clock. The external share of the clock period at each interface
is fixed as follows.

============================================  ==========  ==============
Interface                                     Clock       External delay
============================================  ==========  ==============
``rq_`` (north), ``tw_`` (south)              core        40%
``l2_``, ``ds_`` (east)                       core        55%
``pt_in_`` (west), ``pt_out_`` (east)         core        50%
``ahb_`` (west)                               fabric      50%
``scan_`` in shift mode                       shift       50%
============================================  ==========  ==============

Links
=====

The ``rq_``, ``tw_``, ``l2_req_``, ``l2_fill_`` and ``ds_`` links follow
one valid/ready rule. A transfer happens on a rising edge where valid and
ready are both high. A valid bit, once high, stays high with its payload
unchanged until its transfer. A ready may change in any clock, whatever the
valid. At the south port ``tw_valid`` can stay low for a clock between two
transfers while the dirty unit makes room for marks (see Output, order and
rates), but it never falls while a transfer waits.

On the two multi-lane links a transfer carries every lane whose valid bit is
high on the transfer edge. Lanes that are low may rise while a transfer is
waiting, and they join it. Lane order is arrival order inside a transfer, so
lane 0 is the oldest quad.

No ready of the block depends combinationally on a valid. ``rq_ready`` comes
from a register, and ``l2_fill_ready`` is low in reset, after it until the
input first opens, and while a fill cannot be written. The block accepts
``tw_ready``, ``l2_req_ready`` and ``ds_ready`` with any timing, including a
combinational path from the valid on the far side.

Translation
===========

Each quad is translated with the live copy of the registers (see Commit,
commands and snapshot). Its view *w* selects the origin (``ox``, ``oy``) and
the bias, which is an unsigned 4-bit value. With ``bitlen(n)`` the bit length
of *n* (0 for *n* = 0, else the index of the highest set bit plus one):

.. code-block:: text

   dx     = |x - ox|        dy = |y - oy|        (24-bit magnitudes)
   level  = min(max(max(bitlen(dx), bitlen(dy)) - 12, 0) + bias, 15)
   u      = (x >> level) mod 128                 v  = (y >> level) mod 128
   px     = (x >> (level + 7)) mod 64            py = (y >> (level + 7)) mod 64

   vpage[18:0] = {w[2:0], level[3:0], py[5:0], px[5:0]}
   bank[2:0]   = {px[1] ^ py[1] ^ level[0] ^ w[0], py[0], px[0]}
   index[7:0]  = {py[4:1] ^ level[3:0], px[5:2] ^ {w[2:0], py[5]}}
   tag[7:0]    = {w[2:0], level[3:0], py[5]}
   region[5:0] = {v[6:4], u[6:4]}

A page is 128 by 128 texels of its own level, 4 bytes each (64 KiB), and a
quad is 2 by 2 texels (16 bytes), so ``u[0]`` and ``v[0]`` take no part in
the address. The page is tiled in 16 by 16-texel tiles of 1 KiB, and the tile
of a quad is its dirty region. The four pages around any point land in four
different banks, because ``{py[0], px[0]}`` differ between them. The triple
(bank, index, tag) determines the virtual page, so two pages that share a bank
word always differ in tag.

Page-entry word
---------------

Each of the eight banks holds 256 words of 64 bits, one page per word at
``index`` in bank ``bank``.

=======  ============  ==========================================
Bits     Field         Meaning
=======  ============  ==========================================
10:0     ``ppage``     Physical page (0 to 2,047)
18:11    ``tag``       Tag of the page held
19       ``resident``  The page has memory behind it
20       ``valid``     The word holds a page
63:21                  Zero
=======  ============  ==========================================

A lookup hits when ``valid`` is 1 and the tag matches. A hit on a word with
``resident`` = 0 drops the quad. Any other lookup is a miss.

Page-table entry and L2 messages
--------------------------------

The page table in L2 holds one 64-bit entry per virtual page, two to a
16-byte pair, at byte address ``TABLE_BASE * 4 MiB + 16 * (vpage >> 1)``.
One request is sent per miss entry:

.. code-block:: text

   l2_req_addr = {TABLE_BASE[17:0], vpage[18:1]}
   l2_req_id   = miss entry, 0 to 15

The fill returns the whole pair. The entry for ``vpage[0]`` = 0 is
``l2_fill_data[63:0]`` and the one for ``vpage[0]`` = 1 is
``l2_fill_data[127:64]``.

=======  ============  ==========================================
Bits     Field         Meaning
=======  ============  ==========================================
10:0     ``ppage``     Physical page
11       ``resident``  The page has memory behind it
63:12                  Ignored
=======  ============  ==========================================

The fill writes ``{valid = 1, resident, tag, ppage}`` into the page's bank
word and is also kept in the miss entry until every quad that waited on it has
left. Fills may return in any order and after any delay.

Output address and dirty mark
-----------------------------

.. code-block:: text

   tw_addr[35:0] = {POOL_BASE[12:0], ppage[10:0], v[6:4], u[6:4], v[3:1], u[3:1]}

So the byte address is ``POOL_BASE * 128 MiB + ppage * 64 KiB + tile * 1 KiB
+ quad * 16``, and ``ppage`` is ``tw_addr[22:12]`` and the region is
``tw_addr[11:6]`` of the same lane. The mark of a quad is bit ``region`` of
the mask of ``ppage``. The masks live in 16 dirty banks of 128 words, the page
in bank ``ppage[3:0]`` at word ``ppage[10:4]``.

Example
-------

View 2 has origin (1,048,576, 1,048,576) and bias 1. ``TABLE_BASE`` is
0x00123 and ``POOL_BASE`` is 0x0045. A quad arrives at x = 1,058,576,
y = 1,045,576 in view 2.

================  ==============================  ===========================
Quantity          Working                         Value
================  ==============================  ===========================
dx, dy            10,000 and 3,000                bit lengths 14 and 12
level             14 - 12 + 1                     3
u, v              x >> 3 and y >> 3, mod 128      98 (0b1100010), 9 (0b0001001)
px, py            x >> 10 and y >> 10, mod 64     9 (0b001001), 61 (0b111101)
vpage             {010, 0011, 111101, 001001}     0x23F49
bank              {0 ^ 0 ^ 1 ^ 0, 1, 1}           7
index             {1110 ^ 0011, 0010 ^ 0101}      0xD7 (215)
tag               {010, 0011, 1}                  0x47
L2 request        {0x00123, 0x23F49 >> 1}         ``l2_req_addr`` = 0x48D1FA4
                                                  (byte 0x48D1FA40)
fill entry        vpage[0] = 1                    ``l2_fill_data[127:64]``
================  ==============================  ===========================

Say the fill carries 0x0000_0000_0000_0AB7 in its upper half (resident,
ppage 0x2B7 = 695). The bank 7 word 215 becomes 0x1A3AB7, and the quad leaves
as follows.

================  ==============================  ===========================
Quantity          Working                         Value
================  ==============================  ===========================
quad offset       {000, 110, 100, 001}            0x1A1
``tw_addr``       {0x0045, 0x2B7, 0x1A1}          0x22AB71A1
                                                  (byte 0x2_2AB7_1A10)
region            {v[6:4], u[6:4]} = {000, 110}   6
dirty mark        bank 695 mod 16, word 695 / 16  bank 7, word 43, bit 6
================  ==============================  ===========================

The same view has a second page that shares this bank word. A quad at
x = 1,053,184, y = 1,048,064 is at level 2, page (px, py) = (9, 63), vpage
0x22FC9, and also lands in bank 7 at index 215, with tag 0x45. This pair is
used under Where requests meet.

Output, order and rates
=======================

Quads to one virtual page leave in the order they were accepted, and inside
one transfer a lower lane was accepted first. When two quads of one page leave
in the same transfer, the older one is on the lower lane. Quads to other pages
may leave in any order, so a hit can pass a miss. A quad that joined no miss
entry leaves on its own lane, and a replayed quad takes any free lane. A lane
carries at most one quad per transfer.

A quad whose translation is not resident leaves nowhere and sets no mark. It
is counted in ``CNT_DROPS``.

================================  ==========================================
Rate                              Value
================================  ==========================================
Hit latency                       At most 10 clocks from the accept edge to
                                  the leave edge, for a hit without a bank
                                  conflict, with ``tw_ready`` high and with
                                  at most two pages of a transfer in each
                                  column of dirty banks
Hit throughput                    One quad per lane per clock while every
                                  lookup hits, no two pages of a transfer
                                  share a bank and ``tw_ready`` is high,
                                  with at most two pages of a transfer in
                                  each column of dirty banks
Streaming page after its fill     At least 80 quads accepted per 100
                                  lane-clocks over the 512 clocks after the
                                  fill is accepted
L2 requests                       At most one every two clocks
Fills                             At most one every two clocks
Dirty scan beats                  At most one per clock
Dirty marks                       Full rate while the pages of the output
                                  transfers repeat, as rasterized traffic
                                  does, with at most two pages of a
                                  transfer in each column of dirty banks
================================  ==========================================

Lanes that name one page in a transfer share one lookup. A transfer whose
pages need *k* lookups in one bank spends *k* clocks on that bank and holds
the following transfers for *k* - 1 clocks. A fill takes one clock of its
bank, and a lookup to that bank waits for it.

A streaming page is one that every lane keeps offering after its first miss.
Its quads whose lookup comes before the fill is written join the miss entry,
at most 64 of them in the replay buffer, and the input stalls once that buffer
is full. After the fill no more quads join, and the next lookup of the page
waits until the joined quads have left, one a clock. The wait is therefore at
most 64 clocks plus about ten of pipeline, and (512 - 75) / 512 = 85% of a
512-clock window is left for hits. The testbench figure
``hot_page_throughput_pct`` measures the row above, with every lane offering
the page and ``tw_ready`` high.

Marks go to the dirty banks in two columns, banks 0 to 7 (``ppage[3]`` = 0)
and banks 8 to 15. Each column takes the marks of two physical pages a clock,
and the marks of one page in a transfer merge first. A column writes one word
a clock, so a stream that brings two new pages to one column every clock
fills its buffer and then runs at half rate. Pages that repeat merge in the
buffer and cost no write. A transfer with three or
four pages in one column needs two clocks there, and the output pauses with
``tw_valid`` low before the next transfer is offered. ``tw_valid`` never falls
while a transfer is waiting for ``tw_ready``, because the room for marks only
shrinks when a transfer leaves. Rasterized traffic touches one or two pages a
transfer, so it runs at full rate.

A replayed quad takes a free lane of the next output transfer. If no lane has
been free for four clocks, the front of the pipeline stalls one clock to make
one, so replays cannot be starved by hits. Their rate beyond that is free.

The testbench reports ``hit_throughput_pct`` (quads accepted per 100 lane-clocks
in a window of rasterized hits with every lane offering a quad each clock, no
shared banks and ``tw_ready`` high) and ``hit_latency_cycles`` (the longest
hit latency as defined above, printed again as ``max_hit_latency_cycles``
for the sign-off goal). They are held to the first two rows of the table.

Misses and fills
================

A miss allocates one of 16 miss entries and sends one L2 request with the
entry index as its id. Other quads of the same page whose lookup comes before
the fill is written join the same entry, so there is at most one live entry,
and at most one outstanding request, per virtual page. The joined quads wait
in a 64-quad replay buffer and leave in arrival order once the fill is
written. The entry keeps the filled translation, and every quad that joined
it, and any lookup that waited on it, takes ``ppage`` and ``resident`` from
the entry and not from the bank word. The entry is freed after the last of
them has left or been dropped, and only then can its id be sent again.

A fill whose ``l2_fill_id`` names no entry waiting for its fill is an
unexpected fill. It is accepted, changes nothing and is counted in
``CNT_UNEXPECTED_FILLS``. The L2 side of the link must be reset with the
core, so that no fill for a request made before a core reset arrives after
it.

The input stalls (``rq_ready`` low) while a transfer could need more miss
entries or replay room than is free. Nothing is dropped for lack of room.

Dirty marks and scan
====================

A quad sets its mark on the edge where it leaves (``tw_valid[i]`` and
``tw_ready`` high), and not before. Marks of one page in one clock merge.
Marks enter a merging buffer before they reach the dirty banks, and the
output holds while that buffer lacks room for a full transfer.

Software starts a scan with ``COMMAND`` = 2. The core then closes its input,
waits until every quad accepted before the command has left or been dropped
and no miss entry is live, and empties the merging buffers. It then walks
the physical pages 0 to 2,047 in ascending order. Every page with a non-zero
mask gives one beat, and ``ds_last`` is high on the final beat. Every word
read is cleared. When no page is dirty the scan sends one beat with
``ds_page`` = 0, ``ds_mask`` = 0 and ``ds_last`` = 1. The input reopens
when the last beat has been taken and every word is clear, if
``CONTROL.enable`` is 1.

======================  ==================================================
Field                   Meaning
======================  ==================================================
``ds_page[10:0]``       Physical page, ascending within a scan
``ds_mask[63:0]``       Bit ``8 * v[6:4] + u[6:4]`` set for each dirty tile
``ds_last``             Final beat of the scan
======================  ==================================================

A scan therefore reports exactly the marks of the quads that left since the
previous scan or core reset. No ``tw_`` transfer happens during a scan.
``ds_valid`` is low in reset and during the init sweep.

Pass-through
============

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and
``pt_in_data`` of two core clocks earlier, in every clock. The pass-through
has no reset and never stalls, so a core reset does not disturb it.
``pt_out_data`` is defined only while ``pt_out_valid`` is 1, and
``pt_out_valid`` is known from the second clock after ``pt_in_valid`` is
driven.

Registers
=========

The registers sit on an AHB-Lite slave on ``ahb_hclk``. Addresses are byte
offsets, ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, and every
transfer reads or writes one 32-bit word. ``ahb_hresp`` is always OKAY.
Reads of unmapped offsets and of write-only registers return 0, writes to
them and to read-only registers are ignored, and unused bits read 0. The
slave answers without wait states except in the cases listed under Wait
states.

=================  ========================  =======  ======================
Offset             Name                      Access   Fields
=================  ========================  =======  ======================
0x000              ``CONTROL``               rw, s    [0] ``enable``
0x004              ``STATUS``                ro       see below
0x008              ``COMMIT``                wo       [0] start a commit
0x00C              ``COMMAND``               wo       [31:0] command
0x010              ``SNAPSHOT``              wo       [0] take a snapshot
0x014              ``TABLE_BASE``            rw, s    [17:0] byte address
                                                      bits 39:22
0x018              ``POOL_BASE``             rw, s    [12:0] byte address
                                                      bits 39:27
0x100 + 0x10 *w*   ``VIEW_ORIGIN_X[w]``      rw, s    [23:0]
0x104 + 0x10 *w*   ``VIEW_ORIGIN_Y[w]``      rw, s    [23:0]
0x108 + 0x10 *w*   ``VIEW_BIAS[w]``          rw, s    [3:0] unsigned
0x200              ``CNT_HITS``              ro, c    [31:0]
0x204              ``CNT_MISSES``            ro, c    [31:0]
0x208              ``CNT_DROPS``             ro, c    [31:0]
0x20C              ``CNT_UNEXPECTED_FILLS``  ro, c    [31:0]
0x210              ``CNT_REFUSED``           ro, c    [31:0]
=================  ========================  =======  ======================

Access "s" marks a staged register and "c" a counter copy. *w* is the view,
0 to 7. Every staged register and counter copy resets to 0.

``STATUS`` bits:

=====  =====================  ============================================
Bit    Name                   Set while
=====  =====================  ============================================
0      commit busy            a commit handshake, or the reload after a
                              core reset, is not back to idle
1      command busy           a command waits in the fabric or its
                              handshake is not back to idle
2      snapshot busy          a snapshot waits in the fabric or its
                              handshake is not back to idle
3      core running           the core is out of reset and has finished its
                              init sweep and reload
4      scan active            a dirty scan runs
5      reset clear pending    the delayed clear after a fabric reset has
                              not happened
=====  =====================  ============================================

Bits 3 and 4 cross from the core through synchronizers and lag it by up to
three ``ahb_hclk`` clocks. Bit 5 is there for testing the clear. Because every
transfer waits for the clear, a read always returns 0 in it.

Counters
--------

The core counts quads as follows. Counters are 32 bits, wrap, and are cleared
by a core reset.

==========================  ================================================
Counter                     Counts
==========================  ================================================
``CNT_HITS``                Quads whose lookup found a resident translation
                            without joining a miss entry
``CNT_MISSES``              Quads that joined a miss entry, the one that
                            allocated it included
``CNT_DROPS``               Quads dropped as not resident, at lookup or at
                            replay
``CNT_UNEXPECTED_FILLS``    Fills whose id named no waiting entry
``CNT_REFUSED``             Refused commands
==========================  ================================================

A quad that joined an entry whose fill is not resident counts in both
``CNT_MISSES`` and ``CNT_DROPS``. Every other quad counts once, in
``CNT_HITS`` or ``CNT_DROPS``, so hits, misses and drops at lookup add up to
the quads accepted. A lookup that waited on a filled entry counts as a hit or
a drop by the entry's ``resident`` bit.

Commit, commands and snapshot
-----------------------------

Software writes the staging copy and then writes ``COMMIT`` with bit 0 set.
Reads of staged registers return the staging copy. The core does not use it
directly. On the ``COMMIT`` write the fabric copies the staging copy into a
committed copy, which it holds still until the core has taken it, and
requests a commit. The core closes its input (``rq_ready`` low), waits until
it is idle, which means every accepted quad has left or been dropped and no
miss entry or L2 request is live, captures the committed copy into its live
copy, acknowledges and reopens its input if the new ``enable`` is 1. Quads
accepted before the capture use the old set entirely and quads accepted after
it use the new one. ``STATUS`` bit 0 falls once the new set is live.

Staging writes during a commit do not wait and do not reach the core until
the next commit. A commit does not touch the page-entry banks, so software
must invalidate after it changes ``TABLE_BASE`` or the page table in memory.
Changes of origin, bias and ``POOL_BASE`` need no invalidate.

``COMMAND`` takes 1 for invalidate and 2 for a dirty scan, and any other
value does nothing. The core acknowledges a command on receipt, so
``STATUS`` bit 1 falls early. A command that reaches the core while it is
busy, meaning in its init sweep, in a scan, in an invalidate or in a commit,
is refused and counted in ``CNT_REFUSED``. Invalidate closes the input, waits
until the core is idle, writes the 256 words of all eight page-entry banks
invalid and reopens the input. It leaves the dirty masks alone. A commit that
reaches the core during a scan or an invalidate is carried out after it.
When a commit and a command reach the core in the same clock, the commit is
taken and the command is refused.

``SNAPSHOT`` with bit 0 set makes the core copy its five counters at one
instant. The fabric then copies them into the counter registers that AHB
reads, and ``STATUS`` bit 2 falls. The counter registers change only at a
snapshot or a fabric reset.

The fabric sends a command or a snapshot only while the core is running
(``STATUS`` bit 3). One written while the core is not running completes at
once and waits in the fabric, with its busy bit set, and is sent once the
core runs. The fabric keeps one
waiting command and one waiting snapshot. A later ``COMMAND`` write of 1 or
2 replaces the waiting command, which is then neither carried out nor
counted, other values leave it in place, and a second ``SNAPSHOT`` write
merges with the waiting one. A waiting command still meets the core's own
rules when it arrives, so it is refused and counted if a commit reaches the
core in the same clock.

Wait states
-----------

The slave holds ``ahb_hreadyout`` low in these cases only:

* a write to ``COMMIT`` while a commit is in flight, until that commit is
  complete,
* a write to ``COMMAND`` or ``SNAPSHOT`` while the previous one of its kind
  has been sent to the core and its handshake is not back to idle, which
  takes a few clocks of a running core and ends when the fabric sees a core
  reset,
* every transfer after a fabric reset until the delayed clear has happened
  (see Resets).

The wait does not look at the write data, so a ``COMMIT`` write with bit 0
clear also waits behind a commit in flight.

Note that a commit is complete only when the core is idle, which needs every
outstanding fill to return and ``tw_ready`` to be high, so the second
``COMMIT`` write can wait for a long time.

Resets
======

Both reset pins are active low and can be used alone. No port accepts a
transfer while the logic behind it is in reset.

Core reset
----------

``core_rst_n`` may change at any time. It passes two plain ``core_clk`` flops
and then one more flop, whose output is the synchronous reset of the core, so
the core enters reset three or four core clocks after the pin falls and
leaves it three or four clocks after the pin rises. The pin must stay low for
at least three core clocks. ``rq_ready`` and ``l2_fill_ready`` are closed by
a flop of their own, loaded from the synchronizer on the same edge as the
reset flop, so they are low in every clock in which the core is in reset and
never wait for the reset tree. A transfer
taken in the clocks between the pin falling and the core entering reset is
lost with the rest of the core's contents.

The reset empties the pipeline, the miss entries, the replay buffer and the
merging buffers, and clears the counters. ``tw_valid``, ``l2_req_valid`` and
``ds_valid`` fall as it starts, abandoning any transfer in progress, and a
scan in progress is abandoned. After the reset the core spends 256 clocks
writing every page-entry word invalid and every dirty mask zero. It then asks
the fabric for the committed copy, not the staging copy, captures it and
raises ``rq_ready`` if the committed ``enable`` is 1. ``l2_fill_ready`` rises
one clock after ``rq_ready`` first does, so it stays low while the committed
``enable`` is 0. ``STATUS`` bit 3 then rises. The pass-through goes on
untouched throughout.

The first quad after a core reset is taken in the first clock ``rq_ready`` is
high. It misses, because every bank word is invalid, and its request and
address use the committed set. A fill taken in the first clock
``l2_fill_ready`` is high is counted as unexpected, because no request has
been sent since the reset. A scan right after the reset sends the single zero
beat. A commit written during the core reset has already updated the committed
copy, so the core takes the new set with its reload. Until the reload it may
count as in flight. A write to ``COMMAND`` or ``SNAPSHOT`` during the core
reset or the init sweep completes without wait states and is carried out once
the core runs (see Commit, commands and snapshot).

A command, snapshot or commit that the fabric has already sent when the core
reset starts is ended as soon as the fabric sees the reset, up to three
``ahb_hclk`` clocks later. A command that the core had not yet acknowledged
goes back to waiting in the fabric and is sent once the core runs, so one
written in those three clocks while bit 3 still reads 1 is carried out too.
A command that the core had acknowledged is dropped, since the core may have
acted on part of it, and its busy bit falls. A snapshot is always asked for
again once the core runs, and then copies the cleared counters. The set of an
ended commit is already in the committed copy, so the reload after the reset
takes it.

After a short reset the core can still see a command request that the fabric
raised before the reset. The core therefore takes a command request only
after it has seen the request low since its reset. A request that is still
high when the reset ends is acknowledged without being carried out or
counted, so the handshake completes even if the fabric never saw the reset.

With ``scan_mode`` = 1 the core reset is held off, so capture clocks never
clear the core, and every scan flop is loaded through the chains.

Fabric reset
------------

``ahb_hresetn`` is asserted and released synchronously to ``ahb_hclk``. It
resets the AHB slave, the handshakes and the counter registers at once.
Requests in flight to the core are dropped. The core keeps its live copy and
goes on with its traffic, and a fabric reset neither commits defaults nor
repeats a command.

The staging and committed copies are cleared later, once the core's commit
acknowledge is low and four ``ahb_hclk`` clocks have passed since the reset
was asserted. This keeps a capture that the core has already started from
seeing a mixture of old and default values. A commit that the reset meets
therefore ends with the core holding either its previous set or the whole
committed set. It does not take the defaults.

Every AHB transfer gets wait states until the clear has happened. When
``ahb_hresetn`` is held low for four clocks or more and no commit is in
flight, the clear is done before the release, and a write or read in the
first clock after the release completes without wait states. A read of a
staged register then returns 0, and a counter register returns 0 until the
next snapshot.

The core ignores the handshakes while the fabric is in reset, and the fabric
ignores them while the core is in reset. A commit that the core has not yet
captured when it sees the fabric reset is dropped, and the core keeps its set
and reopens its input. The fabric reset's delayed clear needs 714 ps plus
three core periods to be less than four fabric periods, so with the fabric at
800 MHz the core clock must be above 700 MHz. A core that leaves reset while
the fabric is in reset waits for the fabric before its reload.

Scan
====

``scan_mode`` is 0 and ``scan_en`` is 0 in functional use. In test,
``scan_mode`` is 1, both clock pins carry the 100 MHz shift clock, and
``scan_en`` is 1 to shift and 0 to capture. Every flop but those of the
two-flop synchronizers is on one of the 17 chains. Chains 0 to 15 are clocked
by ``core_clk`` and chain 16 by ``ahb_hclk``. The SRAMs are not scanned. A
chain may invert its data, since the PDK's scan flop has only an inverting
output, and the stitching run records the length and polarity of every chain.
``scan_en`` also enables every clock gate. In the RTL, ``scan_out`` is tied to
0, and the chains exist in the placed netlist only.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lanes of one transfer on one page
     - They share one lookup and have one outcome. As hits they leave in
       lane order. As a miss they join one entry in lane
       order and leave in that order. Their marks merge.
   * - A lookup and a live miss on one page
     - Before the fill is written the lookup joins the entry and its quads
       leave after those already joined. After the fill it waits until every
       joined quad has left and then leaves with the entry's translation. It
       sends no second request.
   * - Two new misses in one clock
     - They are in different banks, since a bank takes one lookup a clock.
       Each bank allocates from an entry set aside for it one clock earlier,
       so both allocate and both send a request. The order of the two
       requests is free.
   * - More misses than free entries
     - The input stalls until an entry is set aside for the bank. No quad
       is dropped.
   * - A fill and a lookup on one bank
     - The fill writes the bank first and the lookup waits one clock. If the
       lookup is for the filled page it goes through its miss entry in any
       case.
   * - Two pages that share a bank word, both misses in flight
     - Each has its own entry and request. Take the two pages of the Example
       (0x23F49 and 0x22FC9, bank 7, word 215). Whichever fill is written
       last owns the word, and the quads of both pages leave with the
       translation of their own entry. A later lookup of the page that lost
       the word misses again and sends a new request.
   * - A mark and a scan clear on one dirty word
     - They never meet. Marks are set only when quads leave, and the scan
       begins only after every accepted quad has left and the merging buffers
       are empty. The input stays closed until the scan ends.
   * - A replay and a hit on one output lane
     - The hit keeps its lane and the replay takes a free one. After four
       clocks without a free lane the front stalls one clock to make one.
       Their order is free when their pages differ, and they cannot share a
       page.
   * - A commit during traffic
     - The input closes, the block drains, the set changes between the last
       old quad and the first new one, and the input reopens.
   * - An invalidate during traffic
     - The input closes and the block drains, so quads accepted before the
       command leave with their old translations. The banks are then written
       invalid, and after the input reopens the first lookup of every page
       misses.
   * - A scan or a second command during traffic
     - A scan drains the block as above before it walks. A command that meets
       a busy core is refused and counted.
   * - Staging writes during a commit
     - They complete at once and reach the core only with the next commit.
   * - A second ``COMMIT`` during a commit
     - It waits with wait states until the first is complete.
   * - Core reset alone
     - See Core reset. Quads and fills inside are lost, marks not yet scanned
       are cleared, the registers and the pass-through are untouched, and the
       committed set is reloaded.
   * - Fabric reset alone
     - See Fabric reset. Traffic goes on with the live set, the registers
       return to 0, and a commit in progress leaves the old or the whole new
       set in the core.
   * - First access after a core reset
     - The first quad is taken in the first clock of ``rq_ready`` and misses.
   * - ``COMMAND`` or ``SNAPSHOT`` during a core reset
     - The write completes at once. The fabric keeps the latest command and
       one snapshot, and sends them once the core runs.
   * - First access after a fabric reset
     - It completes, with wait states only until the delayed clear, and
       reads 0 from every staged register.
