.. ---------------------------------------------------------------------------
.. 023-uhd-run-width.rst: the UHD ECO with the 27-bit run
.. ---------------------------------------------------------------------------

===========================================================
Run 023: the UHD ECO again, with the coder's run in 27 bits
===========================================================

A slice of release 1.5 may hold 32,400 macroblocks and carry 103.7 million
bits, but the twice-patched RTL still counted the coder's run of
outstanding 1s in 25 bits, sized on release 1.4's largest slice of 26.1
million. Given a run of 2^25 + 10 ones, the resolve stage wrote the group's
0 and 10 ones. Run 023 widens the run to 27 bits in the UHD patch and in
the layout ECO, rebuilds the UHD layout on the release 1.3 layout of this
checkout, and signs it off at both grades. The build files are those of
commit 3e2d351 and the layout steps ran at eight threads. It is not a
release run: ``make signoff`` of all seven levels from a clean clone of the
same commit is run 024.

1 Function
==========

``eco/uhd.patch`` widens ``group_run`` and ``RUN_STEP`` of
``lyssa_coder_bits.sv`` to 27 bits. No other count or bound of the block
depends on the length of a slice. The resolve stage's unit bench
(``tests/unit/coder_bits``, written from specification sections 2.4.2 and
2.4.3 by an author other than the patch's) gave the following results
(``make uhd-unit``, about 30 s with both builds).

========================================= ================ ================
Run                                       Twice-patched    Release 1.3 RTL
========================================= ================ ================
2^25 + 10 ones closed by a 0              pass             fail, bit 11
2^25 + 10 ones closed by a carry          pass             fail
the same with pk_ready at 50%             pass             fail
2^25 - 1 ones                             pass             pass
2^25 ones                                 pass             fail, bit 1
103,680,000 ones                          pass             fail
three random slices under backpressure    pass             pass
========================================= ================ ================

The bench was also seen to fail on private copies of the stage with one
bit corrupted, a count cut, the ALIGN fill inverted, a record changed while
it waits, a record lost, a carry removed and the first-bit drop broken.
``make uhd-function`` passed lock, design, bench (16 of 16), coverage
(99.76% lines, 99.40% branches) and mutants (93.3% and 95.0%, survivors
21, 29 and 108 as in release 1.3).

2 Logic patch
=============

The run's added logic is ``eco/uhd_run_logic.sv``, synthesized alone, so
that the front stage's 395 synthesized cells stay those of run 021; one
module for both gave 468 cells, against 395 and 13 apart. The patch
script finds release 1.3's compare of run bits 24:0 with the 32-bit step
(net ``_03011_``), moves its two loads to a gate that adds bits 26:25, and
takes the long-run and keep terms (both held inverted) and the record
clock gate's enable as inputs. Random states almost never put a 25-bit run
within the step, so the run's bits are drawn with random lengths; with
plain random states the compare matched constant nets.

The two forms of the high bits' next state are compared in the following
table.

================================= ====================================================
Form                              Result
================================= ====================================================
carry and borrow from bit 24 and  patched netlist proved equivalent; after six sizing
its next state (13 cells)         rounds nine run cells stood at -1.12 ns at 12.0 ns
                                  with no stronger master, and the rounds ended as if
                                  met; stopped before sign-off
kept: carry from the run's bits   patched netlist proved equivalent; three rounds, the
24:5 all 1 and bits 4:0 plus the  run cells at +1.41 ns or more, nine front cells and
shift, borrow from bits 24:5 all  two run cells sized
0 (32 cells)
================================= ====================================================

The sizing rounds now stop when an added cell is under zero slack with no
stronger master, and write its path. A copy of the kept layout with
``uhd__712_`` given its strongest master (maj3_4) and timed at 10.5 ns
stopped them::

    uhd__712_   maj3_4   0.142   16.3   -0.842  none stronger, over the limit
    Error: uhd_eco.tcl, 515 uhd_eco: 1 cells stay over the slew limit or under zero slack with no stronger master

3 Layout
========

The start was built in this checkout by ``make gds THREADS=8``, ``make
eco-synth`` and ``make eco-layout THREADS=8``: the base's DEF and database
had run 016's sums and the flag ECO's those of its release run, as ``make
base-digest`` and ``make uhd-start`` check.

================================= ====================================================
Figure                            Value
================================= ====================================================
cells added                       438 (427 synthesized, the remainder's buffer, an
                                  inverter and 9 scan flops); 213 removed
sizing rounds                     3; 11 cells took stronger masters
decap and fill removed            677 cells under new cells; decap 204,724 cells,
                                  8.597 nF before and 204,796, 8.591 nF after
new cells from their target       median 6.9 um, largest 24.0 um
nets routed again                 636; router violations 0; antenna faults 0
new scan links                    run bits 26:25 on chain 5 at 14.3 and 20.2 um;
                                  longest 113.7 um; clk chains 1,505 to 1,511
clock leaves                      each new flop on its sibling's leaf
UHD routed DEF, database MD5      0fad1c280b19c52465a846d7302c5257,
                                  7d87baec0e952ce112f9c58d9a800769
================================= ====================================================

4 Checks
========

``make uhd-equivalence-routed`` proved the routed netlist equal to the
twice-patched RTL, and the copy with ``pos_x[7]``'s data and scan inputs
swapped ended NOT-EQUIVALENT. ``make uhd-bench`` passed 18 of 18 runs on
the routed netlist from a random two-state start, the UHD workload gave
1.908 bins a cycle on the RTL and the routed netlist, and the release 1.3
RTL failed it. ``make uhd-checks`` passed: trunk rule (clk 53 nets,
axil_clk 7, none off), clock report, derated timing, scan shift 8 of 8,
four-state 2 of 2 and random-start 24 of 24 on the twice-patched RTL.
``make uhd-handoff`` wrote both grades' views, and the hand-off check read
them back, 10 of 10 at each grade.

================================= =============== ===============
Figure (own checks)               75 MHz          83 MHz
================================= =============== ===============
derated setup, ss                 +0.753 ns       +0.226 ns
derated hold, ff                  +0.084 ns       +0.084 ns
clock insertion, skew             3.458, 0.650 ns 3.458, 0.650 ns
================================= =============== ===============

The clock report is 15 ps over the start's 3.443 ns and 16 ps over its
0.634 ns, where the target allows 10 (run 021: 18 ps). Its latest sink is
``u_binarizer.u_front.line_wr_data[19]`` under the untouched write-data
gate, as in run 021. ``make uhd-bench-four-state`` still fails: the locked
workload in four states from unknown memories stops at 1,333 us with
``syn_ready`` unknown (run 021: 740 us).

5 Sign-off
==========

Both UHD configurations were run with ``--record``::

    SIGNOFF PASS lyssa_cabac-uhd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-uhd: 30 passed; not applicable: rebuilt, levels, faults, record

================================= =============== =============== ===============
Figure (sign-off)                 75 MHz          83 MHz          Run 021
================================= =============== =============== ===============
setup slack, ss, func / shift     +0.739 ns       +0.227 /        +0.739 /
                                                  +0.739 ns       +0.227 ns
hold slack, ff                    +0.049 ns       +0.049 ns       +0.048 ns
power                             95.27 mW        106.28 mW       95.25, 106.27
IR drop                           0.127%          0.142%          the same
placed cells                      51,882          51,882          51,848
cells added, removed, resized     438, 213, 0     438, 213, 0     404, 213, 0
nets rerouted (frozen check)      864             864             789
cell area                         620,774 um2     620,774 um2     620,481 um2
================================= =============== =============== ===============

``.ci/run`` on a clean clone of commit 3e2d351 with an empty HOME printed 26
passed, 0 failed in 12 min 9 s, with a sign-off run beside it, and exited
with status 2: the count at the end of ``scripts/ci_steps.sh`` still asked
for 25 passes, one fewer than the steps once ``make uhd-unit`` had joined
them. Commit 01412f6 sets the count to 26 and prints a short or long count;
``.ci/run`` on a clean clone of 01412f6 with an empty HOME passed 26 of 26
steps and exited 0 in 11 min 59 s.

6 Not run
=========

The 2^25-bit runs were simulated on the RTL alone; on the routed netlist
the proof stands for them, since a run of 33 million bits through the
whole block's gates was not simulated.

The unit bench drives the fields that the stage should ignore (raw data
beyond its count, chunk bits above the carry, the fields of kinds other
than BINS) as zero, holds ``scan_en`` low, resets only at the start, and
does not reach the run's own wrap at 2^27, which lies above the largest
slice. Specification 2.4.3 gives the low stage's chunk as a sum but no
table of the chunk's fields, kinds and flush, so the bench takes them from
the sum and from 2.4.2.
