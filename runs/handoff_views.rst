Checks of the hand-off views on layout R18
==========================================

``make handoff`` writes the views that chip integration takes from the finished block (the ECO stage
``9_eco``) into ``build/vpt/handoff``, and ``make handoff-checks`` holds each of them once against the
layout it came from. We ran both on layout R18 with the scripts of commit ``d47bab2`` of the main
branch and the checks below. R18's stage stamps match the scripts and constraints of commit
``ff5c97b``. The views carry the constraints of ``d47bab2``, whose clock crossings are bounded by the
two clocks rather than by lists of their registers. The target ran in about two minutes and failed
on one port of the timing views, as described under Timing views.

=======================  ================================================  ==============================
View                     Held to                                           Result on R18
=======================  ================================================  ==============================
``vpt.lef``              ``vpt.gds``: pins, supply pins, size, blockages   pass
``vpt_ss/tt/ff.lib``     the routed block at the same corner               fail at ``tw_ready`` (SS, TT)
``vpt.v``                the RTL, through the synthesized netlist          pass
``vpt.spef``             ``vpt.v``                                         pass
``vpt_func.sdc``,        not checked
``vpt_shift.sdc``
=======================  ================================================  ==============================

Abstract and GDS
----------------

``scripts/handoff_pins.py`` reads the abstract with a plain LEF parser and the GDS with
KLayout. Every pin rectangle of the abstract must appear in the GDS as a pin shape of the same net
on the same layer (datatype 251 of the metal, as ``flow/gds.py`` streams it), with a label of the
pin's name on it (datatype 2), and the GDS must hold no pin shape or label that the abstract lacks.
VDD and VSS must be power and ground pins on M9 alone. The macro size and the GDS die area must
both be the die fixed at RTL freeze, 246.942 x 154.440 um, and every routing layer that the GDS
draws on must be covered by an obstruction.

All of it held on R18. The abstract has 4,199 pins in 4,242 rectangles. The 4,197 signal pins lie
on M4 (2,050), M5 (1,769) and M6 (378), VDD has 22 straps on M9 and VSS 23, and M1 to M9 are each
blocked over the whole die.

Note that those obstructions cover the pins too. The comment in ``flow/handoff.tcl`` and the
integration notes describe the blockage as lying around the pins, but each layer's obstruction is
one rectangle of the whole die. Whether a chip-level router reaches a pin under its own macro's
blockage was not tried.

Timing views
------------

Each corner takes two sessions of the layout tool. ``scripts/handoff_timing.tcl`` times the routed
block on ``vpt.v`` and ``vpt.spef`` with that corner's libraries alone, and then the view in a top
of its own that instantiates ``vpt`` with the block's ports. Both read ``constraints/func.sdc``
without ``set_driving_cell``, as ``flow/views.tcl`` does when it writes the view, and both write
the arrival and required time of every port, early and late, for a rise and a fall.

The top of the view has no registers, so its port delays cannot be counted from the mean clock
arrival as the block's are. ``scripts/handoff_timing.py`` therefore takes the block's own times at
the port boundary (arrival at an input, required time at an output) and the view's times on the
other side, and compares the resulting setup and hold slack of each port with the block's. The view
has no path from an input to an output, so the two sides are independent. Clock ports are left out.

The tolerance is 2 ps either way. The view's tables are written with two decimals and its output
arcs are interpolated over slew and load, and at every port but one these cost at most 0.91 ps on
R18. 2 ps leaves twice that room and is under 0.3% of the core period.

======  =====  ========================  ==========  ==============================
corner  check  worst difference          next worst  worst port slack, block / view
======  =====  ========================  ==========  ==============================
SS      setup  -13.40 ps (``tw_ready``)  -0.91 ps    36.98 / 36.99 ps
SS      hold   -0.59 ps                  -0.56 ps    -14.14 / -14.14 ps
TT      setup  -4.84 ps (``tw_ready``)   -0.42 ps    114.31 / 114.30 ps
TT      hold   -0.42 ps                  -0.40 ps    -7.88 / -7.88 ps
FF      setup  -0.52 ps                  -0.50 ps    155.27 / 155.27 ps
FF      hold   -0.29 ps                  -0.29 ps    -3.93 / -3.93 ps
======  =====  ========================  ==========  ==============================

