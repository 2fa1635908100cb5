.. ---------------------------------------------------------------------------
.. 014-release-1.1.rst: release 1.1 from clean clones
.. ---------------------------------------------------------------------------

==================================
Run 014: Release 1.1
==================================

Run 014 is the release run of release 1.1: ``make signoff`` with
``SIGNOFF_ARGS=--record`` on 8 threads and an empty HOME, in a clean clone of
commit 4b68f04, then ``make eco`` on 4 threads with ``SIGNOFF_ARGS=--record``
in the same clone, and ``.ci/run`` with ``THREADS=4`` in another clean clone
of the same commit. The commits after 4b68f04 change only documents and run
records. ``make signoff`` took 54 min 45 s and ``.ci/run`` 15 min 37 s.

The layouts that led to this one were built from the release 1.0 RTL fix
of the arrays and are described in the specification (sections 6.6, 6.7,
7.2, 7.3 and 10.4): with the per-entry registers the first clean clone
routed with 0.877 ns of clock skew, and the gate moves, the window's three
gated taps and the repairs by sizing brought it to this record.

1 Sign-off
==========

The sign-off command's verdict lines of the whole run were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 276 s
    PASS  slack        42 of 42 items passed, 279 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  placement    4 of 4 items passed, 316 s
    PASS  bench        16 of 16 items passed, 356 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  macros       15 of 15 items passed, 551 s
    PASS  power        4 of 4 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  exceptions   3 of 3 items passed, 600 s
    PASS  constrained  19 of 19 items passed, 600 s
    PASS  clocks       16 of 16 items passed, 600 s
    PASS  sdc          23 of 23 items passed, 601 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 837 s
    PASS  rtl          7 of 7 items passed, 906 s
    PASS  lvs          12 of 12 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 2119 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that the command recorded in ``runs/signoff.csv`` and in its
report are listed in the following table.

=============================== ==============================
Figure                          Run 014
=============================== ==============================
setup slack, ss, func / shift   +0.557 / +0.647 ns
hold slack, ff, both modes      +0.127 ns
power, macros, logic            95.96, 60.07, 35.89 mW
placed cells                    51,201 (960 spares)
cell area                       620,805 um2 (613,118 without
                                the spares)
utilization                     46.3%
clock latency, skew (sign-off)  3.194, 0.674 ns
clock slew, typical             113.6 ps
port skew                       0.176 ns
IR drop                         2.34 mV, 0.13%
line and branch coverage        99.756%, 99.305%
mutants, all and control        96.7%, 95.0% (93.3%, 95.0% by
                                the locked bench alone)
bins a cycle, workload          1.919
=============================== ==============================


2 Project checks
================

Every own check of ``make signoff`` passed. Short excerpts of their reports
follow::

    ok    64 spare clusters, every logic cell within 225 um of one
    check_floorplan: placed layout meets its targets
    check_trunk: clk: 59 nets to 14 taps (...), 0 off the rule
    check_trunk: axil_clk: 13 nets to 1 taps (axil_tap), 0 off the rule
    clk       flop   10552    2.779    2.975    3.433
    clk       sram      16    2.856    2.994    3.100
    axil_clk  flop     183    2.952    2.978    2.985
    insertion   3.433 ns, limit 3.5 ns
    skew        0.655 ns, limit 0.7 ns
    func   slow   setup      0.712     0.000       0  u_packer.u_fifo.entry_first[6]$_DFFE_PP_/D
    func   fast   hold       0.149     0.000       0  u_input.s3_last[4]$_DFF_P_/D
    shift  slow   setup      0.930     0.000       0  u_core_reset_sync.stage1$_DFF_P_/D
    shift  fast   hold       0.149     0.000       0  u_input.s3_last[4]$_DFF_P_/D
    handoff-check: pass, 0 of 8 items failed
    four-state: 2 passed, 0 failed
    scan-shift: 10735 flops, 8 passed, 0 failed

The proof of the routed netlist against the RTL, with the scan chains held
off and the 960 spare cells let off by name, ended equivalent.

