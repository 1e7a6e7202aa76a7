M02: the mutant check judges the testbench
==========================================

With sign-off 1.6d the run without a mutant still failed in ``core_reset``, now with another
message::

   [3036285] bench reused quad id 3374

The message is printed at 3.04 us, but the last line before it ("core reset with 14 fills
waiting") comes from the first reset of the run and not from the failing one. With prints in a
scratch copy we found that the failing reset was the one at half a period in the loop over
phases. The reset task woke from its delay at 3034.500 ns, which is exactly a falling edge of the
core clock, and the raster source then missed that falling edge. Its transfer stayed on the link
for a clock after it was taken, so the scoreboard took it twice. The failure of M01 fits the same
pattern, since its missed falling edge at 2953.104 ns came half a period after a rising edge.

Cause
-----

The reset task and the clock generator were due at the same time. The clock fell first, then the
reset task set the pin and waited for the next rising edge. Before a process suspends on an edge,
Verilator 5.046 compares the clock with its last recorded value and wakes the processes whose edge
it finds. For the falling edge of ``core_clk`` the generated test reads the wrong bit (bit 6 of a
trigger word whose falling-edge flag is bit 38 in the mutant build, and bit 17 for bit 49 in the
plain build), so the raster source was never woken. The recorded value was updated anyway, and
the edge was lost for every process still waiting on it. Static ``always @(negedge ...)`` blocks
still ran, since they follow the accumulated triggers. Whether a run meets the fault depends on
the order in which two processes due at one time leave the delay queue, which is why the same
testbench passed on the plain RTL.

Fix
---

The testbench no longer has a delay that ends on a clock edge next to a process that waits on the
clock:

* The raster source is two static processes. It records on the rising edge whether its transfer
  was taken, and on the falling edge it takes the next transfer and drives the link with
  nonblocking writes.
* The core clock's half period is held in whole picoseconds. The reset pin is driven by one task
  that places each change strictly between two edges, or makes it from the falling edge itself
  when the phase is one half. The start-up release uses the same task.

With these changes all twelve runs pass on the RTL as Yosys reads it, and ``core_reset``,
``fabric_reset``, ``random`` and ``backpressure`` also pass there under simulator seeds 2 to 5. The
sign-off bench group passes, with 2.3 s for the twelve runs.

Mutants
-------

The first judgement caught 28 of 30 drawn mutants and 17 of 20 in control logic, over the bars of
26 and 14. Three of the survivors were answered with two new steps in the ``backpressure`` run:

* Replays must leave while every lane still carries a hit. Two fresh pages, with one physical page
  in each column of dirty banks, take every lane of 400 transfers behind one transfer that misses
  on a page in a bank of its own. The missed quads must all leave before the hits end. This kills
  ``replay_starved`` stuck at 0 in the replay buffer and in the stall cause (107, 109). Earlier
  versions on pages warmed before in the run did not kill them. With four or five hit pages the
  marks of a transfer can need two clocks in one dirty column, and on the mutant build's random
  path the two old pages also stalled now and then, so lanes came free without the stall for the
  replay.
* A transfer offered to an empty input register while ``tw_ready`` is held low must be taken
  within four clocks. This kills ``~close`` stuck at 0 in the input-empty term of the stall
  register (93).

==========================  =============  ==============  ==========================
Testbench                   runs passing   all (bar 26)    control (bar 14)
==========================  =============  ==============  ==========================
before (M01)                11 of 12       not judged      not judged
race fixed                  12 of 12       28 of 30        17 of 20
two new backpressure steps  12 of 12       28 of 30        20 of 20
==========================  =============  ==============  ==========================

Two survivors remain, and we see no test for either:

* 10, ``entry_valid[1]`` stuck at 0 in the hit compare of the east merging buffer. A mark for the
  page in entry 1 then takes a spare entry instead of merging. Both entries are written to the
  bank as masked writes of their own bits, so every word ends the same, and the next mark merges
  into the new entry. The only effect is one entry of room for a short time, which the room
  prediction never counts on, because it treats every record as a new page.
* 16, ``sweep_index[4]`` inverted at the address of page-entry bank 0 during a sweep. The sweep
  still writes all 256 words of that bank, only in another order, and the block is idle while it
  sweeps. A reset in the middle starts a full sweep again.

The draw was judged with the default seed only, and no other seed was run. The input-register
step checks the pipeline's one transfer of room from the plan rather than a rate that the interface
specification states.
