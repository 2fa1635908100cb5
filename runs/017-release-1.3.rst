.. ---------------------------------------------------------------------------
.. 017-release-1.3.rst: release run of release 1.3, base and ECO
.. ---------------------------------------------------------------------------

======================================
Run 017: release 1.3, base and the ECO
======================================

Run 017 is the release run of release 1.3, the release 1.2 layout with the
metal-only CONFIG flag ECO. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran in a clean clone of commit 81b4f31 with an empty HOME and build folder.
It rebuilt the base from the RTL, signed it off at both grades, ran the own
checks, and then ran the ECO's steps on that base, both ECO sign-offs, the
own checks on the ECO layout and its hand-off views. It ended with status 0
after 166 minutes 51 seconds. ``.ci/run`` ran in a second clean clone, of
commit 73be6c1, which adds two analysis targets and their tool commands to
the release commit.

1 Base
======

No RTL, constraint, design file or flow setting changed after commit 82640b5,
and no flow script other than ``flow/eco.tcl``. ``git diff --stat 82640b5
81b4f31`` on those paths, ``tools/`` and the Makefile reads::

    Makefile         | 112 +++++++++++++++++++++++++++++---------
    flow/eco.tcl     | 162 ++++++++++++++++++++++++++++++++++++++++++++++++++++---
    tools/README.rst |   5 +-

