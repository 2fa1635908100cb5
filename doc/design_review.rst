.. ---------------------------------------------------------------------------
.. design_review.rst: review findings and their coverage
.. ---------------------------------------------------------------------------

===========================
Lyssa-CABAC Design Review
===========================

1 Findings
==========

The plan was reviewed against the requirements and the sign-off limits with
only those two documents at hand. Each finding was worked as a concrete
failing case, step by step through the plan's areas, pin counts, timing
budgets, clock and power plans and its own hazards, and only faults that could
be shown were kept. The following table gives each finding, its severity, the
fix or the reason for none, and the test or run that covers it. Rows R1 to R14
come from the review of the plan, R15 and R16 from a second reading of the
plan, S1 to S4 from writing the specification, C1 to C10 from reading the
signed-off layout's records against the requirements before release 1.0, and
D1 to D12 from reading release 1.0's power, cell and layout reports and from
the plan of release 1.1, whose cases D8 to D12 were worked through the plan
before its layout was built, E1 to E11 from the plan of
release 1.2, the 83 MHz grade, whose cases E1 to E6 were worked through the
plan before its layout was built, and from its layouts, and F1 to F8 from the
plan of release 1.3, the metal-only ECO, whose cases F1 to F6 were worked
through the plan before the ECO was built, and G1 to G10 from the plan of
release 1.4, the compact derivative: G1 to G4 are the findings of its
review and G5 to G10 the cases that its plan had to answer, and N1 to N21
from the plan of release 1.5, the UHD ECO: N1 to N7 are the findings of its
review (there is no N4), N8 to N12 its minor findings, N13 to N18 the cases that its plan
had to answer, N19 a weakness found while the ECO was built, and N20 and N21
a fault found in the release 1.5 RTL after run 021 and a weakness of the
sizing rounds found while it was mended, and P1 to P3 from release 1.6:
P1 a fault found in the released layouts after release 1.5, P2 the
weakness of the sign-off command behind it, and P3 a weakness of the
first repair tried.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Prepare for slice k+1 accepted while slice k-1 codes from one table and
       slice k waits in the other: the initialization overwrites states in use.
     - serious
     - PREPARE and SLICE reach the context engine in stream order, the active
       table is only read by the window fill and the standby table is only
       written by the initialization (specification 3.1).
     - bench runs test=stream and test=random on case slices
   * - R2
     - Either-or pairing of two regular or four bypass bins codes an intra 4x4
       block at 1.43 bins per cycle and a skipped macroblock at 1.0.
     - serious
     - Two regular bins followed by up to BYPASS_BINS bypass bins or a
       terminate bin in one cycle, with the stall-free rate derived from the
       workload's bin sequence (specification 10.1).
     - bench run test=workload, FIGURE bins_per_cycle 1.919
   * - R3
     - A field 4x4 block with its only level at column 0, row 1 is coded at
       zigzag index 2 instead of field-scan index 1, and the model's decoder
       shares the error.
     - serious
     - The input stage maps zigzag to field scan for field macroblocks, and a
       standard decoder checks the model's streams at pixel level.
     - bench runs on case field and test=workload (MBAFF), pixel check of
       the model against the standard decoder
   * - R4
     - Dense block tokens take 17 words for an 8x8 block, so sparse P
       macroblocks run at 0.97 bins per cycle.
     - serious
     - BLOCK tokens carry the significance map and only the nonzero levels.
     - bench run test=workload
   * - R5
     - An asynchronous register reset clears request, address and data flops
       at different instants, so a table write lands at another address.
     - serious
     - Assertion and release pass each domain's synchronizer, and the
       request and acknowledge are four-phase levels that either side's reset
       leaves in a safe state.
     - bench run test=reset_sweep (each cycle of a transfer, access after
       each)
   * - R6
     - The 0.04 ns limit of 134 SRAM address and mask pins is met by no cell,
       and the two port clocks are treated as unrelated.
     - serious
     - The pins are listed under ``[[timing.macro_pin]]`` with the SDC's data
       limit, and ``related_clocks`` joins clk and axil_clk.
     - sign-off electrical and crossings checks
   * - R7
     - Contexts left dirty in the window at the end of slice k are hit by
       slice k+1.
     - serious
     - The window is invalidated at every SLICE without write-back and is
       never written back (specification 3.2).
     - bench runs test=stream and test=random on case slices (consecutive
       slices reusing contexts with other QPs)
   * - R8
     - A core reset while ``m_axis_tready`` is low drops ``m_axis_tvalid``
       before the handshake and leaves the packet without tlast.
     - serious
     - ``rst_n`` is shared with both streams' partners, so a core reset
       abandons the slice at both ends.
     - bench runs test=core_reset and test=both_resets (reset in
       mid-traffic, monitors reset by rst_n)
   * - R9
     - The locked throughput goal stays 1.5 when BYPASS_BINS is set to 2.
     - minor
     - No change while BYPASS_BINS is not 2.
     - run 001
   * - R10
     - Utilization counted over the core less the macros leaves no legal
       place for a context table.
     - serious
     - Utilization counts every instance, macros included, over the core.
     - floorplan check in CI
   * - R11
     - The insertion budget was given before the late derate and without the
       clock gate (3.50 to 3.66 ns against 3.5 ns).
     - serious
     - Budget from the pin to the farthest sink with the derate and the gate
       (specification 7).
     - insertion and skew script on the routed design
   * - R12
     - The sizing rule may choose BYPASS_BINS 2, whose 1.3 bins per cycle is
       below the 1.44 that four streams need.
     - serious
     - No change to the rule. Cell counts for each setting tried are recorded.
     - run 001
   * - R13
     - ``cells = 72000`` allows synthesis to reach 108,000 cells.
     - minor
     - No change. The placed count is reported against 36,000.
     - runs 001 and 002
   * - R14
     - Some port-1 address bits of the 32-bit macros lie on the south face.
     - minor
     - Stated in the floorplan. Unused read ports are held deselected.
     - floorplan check in CI
   * - R15
     - Skew between the clk and axil_clk pins has no limit. With axil_clk
       0.3 ns late, a clk to axil_clk path repaired to zero hold slack fails
       by 0.25 ns in silicon while block sign-off is clean.
     - serious
     - The integration notes set a maximum pin-to-pin skew, and the SDC adds
       it as inter-clock uncertainty for setup and hold in both directions.
     - placement timing of run 002 with the added uncertainty, and the
       sign-off slack check on the routed layouts of runs 005 and 006
   * - R16
     - A second PREPARE with a changed QP, or a SLICE that differs from the
       PREPARE, either hangs the stream or codes from stale states.
     - serious
     - PREPARE never holds the stream, a new PREPARE replaces the old one and
       restarts the initialization, and SLICE compares type and QP with the
       prepared table and initializes again on a mismatch.
     - bench runs test=stream and test=random on case slices (repeated,
       changed and mismatched PREPARE)
   * - S1
     - A 256-entry window thrashes in MBAFF frames, reloading about 120
       significance and level contexts at each change of pair type.
     - serious
     - The window holds every 4:2:0 context, 0 to 459 (specification 3.2).
     - bench run test=workload (MBAFF pictures)
   * - S2
     - Toggle-style request and acknowledge flags lose step when one domain
       resets alone, so a stale request performs a spurious table write.
     - serious
     - Four-phase levels. The register side starts a request only while the
       acknowledge is low, and abandons it with SLVERR when it sees the core
       in reset.
     - bench runs test=core_reset, test=register_reset and
       test=reset_sweep
   * - S3
     - A PREPARE taken ahead of an earlier SLICE that is still queued would
       initialize the table that the queued slice is about to use.
     - serious
     - PREPARE travels in the bundle stream behind every earlier token.
     - bench runs on case slices (early and inside PREPARE)
   * - S4
     - Two regular bins naming one context in one cycle read the same old
       state.
     - serious
     - The second bin sees the first bin's new state by forwarding in the
       context stage.
     - bench run test=workload (level prefix bins), unit bench of the
       context engine (same-context pairs)
   * - C1
     - The trunk rule names no clock, yet ``axil_clk`` ran from its pin
       through ten balance buffers and the tree's first levels on the default
       rule, and the trunk check walked ``clk`` only.
     - serious
     - ``axil_clk`` has a trunk of its own to a tap among its flops, on the
       rule and held against repair, and the check walks both pins and
       requires two buffer levels ahead of every tap (specification 7.2).
     - ``make check-trunk``, run 009 (failed on run 006's layout) and run 010
   * - C2
     - The router left two ``clk`` trunk nets off the rule once the layout
       changed: a first-level stage reached by 17.3 um of met1 and a jog
       through met2, both beside a met4 strap's via column.
     - serious
     - A repair step after detailed routing routes each faulty trunk net
       again with the nets within 20 um of the fault (specification 7.2).
     - trunk repair in the flow, ``make check-trunk``, runs 009 and 010
   * - C3
     - The routed netlist handed to the chip, with tree, hold and repair
       buffers and diodes, was never proved equal to the RTL, and the sign-off
       command left 16 compare points to random simulation (15 in run
       010).
     - serious
     - ``make signoff`` proves the hand-off netlist with scan held off; the
       16 registers are covered through the outputs and macro pins
       (specification 11.11).
     - ``make equivalence-routed``, a swapped gate seen to fail, runs 009
       and 010
   * - C4
     - SRAM paths were timed at the slow corner on a typical view with a
       derate of 1.166, while the kit's cells slow by up to 2.24; no margin
       was stated.
     - moderate
     - Each class of SRAM path is timed with the macro arcs derated upward
       until it fails; the least factor, 9.17, is stated as a risk in the
       specification (9.6) and the integration notes.
     - ``make sram-margin``, runs 009 and 010
   * - C5
     - The outline was derived again from each netlist, so an ECO would have
       moved the die.
     - moderate
     - Die and core are fixed settings; the floorplan check fails on another
       die and holds utilization at 45% +- 2 (specification 6.1).
     - ``make check-floorplan``, a wider die seen to fail, run 009
   * - C6
     - No run started the design from a random state or applied both resets
       across a table access.
     - serious
     - Random-start runs of each reset alone and both together at the
       minimum lengths, and both resets swept across a table read and write
       (specification 11.5).
     - ``make reset-random`` (24 runs, 9 in CI), bench run test=reset_sweep
   * - C7
     - The hand-off views had never been read back by a consumer.
     - serious
     - A check places the block from its LEF and model in a one-instance top
       and times every port against the flat netlist, and compares the pins
       of LEF, pin order and GDS (integration notes, section 9).
     - ``make handoff-check``, a moved pin and a removed arc seen to fail,
       run 010
   * - C8
     - The mission-mode model stood in for mode shift, where it made the
       AXI4-Lite readies up to 0.97 ns pessimistic, and the notes said the
       models carry the derates, which their clock-to-output arcs do not.
     - moderate
     - Models of mode shift are handed over too, and the integration notes
       say which derates the chip applies to the model.
     - ``make handoff-check``, run 010
   * - C9
     - The resolved SDCs name registers inside the block as port references,
       and the reset pins' bound ignores clock latency; neither holds at a
       top that uses the model.
     - moderate
     - The integration notes say that the SDCs serve the netlist, how the
       check maps the references, and that the resets are asynchronous at the
       top.
     - ``make handoff-check`` (references mapped, reset bounds listed)
   * - C10
     - The integration notes lacked the pin order by interface, reset
       behaviour at the ports, scan chains, the IR-drop share, the SRAM
       views' limits and the open items.
     - moderate
     - The notes give each of them.
     - integration notes, run 010
   * - D1
     - 5,013 enable flops take a clock edge every cycle at about 3.9 uW each;
       logic power is 48.0 mW, against a target of 38.4 mW.
     - serious
     - 100 bank clock gates in the RTL, enable flops 5,013 to 1,192
       (specification 8.2).
     - sign-off power, run 014 (35.89 mW); equivalence of the synthesized
       and routed netlists
   * - D2
     - About 9,900 cells are added after synthesis and no record says by
       which step or for which nets.
     - moderate
     - ``make cell-accounting`` gives every added cell's step and the nets
       that its repeaters serve (specification 10.3).
     - run 014
   * - D3
     - Global placement keeps 6,427 buffers of its trial repairs, and setup
       repair adds about 3,000 buffers after every end is met.
     - moderate
     - Placement keeps none, setup repair after the tree sizes cells alone
       (specification 6.6, 7.4).
     - runs 013 and 014; placed cells stay over 49,500 (open)
   * - D4
     - The free core holds fill only, so the supplies have no decoupling
       capacitance beyond the cells' own.
     - moderate
     - Decap in the free rows before detailed routing, whole near the
       trunk, clock gates and SRAM supply pins (specification 8.1).
     - ``make decap-report`` (8.58 nF), sign-off DRC and LVS, run 014
   * - D5
     - No spare cells: any logic fix after release needs new base layers.
     - serious
     - Spare clusters within 250 um of every logic cell, kept by every
       repair, off the scan chains (specification 6.7).
     - floorplan check, run 014
   * - D6
     - A metal-only ECO had never been tried on this flow.
     - moderate
     - ``make eco`` on a copy of the routed database, with its own bench,
       proof, negative proof and sign-off (specification 13).
     - run 014
   * - D7
     - Twelve SRAM data inputs reach 1.11 ns once extracted, over the
       1.0 ns limit, where the flow's estimate had them under it.
     - serious
     - Slew repaired again on the global routes after the antenna diodes,
       with 20% in hand on the nets into SRAM pins (specification 6.6).
     - sign-off electrical, run 014
   * - D8
     - A bank gated far from the window joins the window's gated tap: the
       window's 3,680 flops arrive about 1 ns late, and skew or insertion
       fails.
     - serious
     - Bank gates form gated taps of their own per cluster, from gated roots
       under the pin, two stages shorter than the cluster taps, and each gate
       is balanced to its tap (specification 7.2, 7.3).
     - ``make clock-report`` and ``make check-trunk``, run 014
   * - D9
     - A bank gated at the input word registers moves their arrival off the
       mean, and ``syn_data`` hold at the fast corner, +0.067 ns, goes
       negative.
     - serious
     - ``in_word0`` and ``in_word1`` stay ungated, and the cells behind the
       syntax inputs keep their hold-repaired sizes through the late slew
       repair (specification 6.6, 8.2).
     - sign-off slack and port skew, run 014
   * - D10
     - Hold margin taken as area to recover: hold fails at the fast corner.
     - serious
     - The hold margin of 0.15 ns stays; area comes from placement and setup
       repair instead (specification 10.3).
     - sign-off slack, run 014
   * - D11
     - An ECO change that reaches no output or macro pin passes the proof
       with a wrong wire; a change seen at the ports fails the locked bench.
     - serious
     - The ECO's flag reaches ``s_axil_rdata[31]``, which the locked bench
       does not compare, and the ECO has its own bench; a swapped spare input
       fails the proof.
     - ``make eco``, run 014
   * - D12
     - A thirteenth run in the locked bench fails the design check, and a
       dropped run weakens it.
     - moderate
     - The locked bench keeps its twelve runs; new runs go into a second
       bench of its own top, an extra bench of the sign-off configuration
       (specification 11.5).
     - sign-off design and bench, run 014
   * - D13
     - Clock gates stand where the logic of their enables pulls them, up to
       900 um from their flops, and one gated tap serves all 460 window
       gates: the routed clock had 0.877 ns of skew against 0.7 ns.
     - serious
     - A gate far outside its flops moves to their centre before the taps
       are chosen, and the window's gates take one gated tap per cluster
       (specification 7.2, 7.3).
     - ``make clock-report`` and sign-off clocks, run 014
   * - D14
     - A few gcells at the window and at a macro corner stand within a track
       of capacity, so about half of the layouts tried left one or two edges
       over after the full reroute.
     - moderate
     - Spare rows keep off the macros' channels; an overflow left after the
       full reroute has its gcells cleared by a placement blockage and the
       design routed again, and the stage still fails on any overflow left
       (specification 6.6, 6.7).
     - global route of run 014, sign-off routing
   * - E1
     - A registered ``m_axis_tready`` for 12.0 ns: the FIFO pops a word the
       sink did not take, so a transferred word shows again with ``tvalid``
       high, or ``tvalid`` falls before its handshake, and AXI4-Stream breaks.
     - serious
     - A skid register beside the head: ``m_axis_tready`` selects head or
       skid and loads the head; the queue gives a word only while the skid is
       empty, and the read credit counts queue, skid, head and reads in
       flight (specification 2.4.4, 14.2).
     - unit bench of the output FIFO (every word once and in order,
       ``tvalid`` and the word held until ``tready``), locked and extra
       benches, proof RTL to netlist; run 015
   * - E2
     - The queue's pop still comes from ``m_axis_tready`` and drives the
       entries' clock-gate enables: the gating check fails at 12.0 ns
       (release 1.1 path at -0.78 ns).
     - serious
     - The pop takes registered state alone; ``m_axis_tready`` reaches 43
       endpoints and no gate enable (specification 14.2).
     - sign-off slack and gating checks of the 83 MHz grade, run 016
   * - E3
     - The grade's sign-off simulates the workload at 13.333 ns: the power
       check judges 83 MHz power on 75 MHz activity, or fails.
     - serious
     - The grade has its own design file with clocks of 12.0 and 24.0 ns,
       generated from ``design.json``, and CI fails when the two drift
       (specification 14.1).
     - CI step ``grades``; activity step with ``+period_ns=12``, run 016
   * - E4
     - A tree aimed below release 1.1's skew by feeding clock gates from
       their clusters' trees: the gated flops land about 0.4 ns late, and
       skew and hold repair grow.
     - serious
     - The gated branches stay separate; padding is cut by delay cells and
       by taking out pads that gain under 0.04 ns, not by moving gates onto
       the clusters' trees (specification 14.3).
     - ``make clock-report`` at both grades, run 016
   * - E5
     - An ECO signed off at 75 MHz alone on a base closed at 12.0 ns passes
       a spare-cell fix that breaks the faster grade.
     - serious
     - ``make eco`` signs the variant off under both grades' limits, SDCs
       and design files with one ``[frozen]`` table (specification 14.6).
     - ``make eco``, run 016
   * - E6
     - Port budgets scaled with the period: the block passes alone at 83 MHz
       and fails in the chip, whose partners and wiring do not get faster.
     - serious
     - The budgets are absolute times in the common SDC body, 5.3, 6.7 and
       13.3 ns at both grades, as the locked limits give them
       (specification 14.1).
     - sign-off SDC and slack of both grades; hand-off check's port
       comparison at both grades, run 016
   * - E7
     - The clock report read the tree with the flow platform's extraction
       rules: the kit's max rules read 0.13 to 0.16 ns more, and release
       1.1's layout is at 3.565 ns of insertion under them.
     - serious
     - The clock report, derated timing and SRAM margin extract with the
       kit's max rules for the slow corner and min rules for the fast one,
       as the hand-off SPEF does (specification 14.3).
     - ``make clock-report``, run 016
   * - E8
     - With the kit's max rules, one clkbuf_4 of the tree drove 0.167 pF
       across the window and its nine flops came 0.06 ns late: insertion
       3.515 ns and skew 0.707 ns.
     - serious
     - A tree repeater whose slow-corner output slew is over 0.6 ns takes
       the next drive of its family before the balance (specification
       14.3).
     - ``make clock-report``, run 016
   * - E9
     - The delay cells ahead of a tap were stacked a row apart, and the last
       one drove the end buffer across two rows: the router took that 15.6
       um link on met2, off the trunk rule, in every round of the repair.
     - moderate
     - The padding cells stand in one row in their chain order from the
       feed (specification 14.3).
     - ``make check-trunk``, run 016
   * - E10
     - One SPEF extracted with the platform's rules served both corners of
       the hand-off views, so the chip read setup 0.142 ns apart from
       sign-off.
     - moderate
     - Each grade's folder holds a max SPEF for the slow corner and a min
       SPEF for the fast one, from the kit's rules, and the check compares
       the netlist's slack with each against sign-off's (integration notes,
       section 9).
     - ``make handoff-check`` at both grades and its four spoilt copies,
       run 016
   * - E11
     - A metal-only ECO takes its select from a weak gate of the base: the
       nor3b_2 that decodes the CONFIG read drives 208 um to the nearest
       spare mux and rises in 1.274 ns against the 1.0 ns limit.
     - serious
     - Not fixed. No metal-only change reaches the limit: wider spacing gave
       1.150 ns, and spare clusters at a 200 um pitch 1.046 ns. The ECO
       stays open (specification 14.6).
     - ``make eco`` sign-off of both variants, run 016 (SIGNOFF OPEN)
   * - F1
     - The select is fixed, and another new net (the mux output into
       ``s_axil_rdata[31]`` or the flag's fan-out) becomes the long wire from
       a weak spare.
     - serious
     - The spares stand together in one cluster 38 um from the
       ``s_axil_rdata[31]`` flop, so the mux2_2 and dfrtp_2 outputs run about
       40 um. The layout script reports every touched net's slew at ss and
       stops on one over its limit (specification 15.2).
     - ``make eco-layout`` (``eco_nets.rpt``) and sign-off electrical of
       both variants, run 017
   * - F2
     - The flag's clock leaf is routed again by the ECO, and a trunk link off
       the rule, an insertion over 3.5 ns or a clock net over 0.5 ns goes
       unseen, because the own checks read the base's DEF.
     - serious
     - The trunk check, clock report, derated timing and scan shift run on
       the ECO's DEF as well, as pass conditions of ``make signoff``. The
       leaf is taken by its margin to the insertion and skew window, and its
       slew is held to 0.5 ns by the layout script.
     - ``make eco-checks``, run 017
   * - F3
     - The base is rebuilt at another thread count or from changed scripts:
       the frozen check compares the ECO with that base and passes, yet the
       mask set differs from release 1.2's.
     - serious
     - The base is built at eight threads whatever ``THREADS`` is, and
       ``eco-layout`` prints the MD5 sums of the base's DEF and database;
       the run record compares them with run 016's and lists the diff on the
       base's files against 82640b5.
     - run 017 (MD5 equal to run 016's)
   * - F4
     - The chip's equivalence check or test program runs against the
       release 1.2 RTL and patterns: a mismatch at ``s_axil_rdata[31]``, or
       good dies failing on a flag set during shift.
     - serious
     - The integration notes (section 11) name the patched RTL as the
       reference, the unused spares by name, and patterns from the ECO
       netlist with the flag as an unknown source.
     - integration notes, section 11; ``make eco-equivalence``, run 017
   * - F5
     - The ECO is fixed by a tie, fill, decap or diode change or by a resized
       cell, which is not metal-only.
     - serious
     - ``scripts/eco_nets.py`` fails on any component, pin or supply net that
       differs from the base, and on a routed net outside the touched list;
       a list short of one touched net is seen to fail in every run.
     - ``make eco-layout``, run 017
   * - F6
     - The ECO is signed off at one grade only, or with the electrical rows
       still in ``signoff/pending``.
     - serious
     - ``make signoff`` runs both ECO sign-offs and fails if either fails;
       the rows left the pending list, and the sign-off command fails a row
       under which nothing fails.
     - ``make signoff``, run 017
   * - F7
     - Hold repair grew from 1,448 to 1,753 cells with no traced cause, so
       the next base could grow it again.
     - moderate
     - Traced by path class: 307 more cells on transfers across taps, whose
       clock paths share nothing below the pin, and 79 at the output ports
       behind the skid register (specification 15.4). Not changed in this
       release, whose base is fixed.
     - ``make hold-classes``, run 017
   * - F8
     - A spare rule by distance alone lets a base net that an ECO must tap
       miss the slew limit over a wire that the rule allows.
     - moderate
     - A drive rule for the next base, with cluster placement and cell mix
       (specification 15.5); the release 1.2 base misses it on 22 of the
       register half's 475 nets.
     - ``make eco-reach``, run 017
   * - G1
     - A spare cluster inside the register block alone cannot meet the drive
       rule: a write-decode o21ai_0 100 um from the cluster carries about
       34 fF and rises in 1.86 ns at ss.
     - moderate
     - The derivative sizes the register half's drivers to the rule after
       placement and again after the repairs, swaps the hold repair's delay
       cells there for stronger ones of no less delay, and buffers the loads
       where no drive of a cell meets it (specification 16.6), besides the
       cluster by the read decode.
     - ``make eco-reach-placed`` and ``eco-reach-routed``, run 020
   * - G2
     - A change to a shared script moves the base: a register-block mix added
       to the spare list lengthens every cluster row and moves base clusters
       near macros, and both ECO variants still report 0 changes against the
       drifted start, since the MD5 is only printed.
     - serious
     - The register cluster has a mix of its own that only the derivative
       sets. ``make signoff`` compares the base's routed DEF and database
       with run 016's sums, and the ECO layout step fails on a start with
       other sums.
     - ``make base-digest`` and ``eco-layout``, run 020
   * - G3
     - The own checks and hand-off loop over both grades: a derivative built
       to 13.333 ns fails derated timing at 12.0 ns and ships an 83 MHz
       folder for a product without that grade.
     - serious
     - Each layout has its own grade list; the derivative's is 75 MHz alone,
       for synthesis, the flow's SDC, the tree hooks, the own checks and the
       hand-off, which holds one grade folder.
     - ``make layout-checks LAYOUT=compact``, run 020
   * - G4
     - Roots stepped 12 um west of a north-west clock pin land outside the
       core.
     - moderate
     - Gated roots step from the clk root towards the middle of the core;
       roots stand in the top row under their pins.
     - trunk check and floorplan check, run 020
   * - G5
     - The derivative's die sized on a netlist built to 83 MHz, or on one
       without the flag.
     - moderate
     - The die is sized by ``scripts/outline_size.py`` on the patched RTL's
       netlist at 75 MHz; the floorplan check reads 60.1% at the floorplan.
     - floorplan check, run 020
   * - G6
     - A macro plan that keeps the base's west column for pins that now
       enter from the north puts the top lines and coefficient buffer far
       from ``syn_*`` and the coder's trunk across the die.
     - moderate
     - Macro rules of the derivative's data flow: coefficient buffer and
       top lines on the north edge and in the north-east corner, every SRAM
       on an edge (specification 16.2).
     - floorplan check, runs 018 and 020
   * - G7
     - The flag flop left off its chain, or a chain that ends on a
       synchronizer's first stage.
     - serious
     - The flag is a synthesized flop, swapped and stitched into the
       ``axil_clk`` chain; the floorplan check finds it on chain 7 and fails
       a copy with its scan input cut, and the chain ends stay off the
       synchronizers.
     - floorplan check and its spoilt copies, scan shift 8 of 8, run 020
   * - G8
     - The derivative's routed netlist proved against the unpatched RTL, or
       the ECO bench run only on RTL.
     - serious
     - The proofs take the patched RTL of the derivative's design file, and
       the three locked benches run on the routed netlist of the hand-off.
     - ``make equivalence-routed`` and ``routed-bench``, run 020
   * - G9
     - A hold cut bought by giving margin away: a repair margin below what
       routing and extraction take back, so hold passes at placement and
       fails at sign-off, or shift hold left to a later stage.
     - serious
     - The repair after global routing keeps 0.10 ns against the 0.05 ns
       that routing and extraction took back in release 1.2; the repair
       after the tree works to its own smaller margin; shift paths are
       repaired in the same passes, since the flow's SDC leaves scan_en
       free.
     - sign-off hold at ff in both modes and derated timing, run 020
   * - G10
     - The base's mask set moved by a setting that both layouts read.
     - serious
     - The derivative's settings stand in ``flow/compact.mk`` and enter the
       hooks only through branches that the base's configuration never
       sets; the base's sums are compared in every ``make signoff``.
     - ``make base-digest``, run 020
   * - N1
     - Four top-line macros would serve only MBAFF or field pictures 240
       wide, which the product never codes.
     - moderate
     - Frame pictures keep one record a column, 480 words in the two
       32x512 macros, so the change is an ECO and not a derivative
       (specification 17.1).
     - UHD bench, ``uhd_workload`` and ``uhd_positions``, run 021
   * - N2
     - A parameter of the RTL cannot be signed off: the sign-off command
       elaborates the top at its defaults.
     - serious
     - The change is a second patch in eco/ on a copy of the RTL.
     - ``make uhd-function``, run 021
   * - N3
     - No locked bench can run a 240-wide workload.
     - serious
     - An own UHD bench runs as an extra bench of both UHD configurations.
       The sign-off command counts it for coverage and mutants only, so
       its bins a cycle are held to the goal by ``make uhd-bench``.
     - ``make uhd-function`` and ``uhd-bench``, run 021
   * - N5
     - With {column, half}, the read of column 1 goes to words 2 and 3; a
       prefetch tag taken from address bits 1:0 loads the bottom record and
       never completes, and a unit count that saturates at 127 loses the
       unit above at widths of 128 or more.
     - critical
     - The tag's member bit is formed by the address form that the fetch
       started with, kept beside the prefetch column; the unit count stops
       at 255.
     - UHD bench ``uhd_widths`` (width 128 fails on release 1.3) and
       ``uhd_mixed``, run 021
   * - N6
     - The top neighbour's availability feeds the front stage's stall and
       every register behind it; copying those cones would put unsized
       gates on the element-to-operation path.
     - serious
     - The patch keeps release 1.3's 7-bit compare on that path and decides
       bit 7 ahead of it; the routed ECO's worst setup path stays release
       1.3's. A trial with a whole new 8-bit compare missed 12.0 ns by
       1.05 ns on 180 endpoints.
     - derated timing of the UHD layout, run 021
   * - N7
     - Decap blocks only li1, so untouched nets' met1 runs over decap sites;
       the flow's filler removal would take every decap cell.
     - serious
     - New cells take spans with no met1 or li1 wire of an untouched net,
       or the nets over them are routed again and listed; only the cells
       under a new cell are removed and the rest refilled.
     - ``make uhd-rounds`` placement report, sign-off routing and DRC,
       run 021
   * - N8
     - The flag ECO routed at ``THREADS`` in ``make eco`` but at eight in
       ``make signoff``.
     - moderate
     - Both run its layout step at eight threads, and the UHD ECO's start
       sums are checked before it runs.
     - ``make uhd-start``, run 021
   * - N9
     - The flag's flop cannot take its scan twin in place.
     - minor
     - It stays off scan, as the integration notes say.
     - scan shift of the UHD layout, run 021
   * - N10
     - first_mb_in_slice ends at 32,399.
     - minor
     - The interface gives 0 to 32,399 in bits 30:16.
     - UHD bench ``uhd_positions``, run 021
   * - N11
     - CI needs the patched synthesis for the UHD levels' early sign-off.
     - minor
     - CI synthesizes the twice-patched RTL, runs ``signoff --early`` of
       both UHD levels on it and proves it.
     - CI steps ``uhd-early`` and ``uhd-equivalence``
   * - N12
     - The derivative's database sum was never recorded.
     - minor
     - ``make signoff`` compares the derivative's DEF and database with the
       sums of run 020.
     - ``make compact-digest``
   * - N13
     - A 120-wide MBAFF slice after a 240-wide frame slice, and the reverse,
       with the prefetch state carried across.
     - serious
     - A fetch keeps its own address form, and the first row of every
       slice writes each column before a unit reads it.
     - UHD bench ``uhd_mixed`` on RTL and routed netlist, run 021
   * - N14
     - PicWidthInMbs 1 on a frame picture: the next unit reads the column
       that the current unit writes.
     - serious
     - The write marks the prefetch stale and the read is repeated, as in
       release 1.3, with 8-bit column compares.
     - UHD bench ``uhd_widths``, run 021
   * - N15
     - A new flop on a leaf of another gate's branch clocks when its enable
       is low, or arrives 0.3 ns from its launch.
     - serious
     - Each new flop takes a leaf of its sibling's branch chosen by the
       sibling's arrival; all took the sibling's own leaf, within 7 ps of
       it.
     - clock leaf report, routed proof and own clock report, run 021
   * - N16
     - Hold on a new scan link 400 um from its chain neighbour, left to
       sign-off.
     - serious
     - Links are kept within 150 um by the chain limit (114 um longest).
     - sign-off hold in shift mode, scan shift, run 021
   * - N17
     - The frozen check passing because the start is the ECO's own rebuild
       of a drifted release 1.3 layout.
     - serious
     - The start's DEF and database must have the sums of the release run
       before the ECO runs.
     - ``make uhd-start``, run 021
   * - N18
     - A routed netlist proved against the once-patched RTL.
     - serious
     - The proofs take the twice-patched RTL, and a copy with a new flop's
       data and scan inputs swapped must fail.
     - ``make uhd-equivalence-routed`` and ``-negative``, run 021
   * - N19
     - In four states from unknown memories, the locked workload on the
       routed UHD netlist ends in unknowns at 740 us: top-line words that
       no slice has written since power-up reach the neighbour views,
       since frame and MBAFF slices now use different words, and the
       gates let the unknowns through where the RTL does not.
     - moderate
     - Not a functional fault: the routed netlist is proved equal to the
       RTL for every memory content, the twice-patched RTL passes the run
       in four states, and the routed netlist passes it with the top-line
       memories cleared and in two states from a random start, as the
       sign-off command's gate runs do. The four-state run stays in as a
       listed miss.
     - ``make uhd-bench-four-state`` (fails), sign-off gatesim, run 021
   * - N20
     - A slice of release 1.5 may hold 32,400 macroblocks and carry 103.7
       million bits, but the coder counted the run of outstanding 1s in 25
       bits, sized on the 26.1 million bits of release 1.4's largest slice.
       A run of 2^25 + 10 ones came out as 10 ones, and the NAL unit lost
       2^25 bits.
     - serious
     - The UHD patch counts the run in 27 bits (134.2 million), and the
       layout ECO adds run bits 26:25 with their carry, borrow and compare
       logic (specification 17.1 to 17.3). No other count or bound of the
       block depends on the length of a slice.
     - ``make uhd-unit`` (fails on the release 1.3 RTL), routed proof, run 023
   * - N21
     - The sizing rounds ended with an added cell 1.12 ns short of setup at
       12.0 ns, since a cell under zero slack with no stronger master was
       only reported. The first form of the run bits read bit 24's next
       state, which settles late.
     - moderate
     - The run bits' carry and borrow are formed from the flops, and the
       rounds now stop on such a cell and write its path. A copy with one
       added cell at its strongest master, timed at 10.5 ns, stopped them.
     - ``make uhd-rounds``, run 023
   * - P1
     - The base of releases 1.2 to 1.5, and every level built on it, had
       15 clock pins over the SDC's clock limit of 0.5 ns at ss_100C_1v60
       in both modes, up to 0.568 ns at ``clk_tap_5/A``: the clkbuf_8 end
       buffers ahead of taps 0 and 5 drove about 850 um of trunk wire, and
       two first-level nets of tap 0 carried SRAM clock copies 325 and
       827 um away. The tree hooks had sized them on placement estimates.
     - serious
     - A clock repair after detailed routing holds every clock pin under
       0.45 ns with the routed wires: stronger drivers, delay cells that
       keep each driver's flops at their mean arrival, and copies of tree
       drivers for far loads (specification 18.2). Worst clock pin 0.472
       ns at the slow corner on the base.
     - ``make clock-slew`` on all four layouts, runs 025 and 026
   * - P2
     - The sign-off command's electrical check holds clock pins to the
       limits file's 1.0 ns and Liberty's limits, not to the SDC's
       ``set_max_transition -clock_path 0.5``, and passed the 15 pins;
       version 1.6d passed them too (run 026).
     - serious
     - ``make clock-slew`` checks every pin of the clock network against
       the SDC's clock limit in each mode, grade and corner, and fails on
       a copy of the SDC with a 0.45 ns limit or without the line; the gap
       is a ``tool:`` row of ``signoff/pending``.
     - ``make clock-slew-negative``, runs 025 and 026
   * - P3
     - Sizing alone gave tap 0's first-level inverter behind the 827 um
       SRAM copy a clkinv_16, whose falling edge is slower than the
       inv_16's: its 116 flops came 0.19 ns later and the input hold slack
       at ``syn_data[63]`` fell from +0.100 to +0.048 ns.
     - moderate
     - Far loads move to copies of their drivers first, and the master is
       chosen by the mean arrival of the driver's flops as well as its
       slew; every mean stays within 0.052 ns.
     - sign-off slack, run 025
