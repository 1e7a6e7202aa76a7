M01: the mutant check's run without a mutant
============================================

Sign-off's mutant check first runs every testbench run on the RTL as Yosys reads it, with no mutant on.
Eleven runs pass there, and ``core_reset`` fails at 2.95 us::

   core reset with 14 fills waiting
   [2954175] rq lane 0 dropped valid without a transfer

The same run passes on the RTL itself, in the sign-off bench check and in our own builds. We rebuilt
the check's simulation with prints in the raster source and in the rq link check (scratch copies,
not kept). The source takes the transfer on the rising edge at 2952.747 ns, then does not wake on the
next falling edge (2953.104 ns) nor the rising edge after it, and wakes again at 2953.818 ns. Its
``rq_valid`` therefore stays on the taken transfer for a clock, the link check reads that as a new
transfer waiting with ``rq_ready`` low, and the next falling edge presents a transfer with lane 0
idle. Moving the source to sample ``rq_ready`` on the falling edge alone did not change it, so the
lost wake-up does not come from reading the block's outputs on the rising edge.

The check is listed in ``signoff/pending`` until the cause is found. No mutant has been judged yet,
and the testbench's strength against mutants is unknown.
