Gate simulation in sign-off: the clock gates' latches
=====================================================

Sign-off's gatesim check failed every run on both netlists (run1 below: 0 of
22 items), and its power and ir checks failed on the same workload run, while
the RTL bench passed and both netlists passed all eleven runs in the
four-state simulator. The failing run was repeated from its command file, with
a probe on ``u_chase.u_fetch_gate`` and the register ``u_chase.fetch_entry_q``
behind it, in three builds: sign-off's own, the same with the compiler's
data-flow optimization off (``-fno-dfg``), and sign-off's RTL build.

Trace
-----

The workload run from seed 1, times in ns, clock period 1.111 ns. IQ is the
gate's enable latch.

=======  ===  ======  ==  ========  ==========  ======  ===========  ======  ========
Time     CLK  ENA     SE  IQ        GCLK        IQ      GCLK         IQ      GCLK
                          sign-off  sign-off    no DFG  no DFG       RTL     RTL
=======  ===  ======  ==  ========  ==========  ======  ===========  ======  ========
346.410  1    0 to 1  0   0         0           0       0            0       0
346.965  0    1       0   **0**     0           1       0            1       0
347.521  1    1 to 0  0   0         **0**       1       1            1       1
=======  ===  ======  ==  ========  ==========  ======  ===========  ======  ========

ENA changes only just after rising edges, while the latch is closed, at the
same times in the netlist and the RTL, and SE stays 0. In sign-off's build the
latch never opens, so ``fetch_entry_q`` keeps its start value and the
STUB_FETCH of cycle 313 names entry 48. Over the first 400 ns from all ones,
112 of the 130 gates pulse on every clock edge whatever their enable, and only
the 11 gates of ``u_ring`` follow it.

Cause
-----

Sign-off writes ICGx1_ASAP7_75t_R from its Liberty statetable as an
``always_latch`` and ``GCLK = CLK & IQ``, which is a correct model. In the
generated C++ the data-flow optimizer moves the latch's two conditions (CLK low
with ENA, CLK low without) into variables that are recomputed only after
rising clock edges, while the latch itself is evaluated at both edges. At a
falling edge it reads both as 0, and IQ keeps its old value. In the RTL build
each gate is its own module and the latch becomes a table lookup that reads
the clock directly, so the RTL passes.

=========================================  ===================================
Build                                      Result
=========================================  ===================================
sign-off gatesim, run1                     0 of 22 items passed, 847 s
sign-off's 44 synthesized-netlist runs     0 of 44 pass
same build command plus ``-fno-dfg``       44 of 44 pass (synthesized netlist)
same build command plus ``-fno-dfg``       44 of 44 pass (final netlist)
sign-off bench on the RTL                  15 of 15 items passed
=========================================  ===================================

The design is not at fault, so nothing in it changed. The gatesim, power and
ir rows stay in signoff/pending as faults of the command, with this trace in
their reasons. ``make netlist-bench`` (both netlists in the four-state
simulator) and ``make power-check`` stand in.

Not checked: the power check's own activity build was not rebuilt without the
optimization, only the gatesim builds of the same final netlist. The two
narrower switches of the optimizer were not tried. The runs were made on the
layout of commit d741b1c's flow, with the netlists of build/flow and
build/route at that commit.
