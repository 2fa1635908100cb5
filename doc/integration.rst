.. ---------------------------------------------------------------------------
.. integration.rst: chip-level requirements of Lyssa-CABAC
.. ---------------------------------------------------------------------------

==============================
Lyssa-CABAC Integration Notes
==============================

1 Block
=======

Lyssa-CABAC is delivered as one hardened block, ``lyssa_cabac``, of
2,925.14 x 1,958.40 um with eight SRAM macros inside. The ports, token format
and registers are given in the interface document (Lyssa-CABAC Interface).
Release 1.4 also delivers the compact derivative, the same module in a
square outline of 2,048.17 um a side with another pin plan, for a second SoC
slot (section 12). This document gives what the chip must provide around the
block and how the views were checked. Its figures come from the release run, run 010, unless
another run is named.

2 Pins
======

All signal pins lie on the die edge, on met2 along the north and south edges
and on met3 along the west edge. Each interface sits on the edge that faces
its partner. The pins are listed by interface in the following table, with x
measured from the west edge and y from the south edge. The pin order file of
section 9 gives every pin's centre.

================ ====== ====== ========== ========================================
Interface        Pins   Edge   Layer      Span along the edge (um)
================ ====== ====== ========== ========================================
syn_*            66     west   met3       y 1,134.6 to 1,223.0
m_axis_*         39     south  met2       x 1,719.7 to 1,754.7
s_axil_*         114    north  met2       x 1,609.3 to 2,632.3
scan_*           18     north  met2       x 486.0 to 1,315.8
clk, axil_clk    2      north  met2       x 2,905.1 and 2,900.5, northeast corner
rst_n,           2      north  met2       x 2,895.9 and 2,891.3
axil_rst_n
VDD, VSS         2      top    met5       straps across the die (section 6)
================ ====== ====== ========== ========================================

The syntax pins face the mode-decision pipeline, the stream pins face the
stream DMA, and the register and scan pins face the chip's control bus and
test controller along the north edge. The clock and reset pins sit at the
northeast corner, next to the clock generator.

3 Clocks
========

Both clocks come from the clock generator off the block's northeast corner.
``axil_clk`` is ``clk`` divided by two, with rising edges aligned, and the
block times the two as synchronous clocks with no synchronizer between them.
The chip-level requirements are given in the following table.

================================================ ==========================
Requirement                                      Value
================================================ ==========================
clk period, mode func, 75 MHz grade              13.333 ns or longer
clk period, mode func, 83 MHz grade              12.0 ns or longer
axil_clk period, mode func                       exactly twice clk's
skew between the clk and axil_clk pins           at most 0.15 ns, either way
clk and axil_clk period, mode shift              40 ns, in phase
clock transition at the pins                     as a clkbuf_8 drives them
================================================ ==========================

The request and acknowledge registers between the two domains are internal
register-to-register paths, so the block's timing model does not show them to
the chip's timing run. The block's SDC therefore adds the 0.15 ns pin-to-pin
skew to the inter-clock uncertainty for setup and hold in both directions, and
the chip must hold the skew at the pins to that bound at every corner.

The block is one layout signed off at two speed grades. A part of the
75 MHz grade runs ``clk`` at 13.333 ns and ``axil_clk`` at 26.666 ns; a part
of the 83 MHz grade runs them at 12.0 ns and 24.0 ns. The port budgets and
the shift mode are the same at both grades, so the chip's
partners and wiring see the same windows: 5.3 ns on ``syn_*``, 6.7 ns on
``m_axis_*`` and 13.3 ns on ``s_axil_*`` from the block's clock pins. At 83
MHz that leaves the block's side less time, not the chip's. Each grade has
its own SDC and timing models in the hand-off views (section 9).

Each clock has its own trunk inside the block, from its pin to taps amid its
flops, and the two are balanced to one mean arrival at the slow corner. The
insertion delays that the chip's clock tree sees through the timing models
are listed in section 9.

4 Resets
========

Each reset pin passes a two-stage synchronizer on its own clock inside the
block, for assertion and release alike, so the pins may change at any time.
``rst_n`` must be low for at least 8 ``clk`` cycles and ``axil_rst_n`` for at
least 4 ``axil_clk`` cycles. The reset nets are timed with a maximum delay of
5.0 ns from the pins to the synchronizers. What a reset of each domain does
at the ports is given in the following table.