The flow's global routing left one met3 edge over after the full reroute;
one round of clearing the overflowed gcell removed it::

    Total          3262241        577448           17.70%             1 /  0 /  1
    lyssa: round 1, cells cleared from 1 overflowed gcells and their neighbours
    Total          3262241        577503           17.70%             0 /  0 /  0

``make cell-accounting`` gave 51,209 cells in the routed layout with the
eight macros, 40,980 of them kept from synthesis, and ``make decap-report``
204,357 decap cells of 8.576 nF (specification, sections 10.3 and 8.1).

3 ECO
=====

``make eco THREADS=4 SIGNOFF_ARGS=--record`` in the same clone took
36 min 16 s. It patched the RTL with the CONFIG flag of the ECO notes,
synthesized it, rewired five spares of cluster 41 and routed 12 nets again
on a copy of the routed database, and then ran the proof, the negative
proof, the ECO bench and the sign-off of the variant. Excerpts::

    eco: flag     spare_41_dfrtp_2_10      sky130_fd_sc_hd__dfrtp_2, 125.7 um away
    eco: either   spare_41_nor2_2_3        sky130_fd_sc_hd__nor2_2, 96.7 um away
    eco: held     spare_41_inv_2_5         sky130_fd_sc_hd__inv_2, 103.6 um away
    eco: next     spare_41_nand2_2_0       sky130_fd_sc_hd__nand2_2, 90.7 um away
    eco: select   spare_41_mux2_2_6        sky130_fd_sc_hd__mux2_2, 100.8 um away
    eco: rerouted nets with antenna faults: 0
    eco: 5 spares used, 955 left
    PASS  frozen       3 of 3 items passed, 426 s
    PASS  drc          3 of 3 items passed, 1998 s
    SIGNOFF PASS lyssa_cabac-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The proof of the ECO netlist against the patched RTL ended equivalent, the
proof with the spare mux's data inputs swapped ended not equivalent, and the
ECO bench passed on the patched RTL and the routed ECO netlist and failed on
the unpatched RTL, as the target requires. The frozen check found no change
to the base layers, the pins or the outline. The variant's figures are in
``runs/signoff.csv`` under ``lyssa_cabac-eco``: setup +0.556 ns, hold
+0.127 ns, 51,201 placed cells.

4 CI
====

``.ci/run`` on a clean clone of 4b68f04 with an empty HOME::

    PASS cases (1 s)
    PASS model (7 s)
    PASS unit-input (34 s)
    PASS unit-regs (29 s)
    PASS unit-binarizer (62 s)
    PASS unit-core (219 s)
    PASS unit-top (71 s)
    PASS function (258 s)
    PASS flow (174 s)
    PASS four-state (4 s)
    PASS reset-random (29 s)
    PASS scan-shift (18 s)
    PASS equivalence (14 s)
    PASS equivalence-placed (14 s)
    ci: 14 passed, 0 failed


5 Before and after
==================

The figures of release 1.0 (run 010) and release 1.1 are set side by side in
the following table.

=============================== ============== ==============
Figure                          Run 010        Run 014
=============================== ============== ==============
setup slack, ss                 +0.722 ns      +0.557 ns
hold slack, ff                  +0.067 ns      +0.127 ns
power                           108.07 mW      95.96 mW
logic power                     48.01 mW       35.89 mW
placed cells, spares aside      52,047         50,241
cell area, spares aside         614,293 um2    613,118 um2
clock insertion, own report     2.884 ns       3.433 ns
clock skew, own report          0.527 ns       0.655 ns
decap                           none           8.58 nF
spare cells                     none           960 in 64 clusters
=============================== ============== ==============

6 Not run or open
=================

- Placed cells without the spares, 50,241, miss the target of 49,500 after
  four attempts (``signoff/pending``, specification section 10.4).
- Skew and insertion leave 45 ps and 67 ps to their targets.
- The derated timing report, the SRAM margin report and the hand-off views
  were made on this layout; no chip-level run read the views.
- Mutants 29 and 107 survive (specification, section 11.9), and
  ``u_coder.spare_valid`` without reset stays a listed miss outside the draw.
