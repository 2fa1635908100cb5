.. ---------------------------------------------------------------------------
.. 012-eco-spare-base.rst: CONFIG flag ECO on the spare-cell base
.. ---------------------------------------------------------------------------

=================================================
Run 012: CONFIG flag ECO on the spare-cell base
=================================================

The ECO of ``eco/README.rst`` was run on commit 0ff5051 with 4 threads, from
a copy of the candidate 1.1 routed database with spare cells. That database
holds 62 clusters of 15 spares each (930 instances, the tie cell among them),
whose inputs all hang on the cluster's low net. The steps up to the testbench
ran as in ``make eco``. There was no time left for a whole sign-off run, so
the sign-off command ran the checks of the layout change alone.

1 Results
=========

The layout script took all five spares from cluster 51, 60 to 72 um from the
base cells that they join, and routed 12 nets again in 29 s, GDS included::

    eco: CONFIG read select _07243_ from _37252_
    eco: flag     spare_51_dfrtp_2_10      sky130_fd_sc_hd__dfrtp_2, 70.5 um away
    eco: select   spare_51_mux2_2_6        sky130_fd_sc_hd__mux2_2, 60.3 um away
    eco: clock clknet_leaf_5_axil_tap_y and reset net47071 from u_regs.u_axil.s_axil_rresp\[0\]$_DFFE_PP0P_
    [INFO DRT-0199]   Number of violations = 0.
    eco: rerouted nets with antenna faults: 0
    eco: 5 spares used, 925 left

The proof of the ECO netlist against the patched RTL passed, with the 925
unused spares let off by name. The copy with the mux's A0 and A1 swapped
failed it::

    diagnosis: suspect: spare_51_mux2_2_6 (sky130_fd_sc_hd__mux2_2) net eco_config_31; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

The ECO testbench passed on the patched RTL and on the routed ECO netlist,
and failed on the unpatched RTL with four CONFIG reads of 0x00000002. The
three checks took 2 minutes on 2 threads. The sign-off command's checks of
the layout change, which took 8 minutes on 2 threads, are given in the
following table.

=========== ===========================================================
Check       Result
=========== ===========================================================
structure   pass, 7 of 7
grid        pass, 7 of 7
antenna     pass, 1 of 1
placement   pass, 4 of 4
frozen      pass, 3 of 3 (base layers, pins, outline)
routing     pass, 6 of 6
=========== ===========================================================

The frozen check counted no cell added, removed, moved or resized and 12
nets rerouted, and the router's checker found no violation on the 50,942
placed cells.

2 Unchecked
===========

The whole sign-off run of ``eco-signoff`` (timing, DRC, LVS, gate-level
simulation, coverage, mutants and the record) was not made on this base.
It must be made once with ``SIGNOFF_ARGS=--record``, which writes the
figures of ``lyssa_cabac-eco`` to ``runs/signoff.csv``. The base came as a
candidate database from outside this checkout. The released base is to be
built by make from the committed flow, and the ECO is then to take it from
that build.