=============== ====================================================================
Reset           At the ports
=============== ====================================================================
rst_n alone     ``syn_ready`` and ``m_axis_tvalid`` low from the second clk edge
                that samples the pin low until the second that samples it high,
                and ``syn_ready`` high again in the second cycle after that.
                Words in flight on both streams are lost, and the next slice
                must start with a SLICE token. Accesses to the core's registers
                and tables complete with SLVERR while the core is in reset. ID,
                CONFIG and SCRATCH answer as usual, and the m,n tables keep their
                contents
axil_rst_n      every AXI4-Lite ready and valid low while the register half is
alone           in reset, and the readies high again in the first cycle after it.
                An access in flight is abandoned without a response, SCRATCH is
                cleared, and the core goes on coding
both            each half as above, in any order and overlap
=============== ====================================================================

The syntax pipeline and the stream DMA must be reset by ``rst_n`` too, because
a core reset abandons the slice in flight at both streams. The interface
document, sections 5 and 7, gives the register responses in full.

5 Scan
======

Scan uses eight chains, stitched after placement and shifted from
``scan_in[n]`` to ``scan_out[n]``. In mode shift both clocks run at 40 ns in
phase, ``scan_en`` and ``scan_mode`` are high, the synchronized resets are held
inactive and every clock gate is open. In mode func ``scan_en`` and
``scan_mode`` must be held low. The chains are listed in the following table.

======= ========= ======= ===========================================
Chain   Clock     Flops   Ports
======= ========= ======= ===========================================
0 to 5  clk       1,508   scan_in[n] to scan_out[n]
6       clk       1,505   scan_in[6] to scan_out[6]
7       axil_clk  183     scan_in[7] to scan_out[7]
======= ========= ======= ===========================================

The chain lengths are those of the release layout (run 016), as the
floorplan check counts them on the placed layout, and are the same at both
grades, which share the layout: 10,736 flops in all. At 40 ns in mode shift
a load of the longest chain takes 1,508 cycles, 60.3 us.

The core's flops are split from west to east into seven stripes, one for
each chain, and each stripe is taken in bands 20 um tall. The order of every
chain is that of the scan-inserted netlist, in which each flop's SCD input is
driven by the previous flop of its chain. The chains have
no lockup latches, and chain 7 is the only one on ``axil_clk``, so the test
controller must not join chains of the two clocks without a lockup latch.

6 Power
=======

The block's supply pins are its met5 straps, VDD and VSS, 1.60 um wide at a
pitch of 102 um for each net, which run across the die from west to east and
are fed where they meet the west and east edges. The SRAMs take their supply from
the same nets. The requirements allow a static drop of 3% on each rail for
the block and the chip together. The block's own static drop, fed at its 21
VDD and 22 VSS pin shapes on met5, is given for each grade in the following
table (run 016), with the sign-off power that it rests on.

=============================== ================ ================
Figure                          75 MHz           83 MHz
=============================== ================ ================
power                           95.21 mW         106.22 mW
of it in the SRAMs              60.07 mW         67.17 mW
SRAM power taken for IR drop    4 mW a macro     4.5 mW a macro
static drop, worst rail         0.127% (2.29 mV) 0.141% (2.55 mV)
share left to the chip's grid   2.873%           2.859%
=============================== ================ ================

The chip's grid may take the share left, less any margin that the chip
keeps; a part of the 83 MHz grade draws about 12% more power, and its
block share is the larger of the two. Both figures rest on the workload's
activity with typical-only SRAM views, so they are estimates.

7 SRAM views
============

The kit gives the SRAM macros a typical view only (1.8 V, 25 C). The block
times them at ss, 1.60 V, 100 C with a late cell derate of 1.166 on the
macros, so every figure of a path that touches a macro is an estimate. The
views' 0.04 ns limit on the slew of address and mask pins is met by no cell of
the library. It is replaced by the SDC's 1.0 ns, and the worst slew at a
macro input is 0.66 ns, where the views' flat setup and hold tables are
extrapolated.

