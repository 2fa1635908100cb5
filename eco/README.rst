.. ---------------------------------------------------------------------------
.. README.rst: CONFIG error flag, a metal-only ECO
.. ---------------------------------------------------------------------------

=====================================
Lyssa-CABAC ECO: CONFIG Error Flag
=====================================

The ECO adds a sticky error flag to the CONFIG register of ``lyssa_cabac``.
It is built on release 1.1 of the block, whose base layers carry clusters of
spare cells, and it changes only metal and via layers there. The frozen RTL in
``rtl/`` stays as it is. The change is the patch ``error_seen.patch``, which
the build applies to a copy of the RTL in ``build/eco/rtl``.

1 Function
==========

1.1 Register
------------

CONFIG (byte address 0x004) gains bit 31, ERROR_SEEN. The other bits are
unchanged, as given in the following table.

====== ============= ====== =========================================================
Bits   Field         Access Description
====== ============= ====== =========================================================
31     ERROR_SEEN    RO     1 once any write or read has been answered SLVERR
30:4   reserved      RO     0
3:0    BYPASS_BINS   RO     bypass bins per cycle (2)
====== ============= ====== =========================================================

ERROR_SEEN is set in the axil_clk cycle after a response with SLVERR on the
write or read channel is first presented (``s_axil_bresp[1]`` or
``s_axil_rresp[1]`` high), and it stays set through later OKAY responses and
core resets. Only the register reset (``axil_rst_n``) clears it. An access is
answered SLVERR when it reaches the core half while the core is held in
reset, or when the core reset falls while the access waits (specification,
section 2.6.4).

1.2 Reason
----------

Software that polls the block after a reset can miss a refused access whose
response it did not check. The flag records that one happened, and it costs
one flip-flop and four gates. The release testbench reads CONFIG with bits 3:0
compared only, so its results are the same on the patched RTL.

2 Implementation
================

2.1 Logic
---------

The flag's register is a spare ``dfrtp`` on axil_clk, reset by the register
reset. The gates of the following table build its next state and put it onto
``s_axil_rdata[31]``. The layout script takes, for each role, the unused spare
of the named cell nearest to the centre of the base cells that it joins.

======== ======= ================================================================
Role     Cell    Connection
======== ======= ================================================================
either   nor2    ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` (register outputs)
held     inv     the flag, inverted
next     nand2   the flag's next state: flag, ``bresp[1]`` or ``rresp[1]``
flag     dfrtp   the flag, on the clock and reset of the nearest register flop
select   mux2    ahead of the data input of the ``s_axil_rdata[31]`` flop
======== ======= ================================================================

The mux passes the old data net of ``s_axil_rdata[31]`` (A0) or the flag (A1).
Its select is the CONFIG read select of the base, which the base already
builds for bit 1, the only CONFIG bit that reads 1. The script finds it at the
C1 input of the a221o that feeds ``s_axil_rdata[1]`` and stops if that gate is
not there. While the select is high the old data net is 0, so the mux gives
the same function as an OR, and the equivalence check proves it.

2.2 Layout
----------

``flow/eco.tcl`` runs on a copy of the 1.1 routed database. It moves the
spares' inputs from their tie nets to the nets above and hangs their outputs
on new nets, inside an incremental global route. Each net that gained or lost
a pin loses its wire and is routed again, first globally and then in detail.
A rerouted net that breaks an antenna rule gets the nearest spare diode and is
routed again. No cell is added, moved or removed, and fill cells stay where
they are. The script stops on any router violation, on an antenna fault
anywhere in the block, or on a changed cell count.

3 Build and checks
==================

``make eco`` runs the steps of the following table in order, from the folder
that ``ECO_BASE`` names (``6_final.odb``, ``lyssa_cabac_final.def`` and
``NAMES.txt`` of release 1.1). By default that is ``build/flow/base``, which
make writes from the routed layout of the same checkout. The first step that
fails stops it. It is not part of CI. ``THREADS=4`` keeps every tool at four
threads.

=========================== ==================================================================
Target                      Step and pass condition
=========================== ==================================================================
eco-synth                   patch applied to the copy, design file written, patched RTL
                            synthesized
eco-layout                  layout ECO without violations, DEF, netlist and GDS written
eco-equivalence             ECO netlist equal to the patched RTL, scan held off and unused
                            spares let off by name
eco-equivalence-negative    a copy with the spare mux's data inputs swapped ends in a
                            difference
eco-bench                   ECO testbench passes on the patched RTL and the ECO netlist, and
                            fails on the unpatched RTL
eco-signoff                 ``signoff/lyssa_cabac_eco.toml`` passes
=========================== ==================================================================

The sign-off configuration includes the locked limits of the block. Its
design file, ``build/eco/design.json``, is the block's with the patched RTL
copy in place of ``rtl/``, and the ECO testbench ``lyssa_eco_tb.sv`` runs as
an extra bench. Its frozen table starts from the 1.1 routed DEF and keeps the
base layers, pins and outline.

The tool of each step is given in ``tools/README.rst``.
