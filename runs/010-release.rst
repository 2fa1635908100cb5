.. ---------------------------------------------------------------------------
.. 010-release.rst: release 1.0 from clean clones
.. ---------------------------------------------------------------------------

=========================
Run 010: release 1.0
=========================

Release 1.0 was built and checked from clean clones of commit 8edf70b, each
with an empty home folder and 8 threads for the layout: ``make signoff`` in
one clone and ``.ci/run`` in another (with 4 threads), side by side. The
commits after 8edf70b change documents and run records only. This run holds
the layout of run 009: every stage gave the same figures.

1 First attempt
===============

The same pair of runs on commit 6f24a67 gave SIGNOFF PASS and a green CI
(14 of 14 steps, 627 s), but ``make signoff`` failed on the hand-off views.
The model sessions of mode func and mode shift read no SDC, because the shell
took ``$mode_undriven`` in the hand-off recipe for one variable name::

    make[1]: *** [Makefile:226: handoff] Error 1
    views       fail    6 of 11 views, -1 match MD5SUMS
    handoff-check: FAIL, 8 of 8 items failed, 0 s

The shift models of run 009 had been written by hand, in sessions of their
own, which is how the fault got past. Commit 8edf70b writes ``$${mode}``, and both runs were made again from
new clones.

2 Results
=========

``.ci/run`` passed its 14 steps in 611 s. ``make signoff`` ended with exit 0
after 2,007 s, of which the sign-off command's DRC took about 19 minutes::

    PASS  drc          3 of 3 items passed, 1166 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same target all passed::

    check_floorplan: floorplan layout meets its targets
    check_floorplan: placed layout meets its targets
    check_trunk: clk: 13 nets to 5 taps (clk_tap_0, clk_tap_1, clk_tap_2, clk_tap_3, clk_tap_gated), 0 off the rule
    check_trunk: axil_clk: 11 nets to 1 taps (axil_tap), 0 off the rule
    insertion   2.884 ns, limit 3.5 ns
    skew        0.527 ns, limit 0.7 ns
    derated_timing: func pass
    derated_timing: shift pass
    below the kit ratio: none
    handoff-check: pass, 0 of 8 items failed, 146 s
    four-state: 2 passed, 0 failed
    scan-shift: 8 passed, 0 failed

The proof of the routed netlist (``equivalence-routed``) passed, with 78
cells that only load a net let off, the diodes among them. In the same clone
``make handoff-check-negative`` failed both spoilt copies
for their faults (a LEF pin moved by 0.46 um, a setup arc taken out of the
slow model), and ``make reset-random RESET_RUNS=full`` passed 24 of 24 runs.

The worst paths of each mode are listed in the following table. Sign-off
slack is the sign-off command's; the derated columns are the project's own
report, with the hold derate for aging on the clock cells.

====== ======= =========== =========================================================== ==========
Mode   Check   Corner      Path                                                        Slack (ns)
====== ======= =========== =========================================================== ==========
func   setup   ss          u_context.head_word[99] to u_context.s1_state1[4]           +0.722
func   hold    ff          syn_data[49] to u_input.in_word1[49]                        +0.067
shift  setup   ss          rst_n to u_core_reset_sync.stage1                           +1.263
shift  hold    ff          syn_data[49] to u_input.in_word1[49]                        +0.067
func   setup   ss, own     to u_binarizer.u_pack.q_bin[4]                              +1.039
func   hold    ff, own     to u_input.in_word1[5]                                      +0.117
shift  setup   ss, own     to u_core_reset_sync.stage1                                 +1.438
shift  hold    ff, own     to u_input.in_word1[5]                                      +0.117
====== ======= =========== =========================================================== ==========

The SRAM margin table is that of run 009 and of the specification, section
9.6: the least factor is 9.17, on the read data of the 32x512 macros, and no
class lies below the kit's ratios. The other figures are listed in the
following table.

================================== ====================================
Figure                             Run 010
================================== ====================================
Placed cells                       52,047
Utilization                        46.2%
Die                                2,925.14 x 1,958.40 um, 5,728,594 um2
Clock latency, skew, slew          2.758 ns, 0.588 ns, 126.5 ps
Port register skew                 0.333 ns (clk), 0.015 ns (axil_clk)
Static IR drop                     0.11% (1.94 mV)
Power                              108.1 mW, 60.1 mW of it in the SRAMs
Router violations, DRC             0, 0
Coverage, lines and branches       99.8%, 99.3%
Mutants caught, all and control    93.3%, 95%
Bins per cycle, workload           1.919
================================== ====================================

3 Notes
=======

The sign-off command's equivalence check left 15 of its 32,717 compare points
to random simulation, one fewer than in run 006. It noted that its DRC decks
did not check density, and that the SRAMs were not checked inside in DRC and
LVS. Power and IR drop rest on typical-only SRAM views and are estimates.
The placed cell count stays above the plan and is listed in
``signoff/pending``.
