.. ---------------------------------------------------------------------------
.. 021-uhd-eco.rst: the UHD frame ECO built and signed off
.. ---------------------------------------------------------------------------

=====================================================
Run 021: the UHD frame ECO on the release 1.3 layout
=====================================================

Run 021 built the UHD ECO of specification section 17 in the working tree,
on the release 1.3 layout of a clean clone of commit 0fff487 (the flag ECO's
routed DEF 13d7a3fdce6b67b52130ebc186a17702 and database
288b0756dd525279c218a6a6a581bb61, as ``make uhd-start`` checks them), and
signed it off at both grades. The layout steps ran at eight threads. It
also closed release 1.4's loose ends. It is not a release run: ``make
signoff`` of all seven levels from a clean clone was not run.

1 Function
==========

The locked benches pass on the twice-patched RTL (16 of 16 runs, 1.919 bins
a cycle). The UHD bench, written from the interface and specification,
passes its five runs on that RTL and fails every one on the release 1.3 RTL
(the first difference at width 128 in ``uhd_widths``). Its workload gives
1.908 bins a cycle. ``make uhd-function`` passed lock, design, bench,
coverage (99.8% lines, 99.3% branches by the design's own bench) and
mutants; the survivors are release 1.3's 21, 29 and 108. The model read the
SLICE widths from the old bits and was mended with the bench.

2 Logic patch
=============

The patch script's first forms each failed a check, as listed in the
following table; the last is the one kept.

================================= ====================================================
Form of the added logic           Result
================================= ====================================================
7-bit points widened by gates,    the proof of the patched netlist found no relation and
saturation matched by simulation  named the unit count's bit 6: its saturation net also
                                  held a rare term of the column load; the support
                                  rule followed
read address held only where the  proof inconclusive from some power-up state: the
flop has an enable                address flop without enable lost its hold term
synthesized for a 12.0 ns clock   -4.58 ns at 12.0 ns on the remainder's enable
                                  (27 levels, 15 loads on an o21ai_0)
virtual 7.0 ns clock              -0.315 ns on the read address behind pf_start
whole 8-bit compares              -1.045 ns on 180 endpoints, the stall path of N6
kept: 7-bit compare of the unit   +0.224 ns at 83 MHz derated, the worst path release
above, read address mux after     1.3's own; the proof passes
pf_start
================================= ====================================================

3 Layout
========

The first sign-off of the layout failed electrical (the remainder's enable
at 1.605 ns, the width flop's data at 1.478 ns) and DRC (nwell and hvtp
gaps at 34 places where removed start cells had left empty sites). The
sizing rounds, the buffer on the enable and the refill of freed sites
followed. The kept layout:

================================= ====================================================
Figure                            Value
================================= ====================================================
cells added                       404 (397 logic, 7 scan flops); 213 removed
sizing rounds                     3; 9 cells took stronger masters
decap and fill removed            618 cells under new cells, sites of removed cells
                                  refilled
new cells from their target       median 7.4 um, largest 24.0 um
nets routed again                 561; router violations 0; antenna faults 0
longest new scan link             113.7 um; clk chains 1,505 to 1,511
clock leaves                      each new flop on its sibling's leaf, within 7 ps
================================= ====================================================

Two attempts to keep the new wires a track from the untouched clock
wires near the new cells, by obstructions over the clock wires and then
along their sides, left 6,232 and 8,686 router violations and were dropped.

4 Checks
========

``make uhd-equivalence-routed`` proved the routed netlist equal to the
twice-patched RTL; the copy with ``pos_x[7]``'s data and scan inputs
swapped ended NOT-EQUIVALENT. ``make uhd-checks`` passed: trunk rule (clk 53
nets, axil_clk 7, none off the rule), clock report, derated timing at both
grades and in shift, scan shift 8 of 8, four-state 2 of 2, random-start 24
of 24 on the twice-patched RTL. The clock report reads 3.461 ns of
insertion and 0.652 ns of skew against the start's 3.443 and 0.634 ns, 18
ps worse where the target allows 10. The latest sink sits under the
top-line write-data gate, which the ECO does not touch: its leaf net
gained 5.4 fF (76.0 to 81.5 fF) from new wires beside it, and the leaf
buffer arrives 14 ps later.

================================= =============== ===============
Figure (own checks)               75 MHz          83 MHz
================================= =============== ===============
derated setup, ss                 +0.751 ns       +0.224 ns
derated hold, ff                  +0.084 ns       +0.084 ns
clock insertion, skew             3.461, 0.652 ns 3.461, 0.652 ns
================================= =============== ===============

``make uhd-bench`` ran the locked benches, the flag bench and the UHD bench
on the routed netlist from a random two-state start. In four states from
unknown memories the locked workload ends in unknowns at 740 us (run 01 of
the first routed bench): the routed netlist passes the same run with the
top-line memories cleared, and the twice-patched RTL passes it in four
states. ``make uhd-bench-four-state`` keeps that run, and it is listed in
``signoff/pending``.

5 Sign-off
==========

Both UHD configurations were run with ``--record`` on the kept layout::

    SIGNOFF PASS lyssa_cabac-uhd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-uhd: 30 passed; not applicable: rebuilt, levels, faults, record

================================= =============== ===============
Figure (sign-off)                 75 MHz          83 MHz
================================= =============== ===============
setup slack, ss, func / shift     +0.739 ns       +0.227 / +0.739 ns
hold slack, ff                    +0.048 ns       +0.048 ns
power                             95.25 mW        106.27 mW
IR drop                           0.127%          0.142%
placed cells                      51,848          51,848
cells added, removed, resized     404, 213, 0     404, 213, 0
nets rerouted (frozen check)      789             789
mutants, all and control          93.3%, 95.0%    93.3%, 95.0%
branches                          99.398%         99.398%
================================= =============== ===============

``make uhd-handoff`` wrote both grades' views of the UHD layout, and the
hand-off check read them back: 10 of 10 items at each grade.

6 Loose ends of release 1.4
===========================

- ``make eco`` alone in a clean clone of 1cb1161 took 87 min: both flag ECO
  sign-offs passed (31 checks), and the routed DEF and database came out
  with the sums above.
- ``make handoff-check-negative LAYOUT=compact`` on run 020's views: all
  four spoilt copies failed as they must. The copy without the function
  model's arc also reported the shift mode's arc missing, so the
  one-instance top may take the function model's arcs in both modes; an
  arc missing from the shift model alone may go unseen.
- ``make reset-random LAYOUT=compact RESET_RUNS=full``: 24 passed.
- ``make power-classes`` on run 020's databases: of the derivative's
  +0.79 mW of logic power, +1.01 mW lies on the context engine's data nets
  (their wire 310.5 to 386.2 pF) and +0.12 mW on the packer's (22.9 to
  33.3 pF), against -0.15 mW of clock and -0.12 mW of hold cells.

``.ci/run`` on a clean clone of commit c6c9584 with an empty HOME gave
25 passed, 0 failed in 15 min 57 s, its four lanes side by side and a
release run beside it. A first clean clone of d56adaf gave 23 of 25: the
binarizer's and top level's unit benches ran the uhd_* cases on the frozen
RTL, and they now leave them to the UHD bench.

7 Not run
=========

The release run of release 1.5 (``make signoff`` of seven levels from a
clean clone) stopped on a full disk before the UHD sign-offs (run 022).