How far the macros may slow before a path fails is given in the following
table, for each class of path, as the late derate on the macro arcs alone at
which the first path of the class fails at the slow corner.

=========== ========= =============== ==============
Class       Macro     Slack at 1.166  Fails at
                      (ns)            (factor)
=========== ========= =============== ==============
read data   32x512    3.562           9.17
read data   8x1024    3.887           10.63
read data   32x256    4.413           13.27
enable      32x512    6.348           62.80
address     32x512    7.107           70.17
all others            7.279 or more   71.84 or more
=========== ========= =============== ==============

The kit's own cells slow down by at most 1.922 on a delay and 2.235 on a setup
time from the typical corner to ss, 1.60 V, 100 C. The least factor of the
macros' paths, 9.17 for the read data of the 32x512 macros, stands well above both, but it is a stated risk and
not a pass, because the macros' slow-corner behaviour is not characterized. On
the release 1.2 layout (run 016) the least factor is 9.80 at 13.333 ns and
8.36 at 12.0 ns, both for the read data of the 32x512 macros, and the same
statement holds at both grades.
Hold into the macros at the fast corner has 0.155 ns of slack with the
macros' own hold times taken as zero.

8 Open items
============

The items that stay open at release are listed in the following table.

=========================== ===================================================================
Item                        State
=========================== ===================================================================
Placed cells                51,657 (run 016) against the planned 36,000, for the window of 460
                            contexts and the MBAFF pair state in flops (specification,
                            section 10.2); listed in ``signoff/pending``
SRAM timing                 estimates on typical-only views, at both grades (section 7)
Power and IR drop           estimates on typical-only SRAM views, at both grades (section 6)
Mutant survivors            two in the release's draw (specification, section 11.9); the ECO
                            variant's draw found a third, in the packer's input skid
Hold repair                 1,753 cells, traced by path class but not reduced, since the base
                            of release 1.3 is fixed (specification, section 15.4)
=========================== ===================================================================

9 Hand-off views
================

``make handoff`` rebuilds the routed block if needed and writes a folder of
views for each speed grade, ``build/flow/handoff/75mhz/`` and
``build/flow/handoff/83mhz/``, each with its own MD5 list. Both grades are the
same layout, built to the 83 MHz grade, so the GDS, LEF, netlist, pin order
and both SPEF files are written once and copied into each folder. ``make
handoff-check`` reads both folders back as a chip team would and fails if
either grade fails. It writes the report of each grade to
``build/flow/handoff/check/75mhz/`` and ``build/flow/handoff/check/83mhz/``,
and the slack of both grades to ``build/flow/handoff/check/summary.txt``. The
files of a grade's folder and how each was checked are listed in the
following table.

============================ ================================================ =================================
File                         Contents                                         Checked by
============================ ================================================ =================================
lyssa_cabac.gds              layout, with the SRAMs merged and port shapes on sign-off's DRC and LVS; pins and
                             the drawing datatype                             size against the LEF
lyssa_cabac.lef              abstract, with every used layer blocked over the pins against the pin order file
                             die, signal pins on met2 and met3 and the supply and the GDS; placed in a
                             pins on met5                                     one-instance top
lyssa_cabac.v                scan-inserted netlist, without fill, decap and   proved equal to the RTL with scan
                             tap cells                                        held off; timed with each SPEF
lyssa_cabac_max.spef         parasitics of the slow corner, extracted with    timed with the netlist at ss;
                             the kit's max rules                              more capacitance than the min file
lyssa_cabac_min.spef         parasitics of the fast corner, extracted with    timed with the netlist at ff
                             the kit's min rules
lyssa_cabac_slow.lib         timing model of mode func at ss, 1.60 V, 100 C,  port paths against the flat netlist
                             from the max SPEF
lyssa_cabac_fast.lib         timing model of mode func at ff, 1.95 V, -40 C,  port paths against the flat netlist
                             from the min SPEF
lyssa_cabac_shift_slow.lib   timing model of mode shift at ss, max SPEF       port paths against the flat netlist
lyssa_cabac_shift_fast.lib   timing model of mode shift at ff, min SPEF       port paths against the flat netlist
lyssa_cabac_func.sdc         the grade's mission-mode constraints, port       clock periods against the grade's
                             budgets resolved                                 SDC; used by the checks above
