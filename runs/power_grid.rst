Power grid from the drop budget
===============================

The own power check (``make power-check``) read 51.95 mV (7.42%) on VDD and
60.11 mV (8.59%) on VSS against the 3% limit (21 mV), worst at the way 0 and
way 1 macros. Two causes were found, one in the check and one in the grid.

Cause in the check
------------------

The drop solver adds any power that is set for an instance to the power of its
Liberty view. The check set each SRAM to 4 mW in the session that had read
Liberty, so every SRAM drew 4 mW and its Liberty figure of 2.55 mW together.
The check now finds each instance's power in a first session and solves the
drop in a second one that reads no Liberty, as sign-off's ir check does. It also
feeds each rail over one pin made of every shape of its M9 block pins, as
sign-off does, takes M8 and M9 at 0.401 Ω a square like sign-off (the platform
has no figure for them), judges only cells with signal pins and the SRAMs, and
names the worst one. On the seeded layout of d741b1c:

====================================================  ==========  ==========
Check                                                 VDD         VSS
====================================================  ==========  ==========
Fed over the M9 pins, sign-off's resistances          52.50 mV    60.89 mV
(36c1c18, SRAMs still counted twice)                  7.50%       8.70%
Solved without Liberty (8e85086)                      32.41 mV    37.59 mV
                                                      4.63%       5.37%
====================================================  ==========  ==========

Both are worst at ``u_dir.g_way[0].u_tag.u_macro``. The corrected check still
fails, which is the grid's fault.

Cause in the grid
-----------------

Each SRAM's M5 straps met only the M6 straps. Its current ran along M6 out
beside the macro to the core's M5-to-M8 stacks, up to 17 µm through 0.288 µm
wide M6 for a pair of abutting macros. The M8 and M9 straps were 21.6 µm apart
for each rail, with VDD and VSS in pairs 3.6 µm apart.

Trial grids were built on the seeded routed layout in a scratch session and
solved as the check's second step, with the seeded layout's instance powers
from ``make power-check``:

=======  ===========  ===========  ===============  ========  ========  ==========
Trial    M8 pitch     M9 pitch     SRAM M5 straps   VDD       VSS       Worst macro
=======  ===========  ===========  ===============  ========  ========  ==========
seeded   21.6, pairs  21.6, pairs  0.12 µm, to M6   32.41 mV  37.59 mV  37.59 mV
C        21.6         21.6         0.216, to M8     7.02 mV   5.97 mV   5.38 mV
D        21.6         10.8         0.216, to M8     6.30 mV   5.62 mV   2.03 mV
A        10.8         10.8         0.216, to M8     5.60 mV   3.94 mV   1.20 mV
A2       10.8         10.8         0.12, to M8      5.60 mV   3.95 mV   1.74 mV
=======  ===========  ===========  ===============  ========  ========  ==========

Pitches are for each rail, and in C, D, A and A2 the rails alternate evenly. A
finer M8 pitch (A) gains little over D, because past D the worst points are the
clock buffers, and it would double the stacks whose M6 landings cut the M6
tracks over the macro row, where M4 is blocked. D was taken, with the M8 rows
moved so that each macro lies under two rows of each rail (6.33 and 5.64 mV in
the same trial). The budget and its estimates are in the specification, under
IR drop.

Stack landings on M6
--------------------

Grid D with 1.6 µm M8 rows was routed and passed the own check (5.63 mV on VDD,
5.94 mV on VSS) and sign-off's grid, macros and routing checks. Sign-off's drc
(``--only drc``, 74 of 370 windows) then failed only its two open rules, with
more markers than run full1:

============  ==============  =============================================
Rule          Markers         Where
============  ==============  =============================================
M6.W.2        161 (was 120)   the lower edge of every M8 row, y = 8.8, 19.6,
                              30.4 ... 84.4 um, 42 of them over the macros
V7.M7.EN.1    41 (was 36)     the same rows, at the V7 arrays
============  ==============  =============================================

