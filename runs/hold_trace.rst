Hold at the fast corner in the hand-off sessions and in sign-off
================================================================

The fast timing model's session reported +3.8 ps of hold for the base
revision and +6.4 ps for the ECO revision, where sign-off's worst hold at FF
is +7.1 ps on both (runs base5 and eco5, and the release run release-main).
This record traces the difference path by path.

Run hold-trace: ``make hold-trace`` at the commit that adds it, on the
layouts of run release-main (the build folder's ``10_eco.odb`` and fast SPEF
of each revision, byte-identical to those of the release run) and on the
layout and FF parasitics that sign-off wrote in that run, given by
``SIGNOFF_LAYOUTS``. The target reads the fast cell views, the SRAM's typical
view and ``constraints/func.sdc`` after the wires, as the fast hand-off session
does, and reports the worst hold slack of the whole block and of three kinds
of path: register to register, input port to register, and register to output
port. It runs four sessions per revision: the router's timer on its own
database with the view's parasitics, with the ports' driving cells removed as
in the hand-off session and with them kept, and OpenROAD's timer (the one
that sign-off runs) on sign-off's layout, once with the view's parasitics and
driving cells removed and once with sign-off's parasitics and the constraints
as they are. It took 37 minutes at eight threads. It judges nothing; it stops
with an error where an input is missing, as it did in this checkout before
its sign-off folder was given (``hold-trace: no
build/signoff/odc/layout/final.odb``).

Two further sessions of the base revision, in the same setting with the
drivers removed and the view's parasitics, one in each timer, reported the
paths from ``ring_in_data[8]`` and ``ring_in_data[40]`` in full
(``report_checks -fields {slew cap input_pins}``) and the delay calculation
of gate ``_071910_`` from A2 to Y (``report_dcalc``). They were typed
sessions, not a make target; their figures are marked below.

Figures
-------

Hold slack at FF in ps, functional mode.

==============================================  ======  ===========  ==========  ===========
Session                                         Block   Registers    Inputs      Outputs
==============================================  ======  ===========  ==========  ===========
Base, router, view SPEF, drivers removed        +3.81   +8.20        +6.47       +3.81
Base, router, view SPEF, drivers kept           +3.81   +8.20        +13.37      +3.81
Base, OpenROAD, view SPEF, drivers removed      +7.78   +8.22        +7.78       +37.47
Base, OpenROAD, sign-off SPEF (sign-off's)      +7.12   +7.12        +12.83      +33.16
ECO, router, view SPEF, drivers removed         +6.38   +8.36        +6.38       +12.65
ECO, router, view SPEF, drivers kept            +8.36   +8.36        +13.44      +12.65
ECO, OpenROAD, view SPEF, drivers removed       +7.89   +8.37        +7.89       +35.08
ECO, OpenROAD, sign-off SPEF (sign-off's)       +7.14   +7.14        +12.61      +35.38
==============================================  ======  ===========  ==========  ===========

The first row of each revision is the hand-off session's setting and gives
its figure (+3.81 and +6.38 ps); the last gives sign-off's (+7.12 and +7.14
ps, equal to the +7.1 ps of runs base5 and eco5).

Causes
------

Three differences add up to the gap. Each makes the router's timer the more
pessimistic one, and every figure above meets hold.

1. Output ports, 33.7 ps. The worst output of the base revision is
   ``net_tx_flit[115]``, whose output delay counts from the clock arrival of
   the register nearest the mean (``set_output_delay -reference_pin``, placed
   by the sign-off command's SDC helper). For the hold check the router's
   timer takes that register's late clock arrival (``entry_request_q[91]`` of
   entry 26 at 335.88 ps, with 8 ps of uncertainty and 11.79 ps of clock
   reconvergence pessimism taken off: required time 332.09 ps). OpenROAD's
   timer, on the same parasitics, takes the early arrival (``entry_request_q[94]``
   at 290.45 ps, no reconvergence credit: 298.45 ps). The launch side agrees
   within 0.04 ps (arrival 335.90 and 335.93 ps), so the slack goes from +3.81
   to +37.47 ps. The helper picks a register in each timer's own figures, which
   is why the two name different registers of the same entry. The late arrival
   is the bound that covers an outside register clocked as late as the
   block's; sign-off's +33.2 ps rests on the early one. The ECO revision's
   helper picks another register, and its worst output in the router's timer
   is ``lsu_rsp_data[64]`` at +12.65 ps.
2. Input ports, 8.4 ps on one gate. The ECO revision's worst input in the
   hand-off setting is ``ring_in_data[8]`` to ``u_ring.epoch_q[8]``, and the
   base revision's the same path (+6.47 ps). Its last gate, ``_071910_``
   (AO32x1), has A2 and A3 on one net. The router's timer counts the two
   inputs switching together and gives the falling arc 16.34 ps; OpenROAD's
   timer gives the table value with the derate, 24.72 ps, for the same input
   slew (47.4 ps) and load (2.77 fF) (typed sessions). On that path OpenROAD
   reports +14.89 ps against the router's +6.47 ps (typed sessions). Removing
   the ports' driving cells, as the hand-off session does, takes a further
   5.6 ps off the input paths (``ring_in_data[40]``: +13.37 ps with them in
   the router's timer, +7.77 ps without in a typed session).
3. Register to register, 1.1 ps. On the same parasitics the two timers agree
   within 0.02 ps (+8.20 and +8.22 ps, ``entry_request_q[77]`` of entry 21 to
   ``entry_request_q[65]/SI`` of entry 20). Sign-off's own extraction gives
   +7.12 ps on a neighbouring scan path (entry 42 to entry 32), 1.1 ps less.
   That difference was not traced further here; on an earlier layout the
   run record "Flow and sign-off timing on one layout" found the vias'
   resistance in sign-off's extraction behind one of the same kind.

Not done
--------

* The register that the SDC helper picks for the port budgets was not
  changed, and the hand-off session still reports one figure for the whole
  block; the integration notes give the split.
* No session timed the output ports with OpenROAD's timer against the
  reference register's late arrival, so sign-off's output hold with that
  bound is not known beyond the router's +3.81 ps on the view's parasitics.