The Makefile's changes lie in the own checks (a DEF to check and a reports
folder as variables), the hand-off (a DEF and GDS as variables), the sign-off
target (the base built at eight threads, the ECO's steps added) and the ECO
section; the targets from synthesis to GDS are unchanged. ``tools/README.rst``
gained the hand-off row of release 1.2. The base that the ECO started from
matches the release 1.2 build of run 016, as the following table shows.

============================== ================================== ==================================
File                           Run 016 (82640b5, 8 threads)       Run 017 (81b4f31, 8 threads)
============================== ================================== ==================================
``lyssa_cabac_final.def``      55f1540bb408d7d795d6d80fb7deb05a   55f1540bb408d7d795d6d80fb7deb05a
``6_final.odb``                025f1c8137fcb0e12e822e9b866ebb2b   025f1c8137fcb0e12e822e9b866ebb2b
============================== ================================== ==================================

The two base GDS files differ in their bytes but not in content: KLayout's
``LayoutDiff`` found them equal. The base sign-off figures in
``runs/signoff.csv`` came out equal to run 016's, so ``--record`` left the
base rows as they were.

2 Sign-off
==========

All four configurations passed::

    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's figures beside run 016's are given in the following table.

=============================== ============== ============== ============== ==============
Figure                          016 ECO, 75    016 ECO, 83    017 ECO, 75    017 ECO, 83
=============================== ============== ============== ============== ==============
verdict                         OPEN           OPEN           PASS           PASS
electrical, slew at ss          3 pins over;   3 pins over    0 pins over    0 pins over
                                1.274 ns
setup slack, ss, func           +0.742 ns      +0.229 ns      +0.741 ns      +0.229 ns
hold slack, ff                  +0.100 ns      +0.100 ns      +0.100 ns      +0.100 ns
frozen base layers, pins,       0 changes      0 changes      0 changes      0 changes
outline
nets routed again               12             12             16             16
power                           95.22 mW       106.22 mW      95.22 mW       106.23 mW
static IR drop                  not listed     not listed     0.127%         0.142%
mutants, all and control        not listed     not listed     93.3%, 95.0%   93.3%, 95.0%
=============================== ============== ============== ============== ==============

The electrical items of the ECO runs read::

    slew/func/ss_100C_1v60   0 pins over; worst u_binarizer.u_top_line0.u_macro/addr0[7] 0.631 ns (at most 1), u_binarizer.u_top_line1.u_macro/addr0[7] 0.5987 ns (at most 1)

and run 016's read::

    fail slew/func/ss_100C_1v60: 3 pins over; worst spare_40_mux2_2_6/S 1.274 ns (at most 1), _38472_/C1 1.274 ns (at most 1)

The ECO variants' mutant draw left survivors 21, 29 and 108, as in run 016;
21 is caught by ``tests/unit/packer_in``, which the sign-off command does not
run.

3 ECO
=====

The layout step took seven spares of cluster 40 and routed 16 nets again
without an antenna fault or router violation. Its log reads::

    eco: CONFIG read select _07962_ from _38472_
    eco: select inputs _07932_, _07958_, _07959_ from _38471_
    eco: sinks arrive 2.860 to 3.480 ns, so a new sink may arrive 2.780 to 3.500 ns
    eco: clknet_leaf_4_axil_tap_y        32    3.006    3.013    0.226    149.8
    eco: clknet_leaf_5_axil_tap_y        32    2.993    2.998    0.213     80.6
    eco: clock clknet_leaf_5_axil_tap_y, margin 0.213 ns, 80.6 um away
    eco: 7 spares used, 938 left

and the comparison with the base::

    components    398574 in the base, 0 differ
    pins             243 in the base, 0 differ
    specialnets        2 in the base, 0 differ
    nets           51365 in the base, 9 changed, 7 added, 0 removed
    eco_nets: pass, 16 nets differ, 16 touched
    eco_nets: FAIL, 16 nets differ, 15 touched

The second line of the last pair is the same comparison with one touched net
left out, which must fail. The proof against the patched RTL was equivalent,
the proof of the copy with the mux's data inputs swapped was not, and the ECO
bench passed on the patched RTL and the routed netlist and failed on the
unpatched RTL with 4 errors.

The touched nets' slews from the layout step (``eco_nets.rpt``) are those of
the specification, section 15.2. The column there taken with the sign-off
SPEF was timed afterwards in the open timer, by hand, from
``build/signoff/lyssa_cabac-eco/layout/final.v`` and
``parasitics/ss_100C_1v60.spef`` with the 75 MHz SDC, taking the largest
``slew_max`` of each net's pins; it gives 0.707 ns on the nor3b's input B,
above the 0.631 ns that the sign-off command names as its worst pin. That
difference was not traced. The first mapping's figures in the ECO notes
(1.189 ns, 43.9 fF, 234 um) were taken by the layout tool's extraction on
the ECO database of run 016, in the same way as ``eco_nets.rpt``.

4 Own checks
============

Every own check of the base and of the ECO layout passed. The ECO layout's
results are listed in the following table.

=============================== ===================================================
Check on the ECO layout         Result
=============================== ===================================================
trunk rule                      clk 53 nets to 14 taps, axil_clk 7 nets to 1 tap,
                                none off the rule
clock report, both grades       insertion 3.443 ns, skew 0.634 ns; axil_clk flops
                                184 (183 and the flag), 2.931 to 2.975 ns
derated timing                  +0.752 ns (75 MHz) and +0.225 ns (83 MHz) setup,
                                +0.128 ns hold; shift +0.752, +0.128 ns
scan shift of the routed ECO    8 chains, 10,736 flops, 8 passed, 0 failed
netlist
new paths, 75 MHz               flag D +24.478 / +0.265 ns, flag reset +24.727 /
                                +0.247 ns, mux into rdata[31] +6.243 / +0.389 ns
new paths, 83 MHz               +21.812 / +0.265, +22.061 / +0.247, +4.910 / +0.389
flag clock arrival, ss          2.955 ns
hand-off views and check        both grades pass, 0 of 10 items failed in each;
                                netlist slack with the hand-off SPEFs +0.754 and
                                +0.227 ns setup, +0.099 ns hold
=============================== ===================================================

``scripts/eco_paths.tcl`` was seen to fail on a list of spares that named an
unused flop of cluster 41 (no setup or hold path into it, and no rising edge
at its clock pin).

5 Analyses
==========

``make hold-classes`` on the release 1.2 layout of run 016 and on the release
1.1 layout rebuilt from commit 4b68f04 gave the classes of the
specification, section 15.4, in 8 seconds; with a folder that holds no
database it stopped with ``4_1_cts.odb is missing``. ``make eco-reach`` on
the base of this run gave the figures of section 15.5; ``scripts/eco_reach.py``
stopped on an unread line.

6 CI
====

``.ci/run`` on a clean clone of commit 73be6c1, with an empty HOME, ended
``ci: 18 passed, 0 failed`` in 16 minutes 50 seconds. A clean clone of
commit 181a060, with the release documents and this record, gave the same in
14 minutes 23 seconds.

7 Not run
=========

``make eco`` alone was not run on a clean clone; its steps ran inside ``make
signoff``, and the same steps ran in a working clone before the release run.
``make handoff-check-negative`` was not run on the ECO's views. The layout
tool's figures for the two wider-spacing attempts of run 016 were not taken.