lyssa_cabac_shift.sdc        shift-mode constraints, port budgets resolved    used by the checks above
lyssa_cabac_pins.csv         pin order: pin, direction, edge, layer, centre   against the LEF and the GDS
MD5SUMS                      MD5 sum of each file above                       against every file
============================ ================================================ =================================

The two folders differ in their mission-mode constraints alone, as the
following table shows. The shift-mode constraints are the same at both
grades, and each folder still holds its own copy.

============================ ============================ ============================
File                         75mhz                        83mhz
============================ ============================ ============================
lyssa_cabac_func.sdc         ``clk`` 13.333 ns,           ``clk`` 12.0 ns,
                             ``axil_clk`` 26.666 ns       ``axil_clk`` 24.0 ns
timing models                written from the 75 MHz SDC  written from the 83 MHz SDC
all other files              the same file                the same file
============================ ============================ ============================

The clock periods do not enter a model's arcs. On a trial layout of
release 1.2 the models of the two grades differed by at most 0.01 ps, on
three values of the ``axil_clk`` pin, and a chip team times a model against
its own clocks.

Each timing model is written from its mode's constraints in a session with
only its corner and that corner's SPEF loaded, and without the SDC's driving
cells, which the model would otherwise count into every arc. The shift models
differ from the mission-mode ones where case analysis turns off the register
reset's paths, which made the AXI4-Lite readies up to 0.97 ns pessimistic in
mode shift at the slow corner when the mission-mode model stood in.

The models' setup and hold arcs hold the block's derates: the late cell
derate of 1.113 (5% OCV and 6% aging), 1.166 on the SRAMs and the early
derate of 0.95. The aging derate for hold (1.0815 on clock cells) is covered,
since the late derate of 1.113 applies to the clock cells too. The models'
clock-to-output arcs are written without derates, so the chip's timing run
must apply ``set_timing_derate -cell_delay -late 1.113`` and ``-early 0.950``
to the ``lyssa_cabac`` cell, as to its own cells; a cell derate reaches only
the delay arcs of a model. Left without it, the outputs come out up to
496 ps optimistic at the slow corner.

The port budgets of the SDCs count from the mean clock arrival at the block's
port registers, which the constraints name with ``-reference_pin``. The
register is picked as the SDC is read, so the resolved SDCs are written with
the slow corner's parasitics loaded. These SDCs serve the netlist with its
SPEF files. A top that holds a timing model has no such pins, and the chip's
own constraints time the ports there. The hand-off check replaces each
reference by that register's clock arrival, taken from the netlist, to time
the model under the block's budgets. The reset pins' bound of 5.0 ns to their
synchronizers ignores clock latency, which a model's arc cannot hold, so the
chip treats ``rst_n`` and ``axil_rst_n`` as asynchronous inputs and the bound
is met inside the block.

Each corner has its own SPEF, extracted by OpenROAD with the kit's OpenRCX
rules, max for the slow corner and min for the fast one, as the sign-off
command extracts its own. The router's own extractor is not used for them,
since it put 8% more capacitance on the wires than OpenROAD with the same
max rules. The check reads each corner's own file, fails a folder that lacks
either, and fails a pair whose max file does not hold more capacitance than
its min file.

The results of ``make handoff-check`` on the release 1.2 layout (run 016)
are given in the following table. Both grades gave the same results except
for the slack.

============== ======================================================================
Item           Result
============== ======================================================================
views          12 of 12 present in each grade, all matching the MD5 list; the six
               layout files alike in both grades
grade          ``clk`` and ``axil_clk`` periods as in the grade's SDC
spef           51,150 nets in each file, 691.0 pF with the max rules and 565.6 pF
               with the min rules
pins           243 pins alike in LEF, pin order and GDS within 5 nm; LEF size equals
               the GDS boundary, 2,925.14 x 1,958.40 um
top            block placed from LEF and model in a one-instance top, 241 of 241
               signal pins reachable, at each corner
ports, slow    900 port slacks of both modes compared, model within 21 ps of the
               netlist (tolerance 50 ps); the 4 reset bounds listed, not compared