Each corner compares 4,081 ports for setup and for hold, and a negative difference means that the
view is pessimistic. The worst setup slack is at ``l2_fill_valid`` and the worst hold slack at
``rq_depth[603]`` at every corner. The hold slack is negative because the views are timed without a
driver at the ports, while the block's own constraints put a ``BUFx4`` there. The chip's driver
will add that delay back.

The check fails on one port. The view asks ``tw_ready`` for a falling setup of 14.23 ps at zero
slew at SS, where the block's worst falling path needs -1.24 ps::

   FAIL ss setup: 4081 ports, worst difference -13.402 ps at tw_ready (view 54.645, block 68.047), 1 over 2.0 ps
   FAIL tt setup: 4081 ports, worst difference -4.835 ps at tw_ready (view 161.342, block 166.177), 1 over 2.0 ps

The rising arc of the same pin agrees to 0.01 ps, and no other port is off by more than 0.91 ps.
The block's worst falling paths from ``tw_ready`` end at flops of the output stage and the dirty
group, and none of its paths reaches a clock gate or a macro. The difference stays when the derates
are taken out of both sessions (15.25 ps at SS), so it is not a double derate. We did not find its
cause, so ``flow/views.tcl`` is unchanged. The view errs on the safe side there, and the port keeps
54.6 ps of setup slack at SS in the view.

Two more things were seen that the chip level should know. ``core_rst_n`` is not compared, because
the block times it only by the bound to its reset synchronizer, an exception that ends inside the
block and that the view cannot keep. The view instead carries a setup and a hold arc from
``core_clk`` on that pin (hold 200.7 ps at SS), so the chip must treat ``core_rst_n`` as
asynchronous at the block's pin. Also, 113 ports are untimed in the block and the view alike. These
are the 104 unread bits of ``l2_fill_data``, ``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``,
the constant ``ahb_hresp``, and ``scan_en`` and ``scan_mode``, which case analysis holds.

The macros have typical timing views only, so every figure here that rests on a path through an
SRAM is an estimate at SS and FF.

Netlist
-------

``vpt.v`` leaves out fill, decap and tap cells, like the stage netlist of ``make equiv``, and the
check runs the same script (``tools/equiv.py``) on it. The proof goes from the RTL to the
synthesized netlist and from there to ``vpt.v``, with ``scan_en`` held at 0 and the scan outputs
taken off both sides. Both steps proved equal in 1.5 minutes.

Parasitics
----------

``scripts/handoff_parasitics.tcl`` reads ``vpt.v`` and ``vpt.spef`` (110,447 nets) and reports the
drivers without parasitics. It fails on any such driver whose net reaches an input pin or an output
port, and on any net that is annotated only in part. On R18, 392 drivers are unannotated and none
has a load. They are unused read-data bits of the SRAMs (43 on each of the eight page-entry banks
and 48 on one replay register file). No net is annotated in part. ASAP7 has one set of RC rules, so
the one extraction serves all three corners.

Cause of the two pessimistic ports
----------------------------------

On the layout that run S12 judges, rebuilt from a second clone of its commit to an identical ECO
DEF, the views are still off at two inputs beyond the 2 ps tolerance, and every other port is
within 0.7 ps::

   ss setup  worst -7.554 ps at ahb_hresetn, tw_ready -6.895 ps (2 ports over)
   tt setup  worst -9.212 ps at tw_ready (1 port over)
   ff setup  worst -2.687 ps at tw_ready (1 port over)
   hold      within 0.55 ps at every corner

