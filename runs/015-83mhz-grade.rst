.. ---------------------------------------------------------------------------
.. 015-83mhz-grade.rst: first layouts of the 83 MHz grade
.. ---------------------------------------------------------------------------

==================================
Run 015: 83 MHz grade, first layouts
==================================

Run 015 builds the layout to the 83 MHz grade (clk 12.0 ns, axil_clk 24.0
ns) in the working tree on 8 threads and judges it with the sign-off
command's slack, electrical, clocks and power checks of
``signoff/lyssa_cabac_83mhz.toml``, the clock report of both grades and the
bench and mutants of ``make function``. It is not a release run: the whole
sign-off of either grade, the own checks of ``make signoff``, the hand-off
views and ``make eco`` were not run on this layout.

1 Layouts
=========

Three layouts were built, listed in the following table. Layout A is the
release 1.1 RTL and flow with the 83 MHz constraints, layout B adds the clock
balance by delay cells, and layout C, at commit 1fd14d5, adds the output skid
register, the joint tap search with delay cells and the upsized late gated
branches.

============================ ============ ============ ============
Figure                       A            B            C
============================ ============ ============ ============
setup slack, ss, func, ns    +0.241       not judged   +0.161
setup slack, ss, shift, ns   +0.622       not judged   +0.734
hold slack, ff, ns           +0.008       not judged   +0.115
insertion, own report, ns    3.655        3.974        3.350
skew, own report, ns         0.888        1.185        0.639
power, mW                    107.05       not judged   106.22
logic power, mW              39.88        not judged   39.04
clock power, mW              15.05        not judged   14.45
cells ahead of the taps      37 clkbuf_8  28           24
gate pads                    210          not counted  37
hold buffers                 1,677        not counted  1,757
============================ ============ ============ ============

Layout A met 12.0 ns by sizing alone, worst at ``m_axis_tready`` into the
output queue (+0.241 ns), but failed the clock report: one window entry's
valid flop lay 450 um from its seven state flops, and the four inverter
levels behind its gate, one of them a clkinv_2, brought those flops 0.4 ns
after the rest of the tree::

    u_context.u_window.g_entry[240].u_gate.u_cell/GCLK (sdlclkp_1)  15.200
    clkbuf_1_0_0__00889_/Y (clkinv_2)                                 15.690
    u_context.u_window.g_entry[240].valid$_DFF_PP0_/CLK              15.974

Layout B brought every tap to the latest tap's mean with delay cells, which
raised the taps' means and kept that branch, so its insertion and skew grew.
Layout C keeps the joint whole-step search of release 1.1 and builds each
tap's delay from delay cells, and gives a late gated branch drive 8. Its
worst paths at 12.0 ns are ``m_axis_tready`` into the head's tag (+0.161
ns), the context head into stage 1 (+0.177 ns) and the binarizer's element
word (+0.234 ns).

2 Function
==========

``make function`` on the RTL with the skid register passed lock, design,
bench, coverage and mutants: 1.919 bins a cycle, 99.756% of lines and
99.307% of branches, 96.7% of all mutants and 95.0% of control mutants.
The survivors are mutant 29 (a constant bit of the cleared ``cur_mvd``) and
mutant 108 (``line_rd_en`` without reset), the two of release 1.1. The unit
bench of the output FIFO passes 14 of 14 runs on the new RTL.

3 Sign-off at 75 MHz
====================

``make signoff`` with ``SIGNOFF_ARGS=--record`` on 8 threads and an empty
HOME, in a clean clone of commit 1fd14d5, rebuilt layout C and gave SIGNOFF
PASS for ``signoff/lyssa_cabac.toml`` (29 passed; frozen, rebuilt, levels,
faults and record not applicable), with the figures in the following table.
Its rows in ``runs/signoff.csv`` replace those of run 014.

=============================== ============ ============
Figure                          run 014      run 015
=============================== ============ ============
setup slack, ss, ns             +0.557       +0.734
hold slack, ns                  +0.127       +0.115
power, mW                       95.96        95.21
logic power, mW                 35.89        35.14
clock latency, sign-off, ns     not listed   3.150
clock skew, sign-off, ns        0.674        0.734
clock slew, typical, ps         113.6        124.7
placed cells                    51,201       51,620
cell area, um2                  620,805      619,029
IR drop                         0.13%        0.13%
=============================== ============ ============

4 Not run
=========

The run of ``signoff/lyssa_cabac_83mhz.toml`` in the same ``make signoff``
and the own checks after it were cut off, so the 83 MHz grade has no whole
sign-off run yet. The hand-off views of both grades and ``make eco`` were not
run on layout C.
