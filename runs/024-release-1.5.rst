.. ---------------------------------------------------------------------------
.. 024-release-1.5.rst: release run of release 1.5
.. ---------------------------------------------------------------------------

=====================================================
Run 024: release 1.5, seven levels from a clean clone
=====================================================

Run 024 is the release run of release 1.5. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a clean clone of commit 3e2d351 with an
empty HOME and build folder, and exited 0 after 106 min 48 s. It rebuilt
the block's base and the compact derivative side by side, the flag ECO on
the base and the UHD ECO on the flag ECO, and ran every own check of the
four layouts. ``.ci/run`` on a clean clone of the same commit gave 26
passed, 0 failed (run 023).

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS for all seven levels, at most two
runs at a time::

    SIGNOFF PASS lyssa_cabac_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac-uhd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz-uhd: 30 passed; not applicable: rebuilt, levels, faults, record

The figures that the runs recorded are equal to those of ``runs/signoff.csv``
before the run: the base, flag ECO and derivative as in runs 016, 017 and
020, the UHD levels as in run 023. Each sign-off run ended after 17 to 28
minutes with its DRC check.

2 Layouts
=========

Every layout came out with the MD5 sums that make checks or that the runs
recorded, as listed in the following table.

=================== ================================== ==================================
Layout              Routed DEF                         Database
=================== ================================== ==================================
base (release 1.2)  55f1540bb408d7d795d6d80fb7deb05a   025f1c8137fcb0e12e822e9b866ebb2b
flag ECO (1.3)      13d7a3fdce6b67b52130ebc186a17702   288b0756dd525279c218a6a6a581bb61
compact (1.4)       fdd4f640aed95ee9144a14aab0fd0eaa   76de009841ff53124fd5d9bd45dc421b
UHD ECO (1.5)       0fad1c280b19c52465a846d7302c5257   7d87baec0e952ce112f9c58d9a800769
=================== ================================== ==================================

The UHD layout equals run 023's in the working tree, which make does not
check. The diff of the build paths against release 1.4's commit (``git
diff --stat 0fff487 3e2d351 -- rtl constraints flow tools design.json
designs``) adds ``flow/uhd_eco.tcl`` and ``tools/synth_logic.tcl``, and
changes ``tools/README.rst``, ``tools/tools.mk`` (the logic synthesis,
the UHD layout step and the random start of the gate runs),
``tools/gate_sim.sh`` and ``tools/reset_random.sh`` (a random start and
another design file). No RTL, constraint, design file or hook of the
released layouts changed.

3 Own checks
============

The own checks of make signoff passed on every layout. The UHD ECO's
steps gave the results of run 023: three sizing rounds, routed proof
equivalent and the swapped copy not, 18 of 18 routed benches from a random
start with 1.908 UHD bins a cycle, trunk rule, clock report 3.458 and
0.650 ns (the 10 ps target stays open), derated timing, scan shift 8 of 8,
four-state 2 of 2 and random-start 24 of 24 on the twice-patched RTL, and
hand-off views of both grades read back 10 of 10. The flag ECO's and the
derivative's checks gave the results of run 020.

4 Not run
=========

``make uhd-bench-four-state``, a listed miss, and ``make uhd-unit``, a CI
step, are not part of ``make signoff``. They ran in the working tree in
run 023.