The cause is how the timer counts the inputs of one gate that switch together, which makes a
stacked gate slower on its late edge. Both sessions leave that on, as is the default. Timing the
block, the timer counts only inputs that sit on one net or on its buffered and inverted copies.
Writing the view, it times one port at a time and counts every input of a gate that the port
reaches, through any logic, as switching together. ``tw_ready`` and ``ahb_hresetn`` fan out
through logic that meets again at gates with many inputs. On the falling path from ``tw_ready`` to
``u_dirty.u_group.mark_room`` an ``AND5x1`` takes four of its inputs from three ``NAND2`` and one
``NOR2``, all fed from the port's buffer tree, and a ``NOR2x1`` takes both inputs from two ``AND2``
on that tree. The block's timing adds nothing at these gates, and the view adds the full penalty.

These are the steps that showed it, at SS unless noted:

* The view's falling setup at ``tw_ready`` is 66.28 ps at zero slew, and the block needs 59.39 ps.
  Over input slews of 0 to 40 ps the gap stays at 6.8 to 6.9 ps, and it is the same at every clock
  slew, so the table's index points and interpolation are not the cause. The rising arc agrees to
  0.13 ps.
* Neither session has a driver or an input transition at the port, and the port drives one
  ``BUFx2``, so the pin capacitance of the view (2.3 fF against 7.3 fF with the 5 fF load) plays
  no part.
* Holding each gate's delay fixed in turn, the gap falls by 11.4 ps at the ``AND5x1`` and by 2.6 ps
  at the ``NOR2x1``, and by nothing at the other gates. With every gate on the path fixed the view
  and the block agree (-33.80 against -33.796 ps).
* With the switching-together count off while the view is written, ``tw_ready`` needs 59.39 ps in
  the view, as in the block, and ``ahb_hresetn`` agrees with the block timed the same way.

