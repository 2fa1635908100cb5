.. ---------------------------------------------------------------------------
.. 020-release-1.4.rst: release run of release 1.4
.. ---------------------------------------------------------------------------

=====================================================
Run 020: release 1.4, the block and the derivative
=====================================================

Run 020 is the release run of release 1.4. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a clean clone of commit 0fff487 with an empty
HOME and build folder, and rebuilt both layouts from the RTL (85 min 15 s on 8 threads in
all). ``.ci/run`` ran in a second clean clone of the same commit, at the
lowest priority beside the release run, and gave 21 passed, 0 failed in
21 min 53 s. A first start of the release run on commit 2406a5c stopped
within a minute: under make signoff's parallel jobs the stock flow's make
did not find its stage targets, which are made as side effects of one
another, and commit 0fff487 runs the flow's make and each lane's steps
without parallel jobs.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS for all five levels::

    SIGNOFF PASS lyssa_cabac_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The runs recorded their figures in ``runs/signoff.csv``; the derivative's
rows are new, and the other levels' figures equal their rows of run 017
(block setup +0.744 and +0.231 ns, ECO +0.741 and +0.229 ns, hold +0.100 ns
at ff, power 95.21, 106.22, 95.22 and 106.23 mW). The layouts took about
six minutes side by side; the rest of the run went to the three lanes, in
which the five sign-off runs took 20 to 32 minutes each.

The derivative's figures are those of the specification, section 16.7:
setup +0.636 ns at ss (shift +1.054 ns), hold +0.082 ns at ff in both modes,
power 96.00 mW with 60.07 mW of SRAMs, IR drop 0.108%, 50,324 placed cells,
cell area 610,063 um2, no DRC or router violation. Its layout is the same
file as layout T of run 019 (routed DEF MD5 fdd4f640aed95ee9144a14aab0fd0eaa).
The block's and the ECO's figures equal those of run 017.

2 Base
======

``make base-digest`` found the block's routed DEF and database with the MD5
sums of run 016::

    base-digest: build/flow/lyssa_cabac_final.def 55f1540bb408d7d795d6d80fb7deb05a as expected
    base-digest: .../build/flow/orfs/results/sky130hd/lyssa_cabac/base/6_final.odb 025f1c8137fcb0e12e822e9b866ebb2b as expected

and the ECO's layout step found the same sums on its copy of the start. The
diff of the block's build paths against commit 81b4f31 (``git diff --stat
81b4f31 0fff487`` over ``flow/``'s block files, ``constraints``, ``rtl``,
``tools`` and the scripts that the flow runs) is::

    flow/antennas.tcl   |  10 ++++
    flow/cts_repair.tcl |  94 ++++++++++++++++++++++++++++++-
    flow/cts_trunk.tcl  | 156 ++++++++++++++++++++++++++++++++++++++++++++++++++--
    flow/spares.tcl     |  81 +++++++++++++++++++++++++++
    tools/README.rst    |  19 +++++++
    tools/four_state.sh |   4 +-
    tools/tools.mk      |  11 ++++

The four hooks change by branches entered only where ``flow/compact.mk``
sets ``LYSSA_BANK_JOIN``, ``LYSSA_TRUNK_AVOID``, ``LYSSA_GATED_LEAST``,
``LYSSA_PAD_AT_TAP``, ``LYSSA_GATE_HOIST``, ``LYSSA_SKEW_WINDOW``,
``LYSSA_CTS_HOLD_MARGIN``, ``LYSSA_REGISTER_SPARE_CELLS`` or
``LYSSA_DRIVE_RULE``; the gated roots' step is written as a sign, -1 for the
block's pins in the east, which gives the same figures as before, and the
trunk hook lists the macros' boxes for the derivative's runs. ``tools.mk``
gains the analysis commands of release 1.3's later commits and the
checker's log name; ``four_state.sh`` takes another design file. No RTL,
constraint, ``flow/config.mk`` setting, pin or macro hook of the block
changed. The Makefile gains the layout variable, runs the flow's make
without parallel jobs, and adds the lanes of ``make signoff``, the base
digest and the ECO's check of its start.

3 Own checks
============

Every own check passed. The derivative's are given in the following table.

=================================== ==================================================
Check                               Derivative (run 020)
=================================== ==================================================
floorplan check, floorplan and      both pass: 60.1% at the floorplan, eight macros by
placed                              their rules, pins by edge, flag on chain 7 (flop
                                    128 of 184), register cluster 13.4 um from the read
                                    decode, 52 clusters with every logic cell within
                                    218 um
floorplan check on spoilt copies    fails each of three (syn pin on the west edge, the
                                    flag's scan input cut, the register cluster moved
                                    300 um)
trunk rule                          met: clk 46 nets to 15 taps, axil_clk 7 nets
clock report, ss, kit max rules     insertion 3.213 ns, skew 0.561 ns
derated timing, func at 13.333 ns   setup +0.636 ns ss, hold +0.096 ns ff; shift
and shift                           +1.063 ns and +0.096 ns
SRAM margin                         written (figures, no pass or fail)
hand-off views, one grade           10 of 10 items pass in ``75mhz``
routed netlist proof                equivalent to the patched RTL, scan held off
four-state runs                     2 passed
locked benches on the routed        16 of 16 runs pass (12 top-level, 3 extra, 1 ECO)
netlist
drive rule, placed and routed       pass: 0 of 108 and 0 of 330 (placed), 0 of 108 and
                                    0 of 370 (routed) register-half nets over 1.0 ns
hold cells by class                 1,365 against release 1.2's 1,753 (specification,
                                    section 16.5)
scan shift, routed netlist          8 of 8 chains, 10,737 flops
=================================== ==================================================

On the block, the floorplan check, trunk rule, clock report (3.443 ns,
0.634 ns), derated timing at both grades and shift, SRAM margin, hand-off
check of both grades (10 of 10 each), routed proof, four-state runs and scan
shift (8 of 8) passed as in run 017. The ECO's steps passed: its layout
found the base's sums on its start and no net changed beyond its touched
list, while the list short of one net failed; the proof is equivalent and
the swapped-mux copy not equivalent; the ECO bench passed on the patched RTL
and the routed netlist and failed with 4 errors on the unpatched RTL; the
ECO's trunk, clock, derated timing, scan shift, new paths and hand-off
checks passed.