ports, fast    900 compared, within 9 ps
============== ======================================================================

The netlist's worst slack with each corner's SPEF is compared with the
sign-off command's slack step on the same layout in the following table (run
016). The two agree within 11 ps at the slow corner and within 1 ps for hold
at the fast corner, since both extract with the kit's rules. Setup at the
fast corner differs by 24 ps and has more than 3 ns of margin.

======= ====== ===== ====== ============== ============== ================ ================
Grade   Corner SPEF  Mode   Setup (ns)     Hold (ns)      Sign-off setup   Sign-off hold
======= ====== ===== ====== ============== ============== ================ ================
75mhz   ss     max   func   +0.755         +0.302         +0.744           +0.304
75mhz   ss     max   shift  +0.755         +0.302         +0.744           +0.304
75mhz   ff     min   func   +3.445         +0.099         +3.421           +0.100
75mhz   ff     min   shift  +3.445         +0.099         +3.421           +0.100
83mhz   ss     max   func   +0.227         +0.302         +0.231           +0.304
83mhz   ss     max   shift  +0.755         +0.302         +0.744           +0.304
83mhz   ff     min   func   +3.445         +0.099         +3.421           +0.100
83mhz   ff     min   shift  +3.445         +0.099         +3.421           +0.100
======= ====== ===== ====== ============== ============== ================ ================

The worst setup path at ss runs from ``rst_n`` to its synchronizer at 75 MHz
and in mode shift, and from ``m_axis_tready`` into the output FIFO at 83 MHz.
``make handoff-check-negative`` makes four spoilt copies of the 83 MHz folder,
and the check fails each of them for its fault: a LEF with one pin moved by
0.46 um, a slow model with one setup arc removed, a folder without the min
SPEF, and a folder with the max and min SPEF files swapped.

10 Spare cells, decap and ECO
=============================

