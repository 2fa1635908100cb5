.. ---------------------------------------------------------------------------
.. 009-register-trunk.rst: axil_clk trunk, fixed outline, routed proof
.. ---------------------------------------------------------------------------

=====================================================
Run 009: register clock trunk, fixed outline, proofs
=====================================================

The routed layout of run 006 signed off, but the trunk rule, which names no
clock, was applied to ``clk`` alone: ``axil_clk`` ran from its pin through ten
balance buffers and the tree builder's first levels on the default rule, and
``check_trunk`` looked at ``clk`` only. The routed netlist that the chip
receives had never been proved equal to the RTL by the project, the outline
was still derived from each new netlist, and the SRAM paths' margin at the
slow corner was stated nowhere. This run rebuilds the layout from the
placement of run 006 with the changes below, on the RTL of commit a1e342d.

1 Trunk of axil_clk
===================

``check_trunk`` now walks both clock pins and fails when a tap is fewer than
two buffer levels from its pin. On the layout of run 006 it fails as it
should::

    check_trunk: clk: 13 nets to 5 taps (clk_tap_0, clk_tap_1, clk_tap_2, clk_tap_3, clk_tap_gated), 0 off the rule
    check_trunk: axil_clk: 23 nets to 0 taps (), 61 off the rule
    FAIL  axil_clk: axil_clk: 91.12 um on met4 at 0.300 um wide, under twice 0.300 um
    FAIL  axil_clk: the trunk reaches no tap

The clock tree hook now builds a trunk for ``axil_clk`` like the one of
``clk``: a clkinv_16 root under the pin, two stages along a lane of its own
and a tap at the flop nearest the 183 flops' centre, all on the trunk rule
and held against repair. The tree builder works below the tap, and the
balance buffers stand ahead of the tap by the stage that feeds it, on the
rule too. Seven clkbuf_8 now bring ``axil_clk`` to the mean arrival of
``clk`` (1.729 ns), where ten were needed after the pin before (2.179 ns).

The first build placed the root 20 um below the pin, and the router climbed
from the pin to met4 through 0.69 um of met3 at the pin's width. With the
root in the top row under the pin, the pin net drops to it on met2 (11 um).
That build then left two ``clk`` trunk nets off the rule, which run 006 had
not: the input of cluster 1's first-level stage was reached by 17.26 um of
met1, starting 2 um short of the met4 strap at x = 1,363.9 um, and the gated
cluster's net jogged through met2 with 0.08 um of met3 at the default width
beside the strap at x = 1,815.2 um. Both sit where the wide met3 wire meets
the via column under a strap in crowded logic. Routing the two nets again
alone gave a 41.31 um met2 detour. Halving met2 and met3 for other nets round
the trunk's cells in global routing overflowed the window's logic (seven
edges), at 30% and 5 um as well (four), so that was dropped.

A repair step after detailed routing now checks the trunk and routes each
net that is off its rule again together with every net that has wire within
20 um of the faulty segment. With 10 um, three rounds moved the fault from
place to place in the gated cluster. With 20 um the trunk was on its rule
after two rounds (266 and 288 nets), with no routing violation::

    trunk_repair: round 1, segments off the rule:
    trunk_repair: round 1 routed 266 nets again
    trunk_repair: round 2, segments off the rule:
    trunk_repair: round 2 routed 288 nets again
    trunk_repair: trunk on its rule

    check_trunk: clk: 13 nets to 5 taps (clk_tap_0, clk_tap_1, clk_tap_2, clk_tap_3, clk_tap_gated), 0 off the rule
    check_trunk: axil_clk: 11 nets to 1 taps (axil_tap), 0 off the rule
    check_trunk: pass

The trunk of ``clk`` has 3,752 um of met3 and 2,517 um of met4 in 239
segments, and that of ``axil_clk`` 678 um of met3 and 182 um of met4 in 69
segments; every met1 and met2 piece is a pin access of 15 um or less.

2 Outline
=========

The die and core are now fixed settings of the flow (2,925.14 x 1,958.40 um,
5,728,594 um2, under the goal of 5,730,000 um2). The floorplan check fails on
any other die and still holds the utilization at the floorplan between 43%
and 47%. A copy of the floorplan with a die 25 um wider failed it::

    FAIL  die is 2950.14 x 1958.40 um, not the fixed 2925.14 x 1958.40

On the layout of this run it gives 45.0% at the floorplan.

3 Routed netlist
================

``make equivalence-routed`` proves the netlist that ``make handoff`` writes,
with its tree, balance, hold and repair buffers and diodes, equal to the RTL
with ``scan_en`` and ``scan_mode`` held at 0. On this layout it passed in
about 10 s, with 1,878 compare points (80 outputs, 418 macro input pins and
1,380 register inputs) and 78 cells that only load a net let off. A copy in
which one nand2_1 was changed to a nor2_1 failed it, with a difference at
``u_packer.u_out_fifo.u_macro.din0[6]``. ``make signoff`` now writes the
hand-off views and runs this proof.

The sign-off command's own equivalence check of run 006 left 16 of 32,717
compare points to random simulation: the next states of
``u_context.u_init.product[7]`` to ``[10]`` and of
``u_input.s2_count[0..3][1..3]``. The project's proof does not pair
registers one to one, so it covers these registers through their effect at
every output and macro pin, which it proves, and not as points of their own.

4 SRAM margin
=============

``make sram-margin`` times each class of SRAM path on the routed layout with
the late derate of the macro arcs alone raised until the first path of the
class fails: clock to read data for read paths, the macro's setup check for
address, data, mask and enable. The kit's own cells slow down from the
typical corner to ss, 1.60 V, 100 C by 1.31 to 1.92 on delay and 2.04 to
2.24 on setup time (0.15 ns slew, 10 fF). The least factors are given in the
following table.

=============== ========= ============== ==========================
Class           Macro     Fails at       Slack at 1.166 (ns)
=============== ========= ============== ==========================
read data       32x512    9.17           3.562
read data       8x1024    10.63          3.887
read data       32x256    13.27          4.413
enable          32x512    62.80          6.348
address         32x512    70.17          7.107
=============== ========= ============== ==========================

No class fails below the kit's ratios, so no path was shortened. The worst
read path runs from ``u_binarizer.u_top_line0`` across 1,387 um to
``u_binarizer.u_front.line_rd_q``. The figures rest on the typical-only views
and are estimates.

5 Results
=========

The results on the layout of this run are set against run 006 in the
following table. The sign-off figures come from ``signoff run --only
slack,electrical,clocks,placement,routing``, which passed all five.

================================== =============== ===============
Figure                             Run 006         Run 009
================================== =============== ===============
Setup, func, ss (ns)               +0.749          +0.722
Setup, shift, ss (ns)              +1.251          +1.263
Hold, ff (ns)                      +0.059          +0.067
Clock latency, sign-off (ns)       2.751           2.758
Clock skew, sign-off (ns)          0.577           0.588
Clock slew, typical (ps)           125.7           126.5
Insertion, own report (ns)         2.864           2.884
Skew, own report (ns)              0.519           0.527
axil_clk flops' arrival (ns)       2.635 mean      2.518 to 2.539
Derated setup, func, ss (ns)       +0.803          +1.039
Derated hold, func, ff (ns)        +0.112          +0.117
Trunk nets off the rule            0 of 13 (clk)   0 of 24
Global route overflow              none            none
Router violations                  0               0
================================== =============== ===============

DRC, LVS, antennas and IR drop were not run on this layout; the whole
sign-off of the release run covers them.
