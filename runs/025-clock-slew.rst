.. ---------------------------------------------------------------------------
.. 025-clock-slew.rst: clock pins held to the SDC's clock limit
.. ---------------------------------------------------------------------------

=======================================================
Run 025: the clock repair after routing, and its check
=======================================================

The SDC of both modes limits the slew of every clock-network pin to 0.5 ns
(``set_max_transition -clock_path 0.5 [all_clocks]``). The base of
releases 1.2 to 1.5, read with the kit's max rules at ss_100C_1v60, broke
that limit at 15 pins in both modes, and so did every level built on it:
the block and its flag and UHD ECOs at both grades. The sign-off command's
electrical check held those pins to the 1.0 ns of ``max_slew_ns`` and
Liberty's limits, and passed them. Run 025 adds a repair of the clock
network after detailed routing (``flow/clock_repair.tcl``) and a check of
every clock pin against the SDC's clock limit (``make clock-slew``),
rebuilds the base, the flag ECO and the UHD ECO on it, and checks each
layout. The build files are those of commit 00868ff, and the layouts were
built at eight threads in the working tree. It is not a release run:
``make signoff`` of all seven levels from a clean clone is run 026.

1 The misses
============

``make clock-slew`` on the release 1.5 base (DEF MD5
55f1540bb408d7d795d6d80fb7deb05a) failed at the slow corner in both modes
and at both grades, with these 15 pins (rise slews, ns)::

    clk_tap_5/A                      0.5679    end buffer of tap 5, clkbuf_8,
    clk_tap_5_pad_051118/X           0.5649    about 850 um of trunk wire
    sram_clock_2/A                   0.5281    first-level net of tap 0, inv_8,
    clkbuf_leaf_9_clk_tap_0_y/A      0.5279    with an SRAM clock copy
    clkbuf_leaf_8_clk_tap_0_y/A      0.5278    325 um away
    clkbuf_leaf_7_clk_tap_0_y/A      0.5278
    clkbuf_1_2__f_clk_tap_0_y/Y      0.5278
    clk_tap_0/A                      0.5241    end buffer of tap 0, clkbuf_8,
    clk_tap_0_pad_051112/X           0.5210    about 850 um of trunk wire
    sram_clock_3/A                   0.5053    first-level net of tap 0, inv_16,
    clkbuf_leaf_0_clk_tap_0_y/A      0.5018    with an SRAM clock copy
    clkbuf_leaf_1_clk_tap_0_y/A      0.5016    827 um away
    clkbuf_leaf_3_clk_tap_0_y/A      0.5015
    clkbuf_leaf_2_clk_tap_0_y/A      0.5015
    clkbuf_1_0__f_clk_tap_0_y/Y      0.5013

The end buffers are the balance padding of section 7.3 of the
specification, which stands beside the trunk stage that feeds the tap; the
SRAM clock copies hang on the first-level net nearest their SRAM. Both were
sized on placement estimates.

2 Repair
========

The repair runs in the routing stage's last hook, before the trunk repair.
It reads the wires with the kit's max rules for the slow corner and takes
the drivers of every clock net with a pin over 0.45 ns (the target keeps a
margin under the limit: the layout tool reads the end buffers' wide trunk
wires 16% heavier than the open extractor, 0.636 against 0.568 ns at tap
5, and some tree nets lighter). The layout tool found 40 pins over the
target on 11 nets in the first pass. Its log::

    pass 1: 40 clock pins over 0.45 ns, 11 drivers
    clkbuf_4_10__f_clk_tap_3_y: sram_clock_9/A, 399 um away, moved to a copy beside it
    clkbuf_1_0__f_clk_tap_0_y: sram_clock_3/A, 827 um away, moved to a copy beside it
    clkbuf_1_2__f_clk_tap_0_y: sram_clock_2/A, 325 um away, moved to a copy beside it
    clkbuf_1_3__f_clk_tap_2_y: sram_clock_5/A, 650 um away, moved to a copy beside it
    clkbuf_1_6__f_clk_tap_0_y: sram_clock_1/A, 889 um away, moved to a copy beside it
    clkbuf_4_10__f_clk_tap_3_y_split clkbuf_8 to buf_8 behind a clkbuf_4: 0.2090 to 0.1926 ns; 3.508 to 3.506 ns
    clkbuf_4_10__f_clk_tap_3_y clkbuf_8 to clkbuf_16 behind a clkbuf_2: 0.2747 to 0.1755 ns; 3.616 to 3.617 ns
    clkbuf_1_0__f_clk_tap_0_y_split inv_16 to inv_16: 0.2823 to 0.2823 ns; 3.485 to 3.434 ns
    clkbuf_1_0__f_clk_tap_0_y inv_16 to inv_16: 0.2983 to 0.2983 ns; 3.569 to 3.539 ns
    clkbuf_1_2__f_clk_tap_0_y_split inv_8 to clkinv_8: 0.2765 to 0.2243 ns; 3.498 to 3.528 ns
    clkbuf_1_2__f_clk_tap_0_y inv_8 to inv_8: 0.3608 to 0.3608 ns; 3.589 to 3.583 ns
    clkbuf_1_3__f_clk_tap_2_y_split bufinv_16 to inv_16 behind a clkbuf_2: 0.1963 to 0.1779 ns; 3.505 to 3.513 ns
    clkbuf_1_3__f_clk_tap_2_y bufinv_16 to inv_16 behind a clkbuf_4: 0.3420 to 0.3019 ns; 3.507 to 3.530 ns
    clkbuf_1_4__f_clk_tap_0_y inv_6 to inv_12: 0.4595 to 0.2917 ns; 3.559 to 3.526 ns
    clkbuf_1_6__f_clk_tap_0_y_split inv_12 to inv_12: 0.2758 to 0.2758 ns; 3.534 to 3.495 ns
    clkbuf_1_6__f_clk_tap_0_y inv_12 to inv_12: 0.2948 to 0.2948 ns; 3.592 to 3.576 ns
    clk_tap_0_pad_051112 clkbuf_8 to buf_12 behind a clkbuf_8: 0.5777 to 0.3941 ns; 3.545 to 3.552 ns
    clk_tap_5_pad_051118 clkbuf_8 to clkbuf_16 behind a clkbuf_2: 0.6357 to 0.3819 ns; 3.354 to 3.358 ns
    clk_tap_bank_1_pad_051129 clkbuf_8 to buf_12 behind a clkbuf_2: 0.4563 to 0.3125 ns; 3.405 to 3.403 ns
    clk_tap_bank_4_pad_051134 clkbuf_8 to buf_12 behind a clkbuf_1: 0.4695 to 0.3220 ns; 3.500 to 3.510 ns
    clk_tap_bank_3_pad_051133 clkbuf_8 to buf_12 behind a clkbuf_2: 0.5107 to 0.3493 ns; 3.501 to 3.498 ns
    pass 2: 11 clock pins over 0.45 ns, 1 drivers
    clk_tap_0 clkinv_16 to clkinv_16: 0.4669 to 0.4669 ns (no master under the target); 3.552 to 3.552 ns
    pass 3: 11 clock pins over 0.45 ns, 0 drivers
    24 decap cells taken out
    11 clock pins over 0.45 ns after 2 passes, none over 0.5 ns

