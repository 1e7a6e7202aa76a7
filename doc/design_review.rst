========================
bazaar-vpt design review
========================

The plan was reviewed against the block specification before design work
began, by working concrete cases through it and recomputing its budgets. The
DR rows come from the first version of the plan and the SR rows from a second
review of the revised plan. The CR rows come from a review of the changes made
during implementation (the moved reservations, the new split of S1 to S3, the
third reset flop, the dirty unit's columns, and the committed copy with its
wait states), held on the requirements and the changed plan alone. The KR
rows record the changes to the clock tree in release 1.2 (the clock gates at
the leaves, the scan chains in the order of their clock leaves and the hold
margins), each with the failing case that caused it, and the faults that a
review of the changed plan, held on the requirements and that plan alone,
found in them (KR-05 to KR-09). Every fix below is in the plan and the
interface specification, and no requirement was eased. KR-06 and KR-07 are
met in layout R34 and described in the plan, and their fixes in the layout
are left to a later release, as the README lists.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - At level 1, quads at x = 0 and x = 128 (y = 0) are on one page but got
       one address and one region bit, because the in-page position used raw
       x and y.
     - serious
     - The position inside a page is in texels of the level (u, v), for both
       the address and the region.
     - Testbench run ``levels``, with the scoreboard's address and mask check
   * - DR-02
     - Two banks miss in one clock and only one allocates. The late stall lets
       the other reach S8 with no entry, no request and no list. A full table
       has the same hole.
     - serious
     - Each bank keeps one reserved free entry and allocates at most one a
       clock. A bank without a reservation holds possible misses out of S7,
       and S7 can hold its own lookup.
     - Pipeline model (two banks missing in one clock, full table). Testbench
       runs ``miss_order`` and ``table_full``
   * - DR-03
     - A lookup of a page, held behind a late stall, misses the entry that
       was allocated for the same page while it waited, and allocates a
       second one. Two requests and two lists follow.
     - serious
     - The miss check is per bank. S7 compares with the entry its bank
       allocated in the previous clock and repeats the compare every clock it
       is held.
     - Pipeline model (stall held for many clocks). Testbench run
       ``backpressure``, with an assertion of one live entry per page
   * - DR-04
     - An entry is freed while one of its quads is still in S8, and its reuse
       gives that quad another page's physical page. A newer hit can also
       pass the last replayed quad.
     - serious
     - Each entry counts its quads until they leave or are dropped, and is
       freed only at zero after the fill.
     - Pipeline model. Testbench runs ``backpressure`` and ``random`` (per-page
       order and addresses)
   * - DR-05
     - A page that every lane keeps streaming stays on the replay path at one
       quad a clock, so its 4,096 quads take about 4,000 clocks instead of
       512.
     - serious
     - No quad joins an entry after its fill. Later lookups wait in S7 until
       the entry has drained, at most 64 quads, and then hit.
     - Testbench run ``hot_page``, figure ``hot_page_throughput_pct`` of at
       least 80
   * - DR-06
     - Eight pages of one transfer with physical pages all 3 mod 16 send
       eight marks to dirty bank 3 in one clock. The bank writes one and a
       two-entry queue loses the rest without a stall.
     - serious
     - Marks pass a merging buffer of 2L pages for each half of the dirty
       banks, marks to one page are ORed, each bank writes once a clock and
       the buffer holds the output when it is nearly full.
     - Testbench run ``dirty``, with scans checked against the reference masks
   * - DR-07
     - With toggle crossings, a fabric reset looks like a commit and the core
       captures the default bases. A core reset after an even number of
       commits never reloads, and after an odd number repeats the last
       command.
     - serious
     - Four-phase handshakes, idle in reset at both ends. Each side
       synchronizes the other's reset and ignores the handshakes during it,
       and the core requests its own reload.
     - Testbench runs ``fabric_reset`` and ``core_reset``
   * - DR-08
     - A core reset drops color writes in flight, since ``pt_in`` has no
       ready. Ready flops with a synchronous reset still show 1 on the edge
       after the reset pin falls, so a transfer and a fill complete and are
       lost. The first AHB write after the fabric reset meets a slave still
       held by a synchronizer and is lost with OKAY.
     - serious
     - The pass-through has no reset. The synchronized core reset gates
       ``rq_ready`` and ``l2_fill_ready`` directly. ``ahb_hresetn`` is
       released synchronously by the system and used as it is.
     - Testbench runs ``core_reset`` and ``fabric_reset``
   * - DR-09
     - Slicing the macros left 9.28 um bank channels and 4.64 um dirty
       channels. The stock tap step places no taps below 14 um, and the
       channels had no room for pin logic and SRAM hold buffers.
     - serious
     - The banks form a central cluster and the dirty banks two columns, in
       MY/R0 pairs on shared channels. Channels with cells are at least
       14 um or are tapped by our own script, and hold buffers are in the
       cell budget.
     - Early sign-off tap check on the placed design, the floorplan check,
       and the hold-buffer counts of runs R08 and R13
   * - DR-10
     - ``scan_en`` at 0 in ``func`` and 1 in ``shift`` by case analysis holds
       one value in every mode, which the sign-off SDC check rejects.
     - serious
     - In ``shift`` only ``scan_mode`` is set by case analysis, and
       ``scan_en`` is a timed input at the shift clock.
     - Early sign-off in both modes on the scanned netlist, and the
       ``shift`` sign-off
   * - DR-11
     - The locked limit of 160,000 cells allows a netlist larger than the
       110,000 cells that one sign-off run fits on our machine.
     - serious, disputed
     - No change to the limit, which is a ceiling at twice the plan because
       synthesis settings alone move the count by half. CI fails instead when
       synthesis gives more than 110,000 cells.
     - CI cell-count check, and the synthesized count of every run in the
       run list
   * - DR-12
     - A staging write in the clock after ``COMMIT`` changes the set that the
       core is capturing.
     - minor
     - The first fix made staging writes wait during a commit. SR-4 replaces
       it, since the core now captures a committed copy that stays still, so
       staging writes no longer wait.
     - Testbench run ``commands``, in which a staging write right after
       ``COMMIT`` must not reach the core
   * - DR-13
     - The plan counted 27 SRAM clock pins, but the 19 register files have a
       read and a write clock each, which makes 46.
     - minor
     - Corrected in the plan.
     - The clock table of the integration notes (46 SRAM clock pins in
       layout R17)
   * - SR-1
     - Two pages share a bank word and both miss. The second fill overwrites
       the word, and a lookup that waited on the first page's entry takes the
       other page's translation from it.
     - serious
     - The miss entry keeps its fill's physical page and residency. Replayed
       quads and waiting lookups take them from the entry, which is freed
       only after the last of them.
     - Pipeline model. Testbench run ``miss_order`` with the shared-word pair of
       the interface specification, Example
   * - SR-2
     - The reset synchronizer asserted at once, so the reset reached flops
       between two edges and could tear an SRAM or register write in that
       clock.
     - serious
     - Both edges of ``core_rst_n`` are synchronized by two plain flops, and
       their output is an ordinary synchronous reset, bypassed in
       ``scan_mode``.
     - Testbench run ``core_reset`` (reset pin changed at several phases in
       mid-traffic), and the sign-off crossing check
   * - SR-3
     - A dirty scan started while quads were still inside could miss the
       marks of quads that left after their page was passed, and a mark
       posted at S8 could count a quad that never left.
     - serious
     - A quad posts its mark when it leaves. The scan closes the input,
       waits until every quad has left and no miss is live, and empties the
       merging buffers before it walks.
     - Testbench run ``dirty`` (scan requested during traffic)
   * - SR-4
     - After a core reset the core reloaded the staging copy and took values
       that software had written but not committed.
     - serious
     - The fabric makes a committed copy at each ``COMMIT`` and the core
       reloads only that copy.
     - Testbench runs ``core_reset`` (uncommitted staging writes before the
       reset) and ``commands``
   * - SR-5
     - A fabric reset during a commit cleared the staging copy while the core
       was capturing it, and the core took a mixture of old and default
       values.
     - serious
     - The staging and committed copies clear only after the commit
       acknowledge is low and four fabric clocks have passed, and AHB
       transfers wait until then.
     - Testbench run ``fabric_reset`` (reset during a commit)
   * - SR-6
     - A negative bias could map two positions at different distances onto
       one page.
     - serious
     - The bias is unsigned, 0 to 15, so the level sum only grows and the
       clamp at 15 is the only one.
     - Testbench run ``levels`` (every bias)
   * - CR-1
     - The plan said a bank without a reservation keeps a possible miss out of
       S7, but with the late stall the miss does enter S7 and waits there.
     - minor
     - The plan now says the miss waits in S7 and S6 raises the stall a clock
       ahead, so no later lookup enters the held S7.
     - Pipeline model (S7 never overrun)
   * - CR-2
     - A quad exactly 4,096 texels below its origin, with equal low 12 bits,
       needs the reverse borrow. With only the forward borrow it would get
       level 1 instead of 2.
     - serious
     - None needed in the RTL, which forms both borrows on each axis. The
       plan now says so.
     - Testbench run ``levels`` (distances 4,095, 4,096, 8,191, 8,192 and 2^22
       on each axis, on both sides of the origin where the position stays
       inside the 24-bit range)
   * - CR-3
     - The plan still had the ready ports gated by the two synchronizer
       flops, while the interface specification has a third reset flop and a
       ready flop of their own.
     - minor
     - The plan's reset paragraph now matches the interface specification.
     - Testbench run ``core_reset`` (ready low in every reset clock)
   * - CR-4
     - Two new pages every clock in one dirty column fill its buffer, since a
       column writes one word a clock, and the output then runs at half rate
       although the rate table promised full rate.
     - minor
     - The rate row now promises full rate only for pages that repeat, as
       rasterized traffic does. Writing two words a clock per column would
       cost a second port per column and was not taken.
     - Testbench run ``workload`` (rasterized pages at full rate)
   * - CR-5
     - The plan did not say where the 16 masks of a scanned word wait while
       ``ds_ready`` is low, so marks looked lost.
     - minor
     - None needed in the RTL, which holds the word's masks and advances the
       walk only when they have left. The plan describes the output stage.
     - Testbench run ``dirty`` (scans with ``ds_ready`` low for long stretches)
   * - CR-6
     - The Links section let ``tw_valid`` fall without a transfer while the
       Output section said it never falls while a transfer waits.
     - minor
     - The Links section now agrees, and the pause comes only between
       transfers.
     - Link assertions of the testbench on every run
   * - CR-7
     - A fabric reset during a long commit drain clears the committed copy
       before the core captures it, so the core could take the defaults.
     - serious
     - None needed in the RTL, which drops an uncaptured commit as soon as it
       sees the fabric reset, well before the clear. The interface
       specification now says so.
     - Testbench run ``fabric_reset`` (reset during a commit, and during a
       commit whose drain is held by an outstanding fill, after which every
       quad must leave with the old set)
   * - CR-8
     - A ``COMMAND`` or ``SNAPSHOT`` write while the core is held in reset
       holds the AHB bus for as long as the reset lasts.
     - serious
     - The write completes at once and waits in the fabric with its busy bit
       set until the core runs, and is then carried out. A later write
       replaces a waiting command. Writes wait only behind a request already
       sent, which a core reset ends, as it ends a ``COMMIT`` in flight.
     - Testbench run ``core_reset`` (writes during a reset of 400 clocks without
       wait states, a scan written during the init sweep carried out, two
       scans during a reset giving one, a commit held by an outstanding fill
       ended by a reset). Testbench run ``commands`` (a command behind one in
       flight waits)
   * - CR-9
     - After a core reset of a few clocks, the core can take a command
       request that the fabric has not yet withdrawn, refuse it and count it,
       although a command in flight at a core reset should be neither
       carried out nor counted.
     - minor
     - The core takes a command request only after it has seen it low since
       its reset. A request still high after the reset is acknowledged
       without being carried out or counted, so the handshake ends even if
       the fabric never saw the reset.
     - Testbench run ``core_reset`` (six resets of three clocks around a
       ``COMMAND`` write, then at most one scan, sent again by the fabric,
       ``CNT_REFUSED`` at 0, the busy bit back to 0 and the next command
       carried out)
   * - CR-10
     - With ``tw_ready`` low and a transfer of several pages in the dirty
       unit's head slot, ``mark_room`` fell for a clock, so ``tw_valid`` fell
       while a transfer waited (random pages from both columns, ``tw_ready``
       high 60% of the time). The testbench's ``tw_`` link check allowed
       withdrawals, which hid it, and CR-6's test did not hold.
     - serious
     - Room that was given and not used stays given, because the tail slot
       is still free when no transfer came.
     - The ``tw_`` link check of the testbench now allows no withdrawal, on
       every run (runs ``backpressure`` and ``random`` had counted 42 and 12
       before the fix)
   * - CR-11
     - A ``COMMAND`` or ``SNAPSHOT`` written in the first fabric clocks of a
       core reset, before the fabric has seen it, completed with OKAY and was
       then dropped. No scan followed, and the counters kept their old
       values.
     - serious
     - A command that the core had not acknowledged, and every snapshot,
       goes back to waiting in the fabric when it sees the core reset, and is
       sent once the core runs. A command the core took before the reset may
       therefore run once more, which after the reset's sweep finds nothing
       to do (a scan sends the single zero beat).
     - Testbench run ``core_reset`` (a snapshot cut by a reset gives the counts
       before it or the cleared ones, and the six short resets around a
       ``COMMAND`` write)
   * - CR-12
     - Two commands written while the core is down keep only the later one,
       and the earlier is neither carried out nor counted, where a running
       core would refuse the second and count it.
     - minor
     - None in the RTL. The interface specification gives this outcome, so
       software that needs both writes the second after the first has run.
     - Testbench run ``core_reset`` (two scans written during a reset of 400
       clocks give one scan and no refusal)
   * - CR-13
     - The plan's section on registers and crossings did not describe the
       waiting commands, the seen-low rule or the end of a commit at a core
       reset, and said a word of the scan takes five clocks where it took
       five plus one for each dirty bank (five plus two since the pick and the
       send take turns).
     - minor
     - Both sections of the plan now match the interface specification and
       the RTL.
     - None needed (documents)
   * - KR-01
     - Each pipeline stage's clock gate had a tree of its own below it, and
       the trees of successive stages parted near the root. On layout R27 the
       register-to-register hold paths at FF parted a median 67.1 ps from the
       root with 16.0 ps of skew as the hold check sees it, and the data
       between registers took 8,546 hold buffers.
     - serious
     - Every clock gate is copied once for each cluster of at most 16 of its
       registers within 15 um, each copy (``ICGx5``) stands at its cluster's
       centre and drives it, and the tree takes the copies as leaves. On R34
       the same paths part a median 118.9 ps from the root with 9.2 ps of
       skew, and the data between registers takes 3,450 buffers.
     - ``make hold-skew`` on the clock tree database, the stages' hold buffer
       reports, and sign-off's slack and equivalence groups (S22)
   * - KR-02
     - With the gates copied, the scan chains, stitched by location and
       grouped by gate at placement, crossed from one copy to the next every
       few flops: the scan inputs took 958 hold buffers at the clock tree
       stage (trial T3) against 690 on R27.
     - minor
     - Once the tree stands, each chain keeps its flops, its length and its
       ends, and its flops are put in the order of the leaves that clock them.
       The chain file is written again for the shift check. The scan inputs
       then took 329 at the clock tree stage and 1,119 over the three stages,
       against 2,436 on R27.
     - Scan shift simulation through every chain on the routed netlist (CI and
       ``make signoff``), and sign-off's bench and gate-level groups
   * - KR-03
     - Copies of the pipeline's gates alone (R32), or of the pipeline's and the
       pass-through's (R33), left the other gates with trees of their own,
       whose deeper branches set the balance of the whole tree: 3,920 and
       4,386 hold buffers at the clock tree stage against 3,147 with every
       gate copied.
     - minor
     - Every gate is copied.
     - The clock tree stage's hold buffer report
   * - KR-04
     - Global route repaired hold to 13 ps, set on R26, where the routed block
       read 11.1 ps worse at port registers clocked late. With the gates at
       the leaves the routed block read 6.8 ps worse (R29), so the margin
       padded ends that routing did not need.
     - minor
     - The global-route hold margin is 9 ps, which keeps the routed block met
       before the ECO stage (3.1 ps worse on R34, +5.9 ps at FF).
     - The routing and final stages' hold summaries, and the stage margins
       check
   * - KR-05
     - A proof of R30's routed netlist against the synthesized one with
       registers paired by name, which passes on the placed netlist in 4.5 s,
       ends with no answer, because 1,435 gate copies have no partner.
     - minor
     - None needed. The project's equivalence check has proved both of its
       steps (RTL to synthesized netlist, synthesized to routed) with
       registers not paired one to one in every release, its job unchanged,
       and it proves the routed netlist with the copies equal in that mode. The review's own
       trace found every gated register behind a copy of its own gate.
     - ``make equiv`` in CI, and sign-off's equivalence group (S22)
   * - KR-06
     - Halving leaves 253 copies with one register and 791 with four or
       fewer, and a copy's delay runs from 14.9 ps (one register) to 22.4 ps
       (sixteen) at FF. The three worst register-to-register hold paths of
       R30's final stage (7.9 to 8.3 ps) launch behind copies of one or two
       registers into registers 0.7 to 2.2 um away.
     - minor
     - The plan states the residual. Hold is met in R34. Copies sized by
       their load (run R35, ``ICGx1`` up to four registers and ``ICGx2`` up to
       eight) needed more hold buffers (3,429 and 3,949 at the clock tree and
       global route, against 3,147 and 3,532). Joining each cluster of fewer
       than eight registers to the nearest of its gate within 16 registers
       and 20 um (run R36) needed 907 copies, 7,034 hold buffers and 1.3 mW
       less than R34. It came after the whole run on R34 had started and is
       left to the next release.
     - Sign-off's slack group (hold at FF in both modes)
   * - KR-07
     - In the full pass-through columns the legalizer places 148 of the 156
       copies more than 2 um outside their clusters, at most 19.4 um, with a
       register 24.6 um from its copy.
     - minor
     - The plan states it. The clock slew there (43.7 ps at SS, the block's
       worst) and the port registers' distance from the mean (17.9 ps) stay
       within their limits, and a later layout can reserve sites for the
       copies in the columns.
     - Sign-off's clocks group (clock slew and port registers)
   * - KR-08
     - The plan said each re-ordered chain keeps its ends, but 16 of the 17
       chains start at another flop and 15 end at another, and the floorplan
       check traces only the placed chains.
     - minor
     - The plan now says that a chain keeps its scan ports and their buffers.
       The chains as handed off are those of the chain file that the clock
       tree stage writes, and the shift simulation runs every chain of the
       routed netlist through that file.
     - Scan shift simulation through every chain (CI and ``make signoff``)
   * - KR-09
     - Placement times the gate enables with ideal clocks and read +37.9 ps,
       while after the tree, before its repair, the copies' enables read down
       to -52.5 ps, since a copy is clocked about 50 ps before its registers.
     - minor
     - None in this release. The clock tree stage repairs these paths (its
       setup WNS is +13.4 ps on R34), and the stage margins check holds the
       placement, clock tree and global-route readings within 20 ps of
       sign-off.
     - ``make stage-margins`` (S22)
