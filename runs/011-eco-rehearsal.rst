.. ---------------------------------------------------------------------------
.. 011-eco-rehearsal.rst: CONFIG flag ECO on stand-in spares
.. ---------------------------------------------------------------------------

===================================================
Run 011: CONFIG flag ECO rehearsed on stand-in spares
===================================================

The ECO of ``eco/README.rst`` was run by ``make eco-layout``,
``eco-equivalence``, ``eco-equivalence-negative``, ``eco-bench`` and
``eco-signoff``, with 4 threads, on commit cb8d74d. The 1.1 base was not yet
built, so the start was a copy of the release 1.0 routed database (run 010)
with one cluster of stand-in spares added by a scratch script: conb_1, nand2,
nor2, inv, mux2, a21oi, o21ai, xor2, dfrtp, clkbuf and two diodes, inputs tied
low, placed in three rows about 30 um from the register outputs, with the fill
cells of those rows taken out and not put back. The stand-in's own DEF was the
start of the frozen check.

1 Results
=========

The layout script took one spare of each needed kind from the cluster and
routed 12 nets again, the spares' tie net among them, in 30 s with the GDS::

    eco: CONFIG read select net10936 from _35094_
    eco: flag     spare_0_dfrtp            sky130_fd_sc_hd__dfrtp_1, 42.9 um from the loads
    eco: select   spare_0_mux2             sky130_fd_sc_hd__mux2_1, 27.5 um from the loads
    eco: clock clknet_leaf_5_axil_tap_y and reset net2629 from u_regs.u_axil.s_axil_rresp\[1\]$_DFFE_PP0P_
    eco: rerouted nets with antenna faults: 0
    eco: 5 spares used, 7 left

The router's first pass left 2 violations and its next passes none. The proof
of the ECO netlist against the patched RTL passed in 34 s, with the seven
unused stand-ins let off by name, and the copy with the mux's A0 and A1
swapped failed it, with the mux named as the suspect::

    diagnosis: suspect: spare_0_mux2 (sky130_fd_sc_hd__mux2_1) net eco_config_31; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

The ECO testbench passed on the patched RTL and on the routed ECO netlist,
and failed on the unpatched RTL with four CONFIG reads that gave 0x00000002
in place of 0x80000002. The sign-off run took 31 minutes. The figures of the
sign-off command against run 010 are given in the following table.

========================= ============ ============
Figure                    Run 010      Run 011
========================= ============ ============
verdict                   PASS         FAIL (drc, record)
cells added, removed      n/a          0, 0
cells moved, resized      n/a          0, 0
nets rerouted             n/a          12
router violations         0            0
setup slack, ss (ns)      +0.722       +0.722
hold slack, ff (ns)       +0.067       +0.067
placed cells              52,047       52,059
========================= ============ ============

2 Failures
==========

The drc check failed on 15 markers of nwell.2a (nwell spacing, 1.27 um), all
in the stand-in rows at y = 1,889.6 um. The stand-ins were put into the gaps
of the fill cells that the scratch script had removed, and the gaps left
between them split the rows' n-wells. The real base places its spares before
fill, so this is a fault of the stand-in, not of the ECO. The record check
failed because ``runs/signoff.csv`` had no row for ``lyssa_cabac-eco`` yet.
The first run on the 1.1 base must be made with ``SIGNOFF_ARGS=--record``.
Every other check passed, frozen with its base layers, pins and outline among
them.