Each line gives the worst pin of the driver's net and the mean late
arrival of its flops and SRAM pins at the slow corner with the SDC's
derates, before and after. The repair added 14 cells (five driver copies
and nine delay cells), gave eight cells another master and took out 24
decap cells; the trunk repair then put every trunk net on its rule in
five rounds. Left over the target, at the layout tool's reading, are the
ten first-level inputs of tap 0 and the tap's output (0.461 to 0.467 ns):
the tap's own inverter, a clkinv_16, is the strongest of its function, and
its copies on the five first-level nets added their input pins to its net.

Earlier versions of the script, run in the working tree before commit
00868ff, showed two things. Sizing alone, to the master of least slew
without splitting, gave tap 0's first-level inverter behind the 827 um SRAM
copy a clkinv_16, whose falling edge is slower than the inv_16's, so that
its 116 flops came 0.19 ns later and the input hold slack of
``syn_data[63]`` fell from +0.100 to +0.048 ns at the sign-off command's
ff corner; splitting the far SRAM copies off first kept every mean within
0.052 ns. A copy of tap 0 itself, in a second pass, put a net named for the
tap off the trunk rule through five rounds of the trunk repair, so trunk
and tap cells keep their loads.

3 Results
=========

The base came out with DEF MD5 42548110f1c91b445aa6b03f09175dd9 and
database MD5 17b179406d46fbba189a5f85db7c5429. Its checks, and the
sign-off command's slack, clocks and electrical checks alone, gave the
following figures.

=============================== ======================== ========================
Figure                          Release 1.2 base         Run 025 base
=============================== ======================== ========================
worst clock pin, ss, own check  0.568 ns, 15 pins over   0.472 ns, none over
worst clock pin, tt / ff        not read                 0.292 / 0.220 ns
insertion, skew, own report     3.443, 0.634 ns          3.453, 0.645 ns
flops, min / mean / max         2.808 / 3.049 / 3.443    2.808 / 3.055 / 3.453
SRAM pins, min / mean / max     2.861 / 3.021 / 3.127    2.861 / 3.020 / 3.129
derated setup 75 / 83 MHz, own  +0.753 / +0.225 ns       +0.747 / +0.219 ns
derated hold, ff, own           +0.128 ns                +0.121 ns
setup 75 / 83 MHz, sign-off     +0.744 / +0.231 ns       +0.734 / +0.221 ns
hold, ff, sign-off              +0.100 ns                +0.094 ns
trunk rule, clk                 none off                 58 nets to 14 taps, none off
=============================== ======================== ========================

The worst clock pin is ``clkbuf_1_6__f_clk_tap_0_y/A`` at every corner,
in both modes and at both grades (``make clock-slew``: 9 of 9 sessions
pass). ``make clock-slew-negative`` passed: the check failed on the
routed base with a copy of the 83 MHz SDC whose clock limit is 0.45 ns
(first pin over ``clkbuf_1_6__f_clk_tap_0_y/A``, fall 0.4719 ns) and on a
copy without the clock limit line ("sets the clock limit 0 times"). A
spoilt DEF with tap 5's end buffer made a clkbuf_2 was tried first and
passed, because the pin of the smaller master no longer meets the routed
wire and the extractor gave the net no wire; the SDC copies took its
place.

The derivative, which keeps the trunk repair alone after routing, came
out bit for bit as in run 020 (``make compact-digest``), and its worst
clock pin is ``clk_trunk_2/A`` at 0.478 ns (slow), 0.302 ns (typical) and
0.221 ns (fast).

The flag ECO on the new base took the same seven spare cells of cluster
``spare_40`` and changed 16 nets (DEF MD5
3340017d98fc3526a43b7d10d59bc0e6, database
13e4aa5ee1eee6c1313f3b45cdda6dbe). The UHD ECO on it added 438 cells and
removed 213, and its fourth sizing round changed no master (DEF MD5
63e1dfa681c06c8264ca3f3448ec7a91, database
508904f74022783f49b388fd789db111); its worst clock pin is 0.472 ns at the
slow corner in the 83 MHz func mode, the only session run here. The
sign-off of all levels and the other checks of the ECO layouts ran in
run 026.
