.. ---------------------------------------------------------------------------
.. 022-release-1.5-attempt.rst: first release run of release 1.5, cut short
.. ---------------------------------------------------------------------------

=================================================
Run 022: release run of release 1.5, cut short
=================================================

Run 022 started ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of commit c6c9584 with an empty HOME and build folder. After
97 minutes the disk filled, since older clones of earlier runs stood
beside its 28 GB build folder, and the run stopped while the UHD ECO's own
checks wrote their reports::

    tee: build/uhd/reports/derated_shift.rpt: No space left on device

Until then every step that ran passed, as listed in the following table.
The sign-off runs of ``lyssa_cabac_83mhz-eco``, ``lyssa_cabac-uhd`` and
``lyssa_cabac_83mhz-uhd``, the rest of the UHD checks and the UHD hand-off
views did not run.

=================================== ==============================================
Step                                Result
=================================== ==============================================
base digest                         DEF and database with run 016's sums
derivative digest                   DEF fdd4f640... and database 76de0098..., as
                                    run 020's
flag ECO start of the UHD ECO       DEF 13d7a3fd... and database 288b0756...
sign-off                            SIGNOFF PASS for ``lyssa_cabac``,
                                    ``lyssa_cabac_83mhz``, ``lyssa_cabac_compact``
                                    and ``lyssa_cabac-eco``
own checks, base, flag ECO and      all passing, hand-off checks included
derivative
UHD sizing rounds                   3 rounds; DEF 2c0b0dbd... and database
                                    3ab152c9..., the same as run 021's
UHD proofs                          routed netlist equivalent; the swapped copy
                                    not equivalent
UHD benches                         18 of 18 from a random start; 1.908 bins a
                                    cycle on RTL and routed netlist
UHD checks                          trunk rule, clock report at both grades and
                                    derated timing at both grades passed before
                                    the stop
=================================== ==============================================

The next release run needs the older clones removed first; the build
folder of ``make signoff`` reached 28 GB.
