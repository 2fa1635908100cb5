.. ---------------------------------------------------------------------------
.. 013-gating-and-tree.rst: bank clock gates, tree plan and area recovery
.. ---------------------------------------------------------------------------

=========================================================
Run 013: Bank Clock Gates, Tree Plan and Area Recovery
=========================================================

Run 013 is a series of layout runs, synthesis to GDS, each judged by the
routed layout's clock report, trunk check and cell accounting, with the
sign-off command's electrical and slack checks on the last ones. They
brought the release 1.1 changes together before the release run (run 014).

1 Area with the release 1.0 RTL
===============================

The first runs kept the release 1.0 RTL. ``make cell-accounting`` on run
010's stage databases showed 8,750 cells added inside global placement by its
timing-driven trial repairs, 6,427 of them still in the routed layout, and
the setup repair after the tree meeting every end by sizing in its first step
and then adding about 3,000 buffers to keep slack beyond the clock. The
following lines come from run 010's tree step.

::

    0 |    0 |    0 |    0 | 0 |   0 | +0.0% | -0.334 | -0.4 | 3 | u_context.s1_state1[0]/D
   1s |    0 | 8005 |    0 | 0 | 108 | +1.0% |  0.200 |  0.0 | 0 | u_context.s1_state1[0]/D
   2b |  895 | 9883 | 3027 | 0 | 133 | +0.8% |  0.200 | -0.0 | 1 | u_core_reset_sync.stage1/D

With placement keeping none of its trial repairs, setup repair by sizes and
pin swaps alone, the spare cells and the decap, the release 1.0 RTL gave the
figures of the following table, from a whole sign-off run.

==================================== ============ ===========
Figure                               Run 010      Run 013
==================================== ============ ===========
cells after the tree                 51,751       47,963
cells of the routed layout           52,055       50,003 with
                                                  900 spares
cell area (um2)                      614,293      644,880
setup, ss / hold, ff (ns)            +0.722 /     +0.925 /
                                     +0.067       +0.033
power (mW)                           108.07       110.01
==================================== ============ ===========

Every other check of the sign-off command passed, with DRC and LVS clean
around the 198,539 decap cells; only the record check failed, on the wire
length against run 010's row. The cell area grew by the sizing of the setup
repair, which the gated RTL paid back with plain flops in place of enable
flops.

2 Bank clock gates and the tree
===============================

The gated RTL has 100 bank gates besides the window's 460. The variants of
the tree plan are listed in the following table, with the clock report at
placement (estimated wires) or on the routed layout (extracted).

========================================== ============ ========== ======== =====================
Variant                                    Insertion    Skew       Wires    Outcome
                                           (ns)         (ns)
========================================== ============ ========== ======== =====================
bank gated taps off the first spine stage, 3.911        0.766      placed   spine stage
2 x 2 clusters                                                              overloaded
gated taps off a gated spine stage         (means 3.5   n/a        placed   that stage
                                           to 3.7)                          overloaded
3 x 2 clusters, sdlclkp_4 bank gates       3.944        0.766      placed   gate trees shorter
the same, routed                           3.427        0.708      routed   skew over 0.7
gate balance ahead of each gate            3.683        0.933      routed   trunk repair moved
                                                                            nets; roots pushed
                                                                            down by spares
gated roots under the pin, odd branches    3.272        0.570      routed   kept
scan chains by gate, gate margin 0.08 ns   3.118        0.488      routed   kept
========================================== ============ ========== ======== =====================

Hung on the first spine stage, the six gated branches slowed that stage and
every tap behind it by about 0.3 ns: the cluster taps fell from 2.9 to 3.2 ns
to 2.5 to 2.9 ns once the branches moved. A gated spine stage of its own
carried the same six branches and slowed them instead. Two gated roots under
the pin, each with three branches of an odd stage count, made the gated taps
two or more stages shorter than the cluster taps, which pays for the gate
and its tree. Inside one gated tap, the flops spread over up to 0.66 ns,
because gates with few flops drive them directly and gates with 64 take two
levels; a clkbuf_2 pad ahead of each early gate brought them together.

A spare cell cluster landed in the top rows under the clock pins and pushed
both roots two rows down, and the pin nets then ran 18.6 um on met2, off the
trunk rule. Clusters now keep 60 um from the clock pins. The trunk check
also failed on a 0.08 um met3 piece that the router marks TAPER at a via over
a pin, and on a 34 um met2 jog of a gated branch past a met4 strap, which the
repair's rounds at 20 um did not clear; the check now passes such a taper of
1 um or less, and the repair's reach grows by 20 um a round, which cleared
the jog.

3 Hold repair and the scan chains
=================================

With the gated branches, hold repair added 2,601 cells, against 301 in
release 1.0: 1,319 on data inputs and 1,198 on scan inputs. The chains had
passed from gate to gate every few flops. Taken gate by gate, and with the
gate balance margin at 0.08 ns, hold repair fell to 1,409 cells and the
placed cells to 50,020 without the spares.

4 Routing
=========

Without the trial repairs of global placement the cells are smaller, and one
or two gcell edges beside the window or in the binarizer's neighbor logic
stayed a track over capacity at one site of cell padding; at two sites none
did. The congestion report also listed edges that only reached into the
reserve with tracks free, which the stage's check had counted as overflow;
the check now takes the router's own total.

The first whole sign-off run of the gated layout failed the electrical
check on twelve data inputs of ``u_binarizer.u_top_line0`` (1.100 ns, limit
1.0 ns), on nets of about 600 um from one clkbuf_2 and an antenna load gate.
A slew margin on the flow's repair at global routing did not find them. A
slew repair after the antenna diodes with 20% in hand did, and then one
``syn_data`` path missed hold at the fast corner by 0.047 ns; repairing hold
again added 101 buffers and an overflow, so the cells behind the syntax
inputs are held at their sizes through the slew repair instead. The
sign-off command's electrical and slack checks then passed (42 of 42 slack
items).

5 The RTL check
===============

The first clean-clone sign-off run of the release candidate (commit 7871cff)
passed every check but one: the sign-off command's RTL check stopped with an
error, not a miss.

::

    ERROR rtl  0 of 1 items passed, 77 s
      error run: read_slang: these cells are in no Liberty file and no
      [[macro]]: $mem_v2

The gated RTL wrote the entries of 17 arrays (the input stage's queue, the
binarizer's job queue, word, record and control entries, and the output
FIFO's entries) from always_ff blocks on different gated clocks. Read as
RTL, each such array became a memory with write ports on several clocks,
which the check's reading could not map to registers. Each entry is now a
register of its own in its generate block, assigned into the array that the
reads use. The synthesized netlist was proved equal to the changed RTL, the
bench passed its 16 items, and no array of the RTL is left as a memory when
read the same way. The release run (run 014) starts from that commit.

