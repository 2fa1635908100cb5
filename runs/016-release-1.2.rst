.. ---------------------------------------------------------------------------
.. 016-release-1.2.rst: release run of release 1.2, both speed grades
.. ---------------------------------------------------------------------------

=================================
Run 016: release 1.2, both grades
=================================

Run 016 is the release run of release 1.2. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a clean clone of commit 82640b5 with an empty
HOME and build folder, and rebuilt the layout from the RTL (93 minutes on 8 threads in all).
``make eco THREADS=4`` ran in a second clean clone of the same commit, and
``.ci/run`` in a third one, of commit 15c90cd, which adds documents, run
records, a unit bench and a figure script to the release commit and changes
no RTL, constraint or flow file. The release 1.1 layout was rebuilt from
commit 4b68f04 in a fourth clone for the comparison of the tree, and judged
there by the clock report of this release and by the sign-off command's power
check alone.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS under both configurations on the one
GDS, 29 checks passed in each (frozen, rebuilt, levels, faults and record not
applicable)::

    SIGNOFF PASS lyssa_cabac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lyssa_cabac_83mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Their figures are listed in the following table, beside release 1.1 (run
014) and layout C of run 015.

=============================== ============ ============ ============ ============
Figure                          1.1, 75 MHz  015 C, 83    016, 75 MHz  016, 83 MHz
=============================== ============ ============ ============ ============
setup slack, ss, func, ns       +0.557       +0.161       +0.744       +0.231
setup slack, ss, shift, ns      +0.647       +0.734       +0.744       +0.744
hold slack, ff, ns              +0.127       +0.115       +0.100       +0.100
power, mW                       95.96        106.22       95.21        106.22
macro power, mW                 60.07        not listed   60.07        67.17
logic power, mW                 35.89        39.04        35.15        39.05
clock network power, mW         13.32        14.45        13.01        14.46
static IR drop                  0.13%        not judged   0.127%       0.141%
                                                          (2.29 mV)    (2.55 mV)
placed cells                    51,201       not judged   51,657       51,657
cell area, um2                  620,805      not judged   619,291      619,291
clock latency, sign-off, ns     not listed   not judged   3.144        3.144
clock skew, sign-off, ns        0.674        0.734        0.654        0.654
clock slew, typical, ps         113.6        124.7        117.6        117.6
bins a cycle                    1.919        1.919        1.919        1.919
lines, branches                 99.8%, 99.3% 99.8%, 99.3% 99.756%,     99.756%,
                                                          99.307%      99.307%
mutants, all and control        96.7%, 95.0% 96.7%, 95.0% 96.7%, 95.0% 96.7%, 95.0%
=============================== ============ ============ ============ ============

The release 1.1 clock power is that of its rebuilt layout under the sign-off
command's power check (95.96 mW, the release figure). The worst setup paths
at 12.0 ns, slow corner, one line for each start and end unit, are these
(``timing/func/ss_100C_1v60/sta.tsv`` of the 83 MHz run)::

    0.230984 u_packer.u_fifo.head_tag[2]$_DFFE_PP0P_/D       m_axis_tready
    0.257732 u_binarizer.u_front.op_inc_a[0]$_DFFE_PP_/D     u_binarizer.u_front.el_word[56]$_DFF_P_/Q
    0.266744 u_context.s1_state0[4]$_DFFE_PP_/D              u_context.head_word[111]$_DFFE_PP_/Q
    0.280627 u_binarizer.u_pack.q_bin[8]$_DFFE_PP_/D         u_binarizer.u_emit.q_rd$_DFF_PP0_/Q
    0.294522 u_coder.u_range.range[7]$_DFFE_PP_/D            u_coder.head_word[29]$_DFF_P_/Q
    0.382444 u_context.u_init.product[13]$_DFF_P_/D          u_context.u_init.pair_high$_DFF_PP0_/Q
    0.389725 u_packer.u_fifo.words[8]$_DFF_PP0_/D            u_packer.u_fifo.skid_valid$_DFF_PP0_/Q