The base layers of releases 1.1 and 1.2 carry clusters of spare cells over the logic,
every logic cell within 250 um of one, for fixes in metal and via layers
alone. Each cluster holds two nand2, two nor2, two inv, a mux2, an a21oi, an
o21ai, an xor2, a dfrtp, a clkbuf_4 and two diode_2 cells, with their inputs
tied low by the cluster's own tie cell and their outputs open
(specification, section 6.7). The hand-off netlist holds them as instances
named ``spare_NN_*``; they are on no scan chain, and a chip-level equivalence
check lets them off by name. A metal-only change is made as ``make eco``
shows on a copy of the routed database, and is signed off as a variant of the
block with the same limits (the ECO notes, "Lyssa-CABAC ECO: CONFIG Error
Flag"). Release 1.3 carries one such change (section 11).

The free rows hold decap cells between VPWR and VGND, 8.58 nF in all at the
typical corner (specification, section 8.1). They add no signal pin and no
timing arc, and the hand-off views are unchanged by them apart from the GDS.

The register banks of the core run on clock gates whose test enable is
``scan_en``, so the chip's scan mode must hold ``scan_en`` at 1 while it
shifts, as before. The block's clock insertion delay and skew are given in
the specification, section 7.5.

11 Release 1.3: the CONFIG flag ECO
===================================

Release 1.3 is the release 1.2 block with the CONFIG flag of the ECO notes,
"Lyssa-CABAC ECO: CONFIG Error Flag", made in metal and via layers alone. The
base layers, the outline, the pins and the pin order are those of release 1.2
(specification, section 15.1). What changes for the chip is listed in the
following table.

=========================== ================================================================
Item                        Change
=========================== ================================================================
register                    CONFIG (0x004) bit 31 reads ERROR_SEEN, which is set by the
                            first SLVERR response on either channel and cleared only by
                            ``axil_rst_n``; bits 30:0 are unchanged
GDS                         metal and via layers of the routed nets that the ECO touched;
                            base layers unchanged
netlist                     seven spare cells connected to 16 nets; no cell added,
                            removed or resized
SPEF and timing models      written again from the ECO layout at both grades
LEF, pin order, SDCs        the same as release 1.2
=========================== ================================================================

11.1 Views
----------

``make eco-handoff`` writes the views of both grades from the ECO layout into
``build/eco/handoff/75mhz/`` and ``build/eco/handoff/83mhz/``, with the files
of section 9, and reads them back by the same hand-off check. No netlist or
SPEF of the base stands beside the ECO's GDS there. The folder also holds
``spares_used.txt`` and ``spares_unused.txt``.

11.2 Equivalence
----------------

The RTL reference for the chip's equivalence check is the patched RTL that
``make eco-rtl`` writes to ``build/eco/rtl``, which is ``rtl/`` with
``eco/error_seen.patch`` applied. Against the release 1.2 RTL the check must
fail at ``s_axil_rdata[31]``. The unused spare cells are let off by their
names, listed in ``spares_unused.txt`` (938 cells). A pattern such as
``spare_*`` would also let off the seven cells that now carry the flag, so
the flag would go unchecked.

11.3 Manufacturing test
-----------------------

The flag flop is a spare ``dfrtp`` on no scan chain. In mode shift
``scan_mode`` holds the register reset inactive, and the flag's next state
follows ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``, which are chain flops, so
the flag can set during any shift and then stays set. It reaches a capture
only at the data input of ``s_axil_rdata[31]``, through the spare mux, in a
capture cycle in which the chain state makes the CONFIG read select high.
Patterns must be generated from the ECO netlist with the flag as a source of
unknown values, and the capture of ``s_axil_rdata[31]`` masked where the
select is high. Patterns of release 1.2 would fail good dies there. The ECO's
own cells are not covered by scan; the ECO testbench covers their function.

12 Release 1.4: the compact derivative
======================================

Release 1.4 adds the compact derivative ``lyssa_cabac_compact`` for a second
SoC slot: the function of release 1.3, CONFIG bit 31 included, in a square
outline with a pin plan of its own, at 75 MHz alone (specification, section
16). The block of releases 1.2 and 1.3 is unchanged and is still delivered
beside it. What differs for the chip is listed in the following table.

=========================== ================================================================
Item                        Derivative
=========================== ================================================================
module                      ``lyssa_cabac``, with the ports, pin names and widths of the
                            block; one product takes one of the two layouts
outline                     2,048.17 x 2,048.17 um (4,195,000 um2), core 10.12 um inside
                            to the west and 10.88 um to the south
grade                       75 MHz alone: ``clk`` 13.333 ns, ``axil_clk`` 26.666 ns
register map                as release 1.3: CONFIG bit 31 reads ERROR_SEEN
supplies                    VDD and VSS on met5 straps, as the block
routing layers              signals met1 to met4, grid met4 and met5, as the block
=========================== ================================================================

12.1 Pins
---------

The clock generator lies off the north-west corner of the derivative's
slot, the mode-decision pipeline to the north, the stream DMA to the east
and the CPU interconnect to the west. The pins follow, as the pin order
file ``lyssa_cabac_pins.csv`` of the hand-off lists them.

========================================= ======= ================================ ======
Pins                                      Edge    Place                            Layer
========================================= ======= ================================ ======
clk, axil_clk, rst_n, axil_rst_n          north   westmost, from 40.25 um in this  met2
                                                  order, 4.6 um apart
syn_valid, syn_ready, syn_data            north   0.20 to 0.60 of the edge         met2
m_axis_*                                  east    0.46 to 0.54 of the edge         met3
s_axil_*                                  west    0.55 to 0.85 of the edge         met3
scan_en, scan_mode, scan_in, scan_out     west    0.45 to 0.52 of the edge         met3
========================================= ======= ================================ ======

Shares count from the west or the south. The port budgets and the driving
cells and loads of the block's limits apply unchanged.

12.2 Views
----------

``make handoff LAYOUT=compact`` writes one grade folder,
``build/compact/handoff/75mhz/``, with the files of section 9 written from the
derivative's layout, and ``make handoff-check LAYOUT=compact`` reads it back
by the same check; there is no 83 MHz folder. The netlist is proved equal to
the patched RTL of ``build/compact/rtl`` with scan held off, and the spares
let off by name; the netlist holds 52 spare clusters (``spare_00`` to
``spare_51``), the last of them the register block's.

12.3 Manufacturing test
-----------------------

The derivative has eight scan chains like the block, seven on ``clk`` and
one on ``axil_clk``; the ERROR_SEEN flop is a scan flop on the
``axil_clk`` chain, so the caution of section 11.3 does not apply to the
derivative. Patterns come from the derivative's netlist; the block's do not
fit it.

13 Release 1.5: 3840x2160 frame pictures
========================================

Release 1.5 is the block's layout of release 1.3 with a functional ECO that
lets one 3840x2160 camera at 30 frames a second replace the four 1080p30
cameras (specification, section 17). Outline, pins, supplies, clocks,
grades and register map stay those of release 1.3, and the layout's cells
keep their places. What changes for the chip is listed in the following
table.

=========================== ================================================================
Item                        Release 1.5
=========================== ================================================================
SLICE token                 PicWidthInMbs - 1 in bits 39:32 (0 to 239 for frame pictures,
                            0 to 119 for MBAFF and field pictures), first_mb_in_slice in
                            bits 30:16 (0 to 32,399); both were reserved bits, so the
                            pipeline's streams for release 1.3 code the same; a slice
                            may carry up to 103.7 million bits (32,400 macroblocks of
                            3,200 bits)
level of the streams        Level 5.1 for 3840x2160, which requires frame_mbs_only_flag
                            equal to 1; the pipeline must send no MBAFF or field picture
                            wider than 120 macroblocks
RTL reference               ``rtl/`` with ``eco/error_seen.patch`` and then
                            ``eco/uhd.patch`` applied (``make uhd-rtl`` writes
                            ``build/uhd/rtl``)
views                       ``make uhd-handoff`` writes ``build/uhd/handoff/75mhz`` and
                            ``83mhz``, with the files of section 9, read back by the
                            hand-off check
scan chains                 nine new scan flops on ``clk``; chains 0 to 6 hold 1,505
                            to 1,511 flops (release 1.3: 1,505 to 1,508), chain 7 on
                            ``axil_clk`` is unchanged at 183
=========================== ================================================================

13.1 Manufacturing test
-----------------------

Patterns come from the routed netlist of release 1.5
(``build/uhd/lyssa_cabac_uhd.v``) with the chain lengths of its layout
report (``build/uhd/layout/scan_chains.rpt``); those of release 1.3 no
longer fit, since four chains are longer. The ERROR_SEEN flop stays off
scan as in release 1.3 (section 11.3).

14 Release 1.6: clock pins within the SDC's clock limit
=======================================================

Release 1.6 holds every clock pin of the block, its flag ECO and its UHD
ECO under the SDC's clock limit of 0.5 ns at every corner; releases 1.2 to
1.5 had 15 clock pins at up to 0.568 ns at the slow corner (specification,
section 18). Function, RTL, register map, outline, pins, pin order,
supplies, clocks, grades, scan chains and the compact derivative of
release 1.4 stay as they were. What changes for the chip is listed in the
following table.

=========================== ================================================================
Item                        Release 1.6
=========================== ================================================================
base layers                 14 clock cells added (five copies of first-level tree drivers
                            beside them and nine delay cells), eight clock cells given
                            another master and 24 decap cells taken out, on the clock
                            nets of taps 0, 2, 3 and 5 and bank taps 1, 3 and 4; every
                            other cell keeps its place and master
flag and UHD ECOs           the same scripts on the new base: the flag ECO stays a
                            metal-only change of the base it is built on, with the same
                            spare cells and nets; the UHD ECO adds and removes the same
                            cells
clock slew                  worst clock pin 0.472 ns at the slow corner (runs 025 and 026)
clock insertion and skew    3.453 and 0.645 ns on the base (release 1.2: 3.443 and
                            0.634 ns); port budgets count from the mean arrival as before
views                       GDS, netlist, SPEF and timing models written again from the
                            new layouts by ``make handoff``, ``make eco-handoff`` and
                            ``make uhd-handoff``; LEF, pin order and SDCs unchanged
=========================== ================================================================

A chip that keeps the base layers of release 1.2 keeps the 15 misses.
Scan chains, their order and their lengths are those of release 1.5, and
the new clock cells are not on any chain; patterns are still taken from
the routed netlist of the level that the chip uses.
