.. ---------------------------------------------------------------------------
.. 026-release-1.6.rst: release run of release 1.6
.. ---------------------------------------------------------------------------

=====================================================
Run 026: release 1.6, seven levels from a clean clone
=====================================================

Run 026 is the release run of release 1.6. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a clean clone of commit 62f2af9, whose build
files are those of commit 00868ff (the commit after it changes only
``tools/README.rst``), with an empty HOME and build folder, and exited 0
after 287 min 24 s, beside the rebuild and sign-off of release 1.5's base
in section 4 and the CI run. It rebuilt the block's base with the clock
repair and the compact derivative side by side, the flag ECO on the base and the UHD
ECO on the flag ECO, and ran every own check of the four layouts, the
clock slew check among them. ``.ci/run`` on a clean clone of the same
commit gave 26 passed, 0 failed, and exited 0 after 22 min 20 s, beside the
release run. The sign-off command was version 1.6d.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS for all seven levels, at most two
runs at a time::

    SIGNOFF PASS lyssa_cabac_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-uhd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-uhd: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check of the first two runs had nothing to compare, since the
folder of locked files beside the clone was put in place only after they
had started; ``signoff run --only lock`` on each of the two, with its own
output folder, then passed 3 of 3 items in the same clone. The runs
recorded their figures in ``runs/signoff.csv``. The figures that changed
against release 1.5 are listed in the following table; the derivative's
are equal to run 020's.

=============================== ===================== =====================
Figure                          Release 1.5 (run 024) Release 1.6 (run 026)
=============================== ===================== =====================
base setup, ss, 75 / 83 MHz     +0.744 / +0.231 ns    +0.734 / +0.221 ns
base hold, ff                   +0.100 ns             +0.094 ns
flag ECO setup, 75 / 83 MHz     +0.741 / +0.229 ns    +0.733 / +0.221 ns
flag ECO hold, ff               +0.100 ns             +0.094 ns
UHD setup, 75 / 83 MHz          +0.739 / +0.227 ns    +0.733 / +0.221 ns
UHD hold, ff                    +0.049 ns             +0.056 ns
base power, 75 / 83 MHz         95.21 / 106.22 mW     95.34 / 106.37 mW
UHD power, 75 / 83 MHz          95.27 / 106.28 mW     95.40 / 106.43 mW
placed cells, base              51,657                51,678
cell area, base                 619,291 um2           619,500 um2
clock slew, typical, sign-off   117.6 ps (run 017)    113.6 ps
static IR drop, 75 / 83 MHz     0.127 / 0.142%        0.127 / 0.141%
wire, base                      3,888,560 um          3,888,705 um
=============================== ===================== =====================

The 21 more placed cells are the repair's 14 clock cells and six antenna
diodes and one buffer that the antenna repair added on the nets routed
again; the 24 decap cells that the repair took out are not counted as
placed cells.

2 Layouts
=========

Every layout came out with the MD5 sums that make checks or that run 025
gave, as listed in the following table.

=================== ================================== ==================================
Layout              Routed DEF                         Database
=================== ================================== ==================================
base (1.6)          42548110f1c91b445aa6b03f09175dd9   17b179406d46fbba189a5f85db7c5429
flag ECO (1.6)      3340017d98fc3526a43b7d10d59bc0e6   13e4aa5ee1eee6c1313f3b45cdda6dbe
compact (1.4)       fdd4f640aed95ee9144a14aab0fd0eaa   76de009841ff53124fd5d9bd45dc421b
UHD ECO (1.6)       63e1dfa681c06c8264ca3f3448ec7a91   508904f74022783f49b388fd789db111
=================== ================================== ==================================

The UHD layout equals run 025's in the working tree, which make does not
check.

3 Own checks
============

The own checks of make signoff passed on every layout. ``make
clock-slew`` passed 9 of 9 sessions on each layout; the worst clock pin
of each is listed in the following table (ns, in every mode and grade).

=============== =========================================== ======= =======
Layout          Worst pin, slow corner                      typical fast
=============== =========================================== ======= =======
base            ``clkbuf_1_6__f_clk_tap_0_y/A`` 0.4719       0.2924  0.2198
flag ECO        ``clkbuf_1_6__f_clk_tap_0_y/A`` 0.4719       0.2924  0.2198
UHD ECO         ``clkbuf_1_6__f_clk_tap_0_y/A`` 0.4718       0.2924  0.2198
compact         ``clk_trunk_2/A`` 0.4780                    0.3015  0.2212
=============== =========================================== ======= =======

``make clock-slew-negative`` passed: the check failed on the base with
the 83 MHz SDC's copy whose clock limit is 0.45 ns (first pin over
``clkbuf_1_6__f_clk_tap_0_y/A``, fall 0.4719 ns) and on the copy without
the line. The base's own clock report gave 3.453 ns of insertion and 0.645
ns of skew (flop arrivals 2.808 / 3.055 / 3.453 ns, SRAM pins 2.861 / 3.020
/ 3.129 ns), the flag ECO's 3.453 and 0.644 ns; derated timing gave
+0.747 (base) and +0.746 ns (flag ECO) of setup at 75 MHz, +0.219 ns at
83 MHz and +0.121 ns of hold on both. The base's trunk rule found 58 clk
nets to 14 taps, none off. Its decap report counts 204,700 decap cells of
8.596 nF. The scan shift, four-state run, routed-netlist proof, SRAM
margin and hand-off views of both grades passed on the base and the flag
ECO, and those of run 020 on the derivative. The UHD ECO's steps gave the
results of run 025: its fourth sizing round changed no master, its routed
netlist proved equivalent to the twice-patched RTL and the swapped copy
not, and 18 of 18 routed benches passed from a random start with 1.908
UHD bins a cycle. Its own clock report gave 3.469 ns of insertion and
0.660 ns of skew, 16 ps each over its start (the flag ECO), where its
target allows 10 ps, which stays open; derated timing gave +0.746 ns
(75 MHz) and +0.219 ns (83 MHz) of setup and +0.092 ns of hold.

4 The sign-off command on release 1.5's base
============================================

``signoff/pending`` lists the electrical check's clock limit as a
``tool:`` row. To try it again with version 1.6d, release 1.5's base was
rebuilt by ``make layout-base`` in a clean clone of commit 85435b3 (routed
DEF MD5 55f1540bb408d7d795d6d80fb7deb05a, as in run 024), and ``signoff
run signoff/lyssa_cabac.toml --only electrical`` ran on it. It passed 19 of
19 items; the slow-corner items read "0 pins over; worst
u_binarizer.u_top_line0.u_macro/addr0[7] 0.631 ns (at most 1)" in both
modes, although 15 clock pins of that layout are over the SDC's 0.5 ns
(specification, section 18.1). The row stays.

5 Not run
=========

``make uhd-bench-four-state``, a listed miss, and ``make uhd-unit``, a CI
step, are not part of ``make signoff``; the first ran in run 023, the
second in this run's CI.