At 75 MHz the worst setup endpoint is the ``rst_n`` bound into the core
reset synchronizer (+0.744 ns, also the shift mode's worst), and the stream
port into the head's tag has +1.564 ns. The equivalence step of both runs
left 17 of 32,720 compare points, bits of the initializer's product among
them, to 20,000 random cycles, as the sign-off command notes.

2 Own checks of make signoff
============================

Every own check after the two sign-off runs passed, and ``make signoff``
ended with status 0. Their results are listed in the following table.

=============================== ===================================================
Check                           Result
=============================== ===================================================
floorplan, floorplan and placed meets its targets; chains of 1,508 (0 to 5), 1,505
                                and 183 flops; 63 spare clusters, every logic cell
                                within 218 um of one
trunk rule                      clk 53 nets to 14 taps, axil_clk 7 nets to 1 tap,
                                none off the rule
clock report, both grades       pass: insertion 3.443 ns, skew 0.634 ns
derated timing                  pass at both grades and in mode shift
SRAM margin                     least factor 9.80 at 13.333 ns and 8.36 at 12.0 ns
                                (read data of the 32x512 macros), none below the
                                kit's ratios
hand-off views and check        both grades pass, 0 of 10 items failed in each
routed netlist proof            equivalent, scan held off, unused spares let off
                                by name
four-state simulation           2 passed, 0 failed
scan shift of the routed        8 chains, 10,736 flops, 8 passed, 0 failed
netlist
=============================== ===================================================

The clock report and the derated timing read, for both grades::

    clk       flop   10553    2.808    3.049    3.443
    clk       sram      16    2.861    3.021    3.127
    axil_clk  flop     183    2.931    2.966    2.975
    earliest    2.808 ns  u_context.s1_raw_bits[7]$_DFFE_PP_/CLK (clk)
    latest      3.443 ns  u_binarizer.u_front.line_wr_data[19]$_DFF_P_/CLK (clk)
    insertion   3.443 ns, limit 3.5 ns
    skew        0.634 ns, limit 0.7 ns

    75 MHz func  slow setup  0.753  u_core_reset_sync.stage1$_DFF_P_/D
    83 MHz func  slow setup  0.225  u_packer.u_fifo.head_tag[2]$_DFFE_PP0P_/D
    both         fast hold   0.128  u_packer.u_fifo.g_entry[2].entry_word[27]$_DFF_P_/D
    shift        slow setup  0.753, fast hold 0.128

3 Clock tree before and after
=============================

The release 1.1 layout, rebuilt from commit 4b68f04, and the release layout
were read by the same clock report, with the flow platform's rules as
release 1.1 was read and with the kit's max rules as it is now read.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
insertion, skew, platform rules     3.433 ns, 0.655 ns    3.288 ns, 0.576 ns
insertion, skew, kit max rules      3.565 ns, 0.660 ns    3.443 ns, 0.634 ns
balance and pad cells               154                   61
hold repair cells                   1,447                 1,753
trunk of clk, met3 and met4         12,680 um, 10,227 um  12,370 um, 10,167 um
trunk of axil_clk, met3 and met4    634 um, 194 um        656 um, 143 um
clock network power at 75 MHz       13.32 mW              13.01 mW
=================================== ===================== =====================

Before the tree repeaters' slew rule, the layout of commit f20d46c read
3.515 ns and 0.707 ns with the kit's max rules, failing both targets, behind
one clkbuf_4 that drove 0.167 pF; with the rule, three repeaters took a
larger drive. Before the padding cells stood in a row, the trunk check
failed on 15.64 um of met2 on the ``axil_clk`` tap's last padding link,
which five rounds of the trunk repair did not clear. Both were fixed in the
flow before this run.

4 ECO at both grades
====================

``make eco`` took five spares of cluster 40 (flag, nor2, inv, nand2, mux2),
routed 12 nets again without an antenna fault, proved the ECO netlist equal
to the patched RTL, saw the proof fail on the copy with the mux's data inputs
swapped, and ran the ECO bench (pass on the patched RTL and on the routed
netlist, 4 errors on the unpatched RTL). Both sign-off runs failed::

    SIGNOFF FAIL lyssa_cabac-eco (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults
    FAIL  electrical   17 of 19 items passed, 997 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst spare_40_mux2_2_6/S 1.274 ns (at most 1), _38472_/C1 1.274 ns (at most 1)
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.8891e+06, recorded as 4.0094e+06 (within 8.02e+04)
    SIGNOFF FAIL lyssa_cabac_83mhz-eco (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

The frozen check passed in both (no change to the base layers, pins or
outline), slack was +0.742 ns and +0.229 ns at ss and +0.100 ns at ff. The
slew fault is the CONFIG read select of the base, a nor3b_2 whose output now
runs 208 um to the spare mux of the nearest cluster (41.6 fF of wire with the
kit's max rules; the next clusters are 242 and 244 um away). Routing that net
alone at twice and at four times the least spacing on met2 to met4, tried in
a separate clone, gave 1.150 ns and 1.197 ns at the slow corner, so no change
was kept. A third clone rebuilt the base with spare clusters at a pitch of
200 um (113 clusters, 1,695 spare cells) and ran the ECO's layout step on it:
the mux then stood in cluster 21, the net carried 32.4 fF and rose in
1.046 ns, still over the limit, so the pitch stayed at 300 um. The record check compared with the ECO figures of release 1.1. With
the slew of both variants listed in ``signoff/pending``, both sign-off runs
were made again in the same clone with ``--record`` and ended::

    SIGNOFF OPEN lyssa_cabac-eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN lyssa_cabac_83mhz-eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

and their figures replace the ECO rows of release 1.1 in
``runs/signoff.csv``. The ECO stays open.

The mutant run of the ECO variant, on the patched RTL, left mutant 21 of the
packer's input skid (``head_load`` without ``!head_valid``) alive beside 29
and 108. A unit bench of the whole packer, ``tests/unit/packer_in``, was
written for it; it fails 9 of its 11 runs on that mutant and passes on the
RTL.

5 CI
====

``.ci/run`` on a clean clone of commit 15c90cd, with an empty HOME, ended
``ci: 18 passed, 0 failed`` in 13 minutes 59 seconds, the unit bench of the
whole packer among its steps. An earlier clean clone of commit 318799b,
before that bench, gave 17 passed, 0 failed. A last clean clone, of commit
4b36916 with the ECO's pending rows and record, gave 18 passed, 0 failed in
13 minutes 34 seconds.
