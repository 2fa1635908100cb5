.. ---------------------------------------------------------------------------
.. 019-compact-clock.rst: clock trunk and skew of the compact derivative
.. ---------------------------------------------------------------------------

===============================================
Run 019: clock trunk and skew of the derivative
===============================================

Run 019 took layout F of run 018 through detailed routing and the project's
trunk check and clock report, in layouts F to U. Layouts F, G, H and R ran
with ``make LAYOUT=compact gds THREADS=8`` in the working checkout; I to Q
ran at four threads in scratch copies, two side by side, and were judged by
the clock report alone. Placement and routing depend on the thread count,
so only the layouts at eight threads stand for the release; layout S ran at
six, and its figures differ from R's by that as well as by its change. The clock report reads the slow corner with the
kit's max rules (limits 3.5 ns and 0.7 ns); release 1.2 reads 3.443 ns and
0.634 ns there.

1 Trunk
=======

- Layout F: the trunk check failed 11 segments. The balance cells' nets
  ``clk_tap_2_pad_0`` and ``clk_tap_gated_2_pad_0`` ran on met1 and met2 for
  up to 101 um. Their runs went x first from the hub along the north, over
  the top lines; the stages that landed on the macros were legalized off
  them, and the router took the nets round the macros on met1 and met2.
  The trunk repair's five rounds did not clear them.
- Layout G ran each trunk run y first where that crosses less macro (less
  run over a macro and its halo). Ten segments stayed off. The net of
  ``clk_tap_bank_2``'s balance cells carried about 600 um of met1 through
  the corridor east of the FIFO, since its cells stood by the stage that
  feeds the tap, 900 um away. ``clk_tap_bank_4``, 460 um from the pins,
  had one trunk stage in its run and so was fed one buffer level from the
  pin, under the rule's two.
- Layout H put the balance cells beside the tap driver and gave each gated
  run at least three stages. The trunk rule held on both clocks (49 and 8
  nets), and it holds in every later layout.

2 Skew
======

============ ================================================== =========== ======== ============================================
Layout       Change                                             Insertion   Skew     Earliest and latest sink
============ ================================================== =========== ======== ============================================
H            as above                                           3.450 ns    0.801    input stage ``block_last`` 2.648, binarizer
                                                                                     ``el_word`` 3.450
I            bank gates joined within 250 um in place of 500    3.474       0.960    binarizer ``entry_aux`` 2.514
J            3 by 3 clusters                                    not built   -        the tree hook stopped on a trunk net
                                                                                     (ODB-0373)
K            a gate still late after upsizing moved onto its    3.529       0.816    55 gates moved, every tap later
             tap's net
L            a clkbuf_8 after the clkbuf_2 among the balance    3.473       0.859    binarizer ``cur_mvd`` 2.614
             cells
M            as L, bank gates joined by distance alone          3.414       0.859    input stage ``block_last`` 2.555
N            as L, a skew window of 0.55 ns: drivers early      3.471       0.716    471 of 911 drivers, 187 cells
             by more take cells to the window's edge
O            as N, window 0.50 ns                               3.471       0.701    578 drivers, 230 cells
P            window 0.55 ns, cells to the window's middle       3.462       0.747    flops 2.865 to 3.462; SRAM pin 2.715
Q            as P, window 0.50 ns                               3.458       0.734    SRAM pin 2.725
R            as P, the SRAMs' clock pins in the window          3.460       0.623    binarizer ``line_rd_q`` 2.837,
                                                                                     ``el_word`` 3.460
S            as R, buffers where no drive meets the drive rule  3.503       0.629    six threads; insertion over the limit
T            as S, a gate still 0.5 ns late after upsizing      3.213       0.561    window ``g_entry[65].valid`` latest;
             moved onto its tap's net                                                the window took 40 cells
U            as T, hold margin 0.06 ns after global routing     3.220       0.571    1,505 hold cells against 1,365
============ ================================================== =========== ======== ============================================

In layout H the flops of each clock gate lay within 0.03 ns of each other,
and the spread came from the gates. Behind the gated taps, the input
stage's small gates (9 to 19 flops) came 0.13 to 0.15 ns before their
tap's mean and took no balance cell, since the shortest cell beside a gate
added more than twice that; the binarizer's element word gate, whose 64
flops lie apart, took four levels behind it and came 0.66 ns after its
tap's mean, and upsizing its branch did not move it. The window's gates on
the largest gated tap (231 gates) came up to 0.32 ns late.

The skew window of layout R measures every sink's arrival on the placement
estimate after the taps are balanced, and gives each clock driver whose
earliest sink lies more than 0.55 ns before the latest sink delay cells
beside it, aimed at the middle of the window. Aimed at the window's edge
(layouts N and O), a difference of 0.1 ns took no cell. The placement
estimate reads the latest flop at 3.742 ns against 3.460 ns as routed, so
the window is not the routed skew. The latest sink, and so the insertion
delay, stays where the balance left it: 3.460 ns, 17 ps over release 1.2's
3.443 ns and within the 3.5 ns limit.

Layout R was signed off by the sign-off command alone (``signoff run
signoff/lyssa_cabac_compact.toml -j 6``, 20 minutes): 29 checks passed and
the record check failed, as the first run of a new level has no row in
``runs/signoff.csv``; setup +0.400 ns at ss, hold +0.097 ns at ff, power
96.775 mW. Its own checks passed but for the drive rule: two register-half
nets over 1.0 ns on the placed database and two on the routed one, an
``and2_4`` with 204 fF and a hold delay cell ``dlygate4sd3_1``, which no
drive of their own cells brings within it. Its hold repair took 1,263
cells.

Layout S buffered those nets, and both drive-rule checks passed, but its
insertion delay read 3.503 ns. The latest sink was the element word gate
again. Layout T moved that one gate, which stayed 0.66 ns late after its
branch was upsized, from its leaf onto the tap's own net; the balance then
brought it back to its tap's mean, the latest sink became a window entry at
3.213 ns, and the skew window had only 29 drivers to lift. Its hold repair
took 1,365 cells, and derated timing read +0.636 ns setup at ss and +0.096
ns hold at ff. Layout U, with the repair margin after global routing at
0.06 ns in place of 0.10, took 1,505 hold cells, so the margin stayed at
0.10 ns. Layout T is the layout of release 1.4, built again in run 020.
Layouts S to U ran at eight threads in scratch copies, S at six.