Neither side is exact at the ``AND5x1``. A transistor-level simulation of that cell at SS (0.63 V,
100 C, 2.95 fF load, the PDK's cell netlist and SS models) rises in 58.0 ps with the other inputs
steady, in 64.4 ps with three inputs rising 13.5 ps before the fourth at the arrivals and slews of
the block's own timing, and in 72.4 ps with all four together. Switching together thus costs
6.4 ps here, where the block's timing adds nothing and the view adds 11.4 ps, so the block is about
6 ps optimistic at this gate and the view about 5 ps pessimistic. The path has over 50 ps of setup
slack in the block, so neither figure puts it at risk, but the block's timing of reconvergent
logic behind one high-fanout net can be optimistic by a few picoseconds, and sign-off's timer was
not checked for the same effect.

Writing the views with the count off was tried and not kept. It brings these two ports in line,
but it makes the view optimistic wherever the block does count one net driving several inputs of
a gate, by up to 6.4 ps in setup at SS (12 ports, worst ``ahb_hrdata[25]``) and 14.0 ps in hold
(26 ports, worst ``ahb_hwdata[1]``). A pessimistic view is the safe error for the chip, so the
views stay as written and ``handoff_views`` stays on the pending list with this cause.

Sign-off's timing at the two gates
----------------------------------

Sign-off's path reports hold only the five worst paths of each group, and neither gate is on any of
them, nor does the sign-off command report a chosen path. The paths through the two gates were
therefore timed on S12's layout as sign-off times them: its own library list for each corner, the
handed-off netlist, sign-off's extraction at that corner and the constraints of the mode, one session
a mode and corner, with ``report_checks -through`` each gate's output. These sessions match S12's
worst hold slack at every endpoint that was compared, and its worst setup slack to 0.72 ps.

The gates are ``_101473_`` (``AND5x1``) and ``_094257_`` (``NOR2x1``, which drives the ``AND5x1``'s
E input), in the D cone of ``u_dirty.u_group.mark_room``. Both stand in release 1.1's layout R27
under the same names, and the same sessions were run again on R27 with the extraction of sign-off
run S16. Worst slack through each, in ps, S12 then S16:

=====  ======  =================  =================  =============  =============
Mode   Corner  Setup, AND5        Setup, NOR2        Hold, AND5     Hold, NOR2
=====  ======  =================  =================  =============  =============
func   SS      52.5 / 41.0        52.5 / 41.0        137.8 / 155.7  158.3 / 175.7
func   TT      157.6 / 148.7      157.6 / 148.7      93.6 / 104.5   107.6 / 118.1
func   FF      214.3 / 208.8      214.3 / 208.8      67.5 / 76.1    78.0 / 86.4
shift  SS      4,345.6 / 4,334.1  4,345.6 / 4,334.1  137.8 / 155.7  158.3 / 175.7
shift  TT      4,450.7 / 4,441.8  4,450.7 / 4,441.8  93.6 / 104.5   107.6 / 118.1
shift  FF      4,507.4 / 4,501.9  4,507.4 / 4,501.9  67.5 / 76.1    78.0 / 86.4
=====  ======  =================  =================  =============  =============

Every figure is above the 6 ps by which the block's timing can be optimistic at such a gate, so no
repair follows. Every worst path runs from ``tw_ready`` to ``mark_room``. Sign-off's rising arc of
the ``AND5x1`` at SS on S12's layout is 57.65 ps with its late derate, against 58.0 ps at transistor
level with the other inputs steady, which suggests that sign-off's timer adds little or nothing for
inputs that switch together either. That comparison was not made at equal slew and load.

The views on R27
----------------

``make handoff-checks`` on R27 (a build of commit ``08fc337`` whose ECO DEF is byte for byte S16's)
passes the abstract against the GDS, the netlist's equivalence and the parasitics, and every port's
hold arcs within 0.7 ps. The setup arcs are off at the same two ports, further than on S12's layout:
``tw_ready`` by 14.1, 9.8 and 4.0 ps at SS, TT and FF, and ``ahb_hresetn`` by 8.9 and 5.2 ps at SS
and TT, all pessimistic. Every other port is within 0.6 ps.

The views on R34
----------------

``make handoff-checks`` on R34 (release 1.2's layout, whose ECO DEF ``e374c0d2`` the whole run S22
rebuilt byte for byte) passes every check, the setup arcs of ``tw_ready`` and ``ahb_hresetn``
among them. At every port and corner the views agree with the block within 1.0 ps: the worst
difference is -0.96 ps in setup at SS (``tw_addr[175]``) and -0.61 ps in hold at SS
(``tw_addr[113]``). At ``tw_ready`` the view's latest required time at SS is the block's to 0.001 ps
(614.770 against 614.771 ps). Why the difference went was not traced. The stall, which
``tw_ready`` reaches, now goes on to the enables of 1,518 gate copies, and repair rebuilt the logic
in front of them, so the paths through the ``AND5`` and ``NOR2`` of the earlier cause may have
changed. The pending row for the views is removed.

Bad inputs
----------

Each check was seen to fail on an input that breaks it.

=================================================  ========================================  ======
Input                                              Result                                    Time
=================================================  ========================================  ======
``vpt.lef`` with ``ahb_haddr[0]`` two tracks up    shape and label missing, one extra shape  9 s
``vpt_ss.lib`` with ``rq_valid[0]``'s setup        ``rq_valid[0]`` off by -10.00 ps          2 s
constraints 10 ps later
``vpt.spef`` without its first net                 that net unannotated with two loads       4 s
``vpt.v`` with one ``AND2x2`` made an ``OR2x2``    not equal at the second step              2.7 min
=================================================  ========================================  ======

The first three are ``make handoff-bad-inputs``, which ``check-bad-inputs`` runs once the ECO stage
exists. CI's flow ends at detailed routing, so CI runs none of them. The changed gate took minutes
and was run once by hand.

Not checked
-----------

The two SDC files were not checked. The timing views were compared in the functional mode only,
since the shift mode has no view. The GDS was held to the abstract at its pins alone, and its
contents are left to the layout checks of sign-off.
