Flow and sign-off timing on one layout
======================================

The flow's last stage and sign-off time the same routed database, so their
worst slacks should agree to a few ps. This record puts them side by side and
explains each difference of more than 10 ps. Both read ``constraints/func.sdc``
with the clock tree built, so the clocks are propagated and the port delays
count from the mean clock arrival in both.

The flow's figures come from a session set up as the ECO stage sets it up: the
slow and fast libraries in two scenes, the SRAM's typical view in both,
extraction with the kit's ``rcx_patterns.rules``, and ``report_checks`` at each
scene. The ECO stage now writes these reports itself
(``eco_registers_setup_slow.rpt`` and the like). Sign-off ran ``signoff run
signoff/odc.toml --only slack,corners,parasitics -j 4`` with its own ``--out``,
and its figures are read from ``timing/func/CORNER/sta.tsv`` and the reports
beside it. "Between flops" leaves out paths that start or end at a port or a
macro pin.

Layout of d741b1c
-----------------

Run so-clock-base, on the layout of main at d741b1c (route-ring).

==========================  ==========  ========  ==========  ===============================================
Check                       Flow (ps)   Sign-off  Difference  Worst path (sign-off)
==========================  ==========  ========  ==========  ===============================================
Setup at SS, all            +32.5       +34.3     +1.8        macro ``rd_out[0]`` to ``bounds_ok_q``
Setup at SS, between flops  +33.3       +41.2     +7.9        ``match_q[24]`` to a clock gate's ENA
Hold at SS, all             +24.6       +23.5     -1.1        ``count_q[9]`` to ``slot_q[8]/SI``
Setup at FF, all            +309.0      +307.6    -1.4        ``lsu_rsp_ready`` to ``out_data_q[56]``
Hold at FF, all             +4.4        -1.5      -5.9        ``successor_set_q[0]`` to a macro's ``addr_in[0]``
Hold at FF, between flops   +4.4        -0.6      -5.0        ``entry_request_q[98]`` to ``entry_request_q[60]/SI``
==========================  ==========  ========  ==========  ===============================================

No difference reaches 10 ps. The flow is optimistic on hold at FF by 5 to 6
ps, on the same scan path in both. On that path sign-off's capture clock
arrived 3.6 ps later than the flow's (377.0 against 373.4 ps) and the data 1.8
ps earlier (362.8 against 364.6 ps). Sign-off extracts afresh with the same
rules, but gives the vias the resistance of the rules (17.2 ohm on V1 to V3,
11.8 on V4 and V5), where the flow's extraction takes that of the technology
LEF, which has none. The clock reaches the flops through a via stack from M6 or
M7, so its late arrival is where that shows first. The hold at the macro's
address pin takes the 10% early derate of the SRAM's typical view in both, and
was also about 6 ps worse in sign-off.

Reading the parasitics once for both scenes or once for each scene
(``read_spef -corner``) gave the same flow figures here, to 0.1 ps.

Because of this gap the ECO stage now requires 6 ps of hold at FF on its own
extraction, and repairs with a margin of 9 ps, so that sign-off still finds the
hold met.

Layout of this change
---------------------

The flow's figures on the layout of `Clock tree to a 40 ps skew budget
<clock_tree.rst>`_, from the same session set-up:

===========================  ==========  ==============================================
Check                        Flow (ps)   Worst path
===========================  ==========  ==============================================
Setup at SS, all and flops   +8.7        to ``u_ift.stage_access[81]``
Hold at SS, all and flops    +26.3       to ``g_lsu_request[13].entry_request_q[3]/SI``
Setup at FF, all             +287.4      to ``u_select.out_data_q[43]``
Setup at FF, between flops   +453.8      to ``u_ift.stage_access[84]``
Hold at FF, all and flops    +8.6        to ``g_handle[25].entry_handle_q[53]/SI``
===========================  ==========  ==============================================

Sign-off's run on this layout (``--out build/so-clock``) had not finished when
this record was written, so its side of the table is open. Setup at
SS keeps the 35 ps uncertainty in both, and no constraint was changed.

Layout of 965f26f
-----------------

The layout of the second clock tree (commit 965f26f, run clock-tree-2), as
rebuilt on the main line by ``make eco`` at 36ee29d. The flow's figures are the last lines of
the ECO stage's log (``Eco: worst setup ... at the slow corner`` and at the
fast corner) and its path reports; sign-off's are the whole run base5
(``signoff run signoff/odc.toml -j 8 --record``), read from
``timing/func/SS`` and ``timing/func/FF``. Both time the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow (ps)
     - Sign-off (ps)
     - Difference
     - Worst path
   * - Setup at SS
     - +17.0
     - +21.3
     - +4.3
     - ``lsu_rsp_ready`` to ``u_select.places_used_q[3]`` in both
   * - Hold at SS
     - +16.5
     - +16.6
     - +0.1
     - sign-off: ``entry_request_q[79]`` of request 40 to ``u_ift.stage_access[55]``
   * - Setup at FF
     - +297.4
     - +293.4
     - -4.0
     - --
   * - Hold at FF
     - +8.2
     - +7.1
     - -1.1
     - scan hops between ``g_lsu_request`` entries in both (flow 21 to 20, sign-off 42 to 32)

No difference reaches 10 ps. Setup at SS keeps the 35 ps uncertainty in both,
and no constraint was changed. The ECO stage's repair margin of 8 ps for hold
and its least hold of 6 ps cover the 1.1 ps by which sign-off is the more
pessimistic at FF. "Between flops" was not read on this layout, since the ECO
stage's log no longer reports it.
