.. ---------------------------------------------------------------------------
.. README.rst: CONFIG error flag, a metal-only ECO
.. ---------------------------------------------------------------------------

=====================================
Lyssa-CABAC ECO: CONFIG Error Flag
=====================================

The ECO adds a sticky error flag to the CONFIG register of ``lyssa_cabac``.
It was built on release 1.2 of the block, whose base layers carry clusters of
spare cells, and it changes only metal and via layers there. Since release
1.6 the same script runs on the base with the clock repair after routing
(specification, section 18), whose spare cells are those of release 1.2; it
takes the same seven spares and changes the same 16 nets. The frozen RTL in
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
reset. The gates of the following table build its next state, rebuild the
CONFIG read select and put the flag onto ``s_axil_rdata[31]``. The layout
script takes, for each role, the unused spare of the named cell nearest to
the centre of the base cells that the ECO joins. All seven come from cluster
``spare_40``, north of the register block.

======== ======= ================================================================
Role     Cell    Connection
======== ======= ================================================================
either   nor2    ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` (register outputs)
held     inv     the flag, inverted
next     nand2   the flag's next state: flag, ``bresp[1]`` or ``rresp[1]``
flag     dfrtp   the flag, on an axil_clk leaf and the register reset
decode   nor2    inputs A and B of the base's CONFIG select nor3b
config   nand2   the decode gate and input C_N of the nor3b, giving the select
                 inverted
select   mux2    ahead of the data input of the ``s_axil_rdata[31]`` flop
======== ======= ================================================================

The base builds the CONFIG read select in one nor3b_2 for bit 1, the only
CONFIG bit that reads 1, and the script finds it behind the C1 input of the
a221o that feeds ``s_axil_rdata[1]``. It stops if either gate is not there.
The ECO does not load that net. It builds the select again from the nor3b's
three inputs, which are driven by an inv_1, a nand2_1 and an inv_1 of the base,
as ``!(A | B) & C_N``. The mux passes the flag (A0) while the inverted select
is low and the old data net of ``s_axil_rdata[31]`` (A1) otherwise. While the
select is high the old data net is 0, so the mux gives the same function as
an OR, and the equivalence check proves it.

2.2 Drivers of the long wires
-----------------------------

The nearest cluster lies about 125 um north of the read decode, so some base
nets must reach it. The mapping puts those wires on base drivers that can
take them at the slow corner. A nor3b_2 rises through three p-channel devices
in series, and its table gives 1.23 ns into 45 fF at ss_100C_1v60. The inv_1
and nand2_1 that feed it give 0.56 and 0.72 ns into the same load. The
mappings tried are given in the following table, with the layout tool's
extraction (kit max rules) and timing at ss_100C_1v60.

================================ ========================= ======= ======= ========
Mapping                          Longest touched data nets Length  Load    Slew
================================ ========================= ======= ======= ========
select from the nor3b, run 016   ``_07962_`` (nor3b_2)     234 um  43.9 fF 1.189 ns
select rebuilt, run 017 (kept)   ``_07958_`` (nand2_1)     204 um  43.6 fF 0.688 ns
                                 ``_07932_`` (inv_1)       210 um  49.5 fF 0.610 ns
================================ ========================= ======= ======= ========

Sign-off read the first mapping's select at 1.274 ns (run 016). Two further
attempts on that mapping, the select routed at twice and four times the least
spacing, read 1.150 and 1.197 ns in sign-off; the layout tool's figures were
not taken for them. The second mapping is kept because every net that it
touches stays below 0.7 ns in the layout tool, against the 1.0 ns limit, with
no change to the base layers. The other new nets (the mux output to the
``s_axil_rdata[31]`` flop, 40 um, and the flag's fan-out, 40 um) are driven by
a mux2_2 and a dfrtp_2 and stay below 0.16 ns.

2.3 Clock leaf
--------------

The flag takes a clock leaf by its arrival, not by its distance alone. The
script times the base's tree at ss_100C_1v60 with the kit's max rules, finds
the window in which a new sink keeps the insertion limit (3.5 ns) and the
skew limit (0.7 ns) over all sinks of both clocks, and keeps the axil_clk
leaves whose sinks lie at least 0.1 ns inside both ends of it. That margin
covers the flag's own wire and the difference between this extraction and the
clock report's. The nearest of those leaves is taken. Every axil_clk leaf
keeps 0.19 to 0.23 ns, so the nearest leaf, ``clknet_leaf_5_axil_tap_y``
(80.6 um), is taken; it carries 120.0 fF before the ECO and 122.5 fF after.
The reset is the net of the register flop nearest the flag (a buf_16).

2.4 Layout
----------

``flow/eco.tcl`` runs on a copy of the routed base. It moves the spares'
inputs from their tie nets to the nets above and hangs their outputs on new
nets, inside an incremental global route. Each net that gained or lost a pin
loses its wire and is routed again, first globally and then in detail. A
rerouted net that breaks an antenna rule gets the nearest spare diode and is
routed again. No cell is added, moved, removed or resized, and fill, decap,
tie and diode cells stay as they are. The script writes each touched net's
length, load and slew at ss_100C_1v60 (``eco_nets.rpt``) and stops on a
touched net over its slew limit (1.0 ns, or 0.5 ns on the clock), on any
router violation, on an antenna fault anywhere in the block, or on a changed
cell count. ``scripts/eco_nets.py`` then compares the ECO's DEF with the
base's, statement by statement. Components, pins and supply nets must be
equal, and every net whose wiring or connections differ must be in the
script's list of touched nets. The same comparison with one touched net left
out of the list must fail, which is run every time.

3 Build and checks
==================

``make eco`` builds the base at eight threads, as the release is built, and
then runs the steps of the following table in order. ``make signoff`` runs
the same steps after the base's own sign-off and checks, and fails if any of
them fails. The steps read the folder that ``ECO_BASE`` names
(``6_final.odb``, ``lyssa_cabac_final.def`` and ``NAMES.txt``), by default
``build/flow/base``, which make writes from the routed layout of the same
checkout. ``eco-layout`` prints the MD5 sums of the base's DEF and database,
so that a run can be matched to the release's mask set. In ``make eco`` the
first step that fails stops it. None of it is part of CI. ``THREADS`` sets
the ECO steps' threads.

=========================== ==================================================================
Target                      Step and pass condition
=========================== ==================================================================
eco-synth                   patch applied to the copy, design file written, patched RTL
                            synthesized
eco-layout                  layout ECO without violations, every touched net within its slew
                            limit, no net changed beyond the touched list, DEF, netlist and
                            GDS written
eco-equivalence             ECO netlist equal to the patched RTL, scan held off and unused
                            spares let off by name
eco-equivalence-negative    a copy with the spare mux's data inputs swapped ends in a
                            difference
eco-bench                   ECO testbench passes on the patched RTL and the ECO netlist, and
                            fails on the unpatched RTL
eco-signoff                 ``signoff/lyssa_cabac_eco.toml`` and
                            ``signoff/lyssa_cabac_83mhz_eco.toml`` pass
eco-checks                  trunk check of both clocks, clock report, derated timing of both
                            grades and of shift, and scan shift of the ECO's routed netlist,
                            as on the base; the new paths' slack at both grades
eco-handoff                 hand-off views of the ECO layout at both grades in
                            ``build/eco/handoff``, read back by the hand-off check
=========================== ==================================================================

The sign-off configurations include the locked limits of the block. Their
design files, ``build/eco/design.json`` and ``build/eco/design_83mhz.json``,
are the grades' with the patched RTL copy in place of ``rtl/``, and the ECO
testbench ``lyssa_eco_tb.sv`` runs as an extra bench. Their frozen table
starts from the base's routed DEF and keeps the base layers, pins and
outline.

The tool of each step is given in ``tools/README.rst``.

4 UHD frame ECO
===============

The second ECO lets the block code 3840x2160 frame pictures (specification,
section 17). Its RTL change is ``uhd.patch``, which make applies to a copy of
the RTL after ``error_seen.patch`` (``build/uhd/rtl``). The logic that the
layout ECO adds is ``uhd_logic.sv`` for the binarizer's front stage and
``uhd_run_logic.sv`` for the coder's run: their inputs are nets of the
release 1.3 layout and their outputs take over the points that the patch
changes. The
layout steps are in ``flow/uhd_eco.tcl``, and the targets from ``make
uhd-synth`` to ``make uhd-handoff`` are listed in the Makefile; ``make
uhd-steps`` runs them in order on the flag ECO of the same checkout, and
``make signoff`` runs them beside the other levels.