Each M5-to-M8 stack lands on M6 with a shape as tall as the M8 row (1.536 um for
the V6 array under a 1.6 um row), and the deck allows M6 at most 0.64 um across
its direction. The markers sit on the grid's stacks, at every row, and not only
where the clock's band wires run: full1's 120 lay at y = 73.5 um, inside the
former VDD row from 72.68 to 74.28 um. The M8 rows are therefore 0.6 um wide. In
the same trial on the first routed layout that grid read 6.42 mV on VDD and 6.72
mV on VSS.

Results
-------

The flow ran from the power grid stage to the ECO stage with ``make flow`` and
``make cts groute route finish eco``, and ``make power-check`` then judged the
routed layout. Placement ran again each time, since its input changed.

=====================================  ===================  ===================  ====================
Figure                                 Before (d741b1c)     1.6 um M8 rows       0.6 um M8 rows
=====================================  ===================  ===================  ====================
Static drop, VDD (own check)           32.41 mV, 4.63%      5.63 mV, 0.80%       6.96 mV, 0.99%
Static drop, VSS (own check)           37.59 mV, 5.37%      5.94 mV, 0.85%       6.69 mV, 0.96%
Worst macro, VDD / VSS                 32.41 / 37.59 mV     2.06 / 1.97 mV       3.65 / 3.01 mV
M9 pin shapes, VDD / VSS               17 / 17              33 / 34              33 / 34
Global route overflow                  0                    0                    0
Die above routing capacity             14.2%                14.0%                12.9%
M6 / M7 use at global route            43.2% / 22.8%        42.7% / 23.1%        42.6% / 22.0%
Setup / hold at global route           +0.9 / +8.7 ps       +7.5 / -12.0 ps      +21.2 / +7.1 ps
Setup / hold after the ECO stage       +32.5 / +4.4 ps      +19.7 / +9.8 ps      +34.4 / +3.2 ps
Router violations                      0                    0                    0
Area, final                            18,787 um2, 57%      18,874 um2, 58%      18,768 um2, 57%
drc, M6.W.2 / V7.M7.EN.1               120 / 36 (full1)     161 / 41             0 / 0 in 34 windows
=====================================  ===================  ===================  ====================

Lines from the check on the final layout::

    power_check: logic 12.86 mW (sequential 5.05, combinational 4.19, clock 3.61), SRAMs 12 x 4.0 mW, 60.86 mW in all
    power_check: VDD worst drop 6.96 mV, 0.994% of 0.70 V, limit 3%, PASS, at clk_trunk_1_cell (73.17, 47.25) over 513477 nodes
    power_check: VSS worst drop 6.69 mV, 0.956% of 0.70 V, limit 3%, PASS, at clk_sram_4_cell (116.32, 67.50) over 513477 nodes

On the layout with 1.6 um rows the check read::

    power_check: VDD worst drop 5.63 mV, 0.804% of 0.70 V, limit 3%, PASS, at clk_sram_2_cell (72.85, 67.77) over 511547 nodes
    power_check: VSS worst drop 5.94 mV, 0.849% of 0.70 V, limit 3%, PASS, at clk_sram_4_cell (116.32, 67.50) over 511547 nodes

``signoff run signoff/odc.toml --only grid,macros,routing`` passed all three on
the layout with 1.6 um rows (grid 7 of 7 items, macros 7 of 7, routing 6 of 6).
On the final layout grid and macros passed and routing had not finished. Its
drc run had finished 34 of its 74 windows, in which the layout with 1.6 um rows
had 78 M6.W.2 and 32 V7.M7.EN.1 markers before the deck's window filter, and
the final layout none.

The timing figures carry a new placement each time, and their changes were not
traced to the grid.

Not checked
-----------

On the final layout, sign-off's routing check and the rest of its drc run had
not finished when this record was written, because the machine was heavily
loaded.

Sign-off's own power and ir checks still cannot run, since its simulation of
the final netlist fails (signoff/pending). The drop in the chip's grid above
the M9 pins is not included.
