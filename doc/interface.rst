.. ---------------------------------------------------------------------------
.. interface.rst: ports, tokens and registers of Lyssa-CABAC
.. ---------------------------------------------------------------------------

==========================
Lyssa-CABAC Interface
==========================

1 Overview
==========

Lyssa-CABAC codes macroblock syntax into H.264 slice data with CABAC. The
mode-decision pipeline sends syntax tokens on a 64-bit valid/ready stream, and
the block returns one NAL unit for each slice, with its start code and with
emulation-prevention bytes inserted, on a 32-bit AXI4-Stream. Registers and the
two m,n tables are reached over AXI4-Lite. Binarization, context index
derivation and arithmetic coding follow ITU-T Rec. H.264 (08/2021), clause 9.3.
Terms such as ctxIdx, ctxBlockCat and luma4x4BlkIdx are that standard's.

2 Ports
=======

The ports of the top module ``lyssa_cabac`` are listed in the following table.
Every input is sampled on the rising edge of the clock named beside it.

================== ===== ====== ============ ==============================================
Port               Dir   Width  Clock        Function
================== ===== ====== ============ ==============================================
clk                in    1      ..           core clock, 75 MHz
rst_n              in    1      clk          core reset, active low
axil_clk           in    1      ..           register clock, clk divided by 2, rising edges aligned
axil_rst_n         in    1      axil_clk     register reset, active low
syn_valid          in    1      clk          syntax word valid
syn_ready          out   1      clk          syntax word accepted when both are high
syn_data           in    64     clk          syntax word
m_axis_tvalid      out   1      clk          slice data word valid
m_axis_tready      in    1      clk          slice data word accepted when both are high
m_axis_tdata       out   32     clk          slice data, first byte in bits 7:0
m_axis_tkeep       out   4      clk          valid bytes, 4'b1111 except on the last word
m_axis_tlast       out   1      clk          last word of the slice's NAL unit
s_axil_awvalid     in    1      axil_clk     write address valid
s_axil_awready     out   1      axil_clk     write address ready
s_axil_awaddr      in    13     axil_clk     write byte address, bits 1:0 ignored
s_axil_awprot      in    3      axil_clk     ignored
s_axil_wvalid      in    1      axil_clk     write data valid
s_axil_wready      out   1      axil_clk     write data ready
s_axil_wdata       in    32     axil_clk     write data
s_axil_wstrb       in    4      axil_clk     byte strobes
s_axil_bvalid      out   1      axil_clk     write response valid
s_axil_bready      in    1      axil_clk     write response ready
s_axil_bresp       out   2      axil_clk     2'b00 OKAY, 2'b10 SLVERR
s_axil_arvalid     in    1      axil_clk     read address valid
s_axil_arready     out   1      axil_clk     read address ready
s_axil_araddr      in    13     axil_clk     read byte address, bits 1:0 ignored
s_axil_arprot      in    3      axil_clk     ignored
s_axil_rvalid      out   1      axil_clk     read data valid
s_axil_rready      in    1      axil_clk     read data ready
s_axil_rdata       out   32     axil_clk     read data
s_axil_rresp       out   2      axil_clk     2'b00 OKAY, 2'b10 SLVERR
scan_en            in    1      ..           scan shift enable, 0 in mode func
scan_mode          in    1      ..           scan test mode, 0 in mode func
scan_in            in    8      ..           scan chain inputs
scan_out           out   8      ..           scan chain outputs, low until chains are stitched
================== ===== ====== ============ ==============================================

The top module has one parameter, ``BYPASS_BINS`` (legal 2 to 8, set to 2),
the most bypass bins that the arithmetic coder takes in one cycle. It changes
throughput only, never the output. CONFIG reads its value.

3 Syntax stream
===============

3.1 Handshake
-------------

A word is transferred on a rising edge of ``clk`` when ``syn_valid`` and
``syn_ready`` are both high. ``syn_data`` must be stable while ``syn_valid`` is
high and ``syn_ready`` is low, and ``syn_valid`` must not fall before the
transfer. ``syn_ready`` may fall at any time and never depends combinationally
on ``syn_valid``.

3.2 Token words
---------------

A token is a header word, whose kind is in bits 63:60, followed by the data
words that its header announces. Data words have no kind field. The kinds are
listed in the following table. A header word of any other kind is discarded.

====== ======== ======================================================================
Kind   Name     Words
====== ======== ======================================================================
0x1    PREPARE  1, parameters of a coming slice
0x2    SLICE    1, start of a slice
0x3    HEADER   1, raw slice-header bits
0x4    MB       1, or 49 for I_PCM (the header, then 48 sample words)
0x5    PRED     1, one prediction element
0x6    TAIL     1, coded block pattern, transform size and QP delta
0x7    BLOCK    1, plus 1 for ctxBlockCat 5, plus one word for every four levels
0x8    END      1, end of the slice
====== ======== ======================================================================

Bits that the tables below do not name are reserved and must be zero. A slice
is sent as SLICE, then any HEADER tokens, then the macroblocks in decoding
order, then END. PREPARE may stand anywhere between tokens. Each macroblock is
sent as MB, then its PRED tokens in the order of the standard's ``mb_pred`` or
``sub_mb_pred``, then TAIL, then its BLOCK tokens in the order of
``residual()``. A skipped macroblock is an MB token alone, and an I_PCM
macroblock is an MB token and its 48 sample words.

3.3 PREPARE
-----------

PREPARE carries the type and QP of the next slice so that its context table can
be initialized while the current slice is coded.

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x1
57:56     slice type            0 P, 1 B, 2 I, 3 reserved
53:48     SliceQPY              0 to 51 (above 51 taken as 51)
========= ===================== ================================================

An I slice is initialized from the I m,n table and a P or B slice from the P/B
m,n table. The context engine takes PREPARE in stream order, so it applies to
the first slice that starts after it. A second PREPARE before that slice starts
replaces the first and restarts the initialization. PREPARE never holds the
stream.

3.4 SLICE
---------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x2
57:56     slice type            0 P, 1 B, 2 I
53:48     SliceQPY              0 to 51 (above 51 taken as 51)
47        MbaffFrameFlag        1 for an MBAFF frame
46        field_pic_flag        1 for a field picture
39:32     PicWidthInMbs - 1     0 to 239 for a frame picture (bits 47 and 46
                                both 0), 0 to 119 for an MBAFF frame or a
                                field picture
30:16     first_mb_in_slice     0 to 32399
========= ===================== ================================================

Releases 1.0 to 1.4 take PicWidthInMbs - 1 in bits 38:32 (0 to 119) and
first_mb_in_slice in bits 28:16 (0 to 8159); bits 39 and 30:29 are reserved
there. Release 1.5, the UHD ECO of the block (specification, section 17),
widens both fields into those bits, so every stream that the earlier
releases take codes the same. Pictures of 3840x2160 (240 x 135 macroblocks,
H.264 Level 5.1) are frame pictures, since Level 5.1 requires
frame_mbs_only_flag equal to 1 (H.264 Table A-4).

A SLICE with bit 47 or bit 46 set and PicWidthInMbs above 120 lies outside
the interface. Release 1.5 then keeps the top-line record of column c in the
place of column c mod 128, so that in pictures over 128 macroblocks wide
two columns share a record and the slice's bins need not be those of the
standard. The slice still ends at its END token with its NAL unit, and the
next SLICE starts from its own fields: the slices after it are coded as the
standard says.

The slice is coded from the table prepared for it when the last PREPARE before
it carried the same slice type and SliceQPY, compared as sent. Otherwise the table is initialized
for the SLICE token's own values, and coding waits until that is done. The
packer starts the NAL unit with the start code 0x00000001.

3.5 HEADER
----------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x3
53:48     count                 1 to 48
47:0      bits                  the first bit in bit 47, left-aligned
========= ===================== ================================================

HEADER tokens carry the NAL unit header byte and the slice header, coded by the
pipeline, and are written to the NAL unit unchanged before the slice data. They
may only stand between SLICE and the slice's first MB. The block appends the
``cabac_alignment_one_bit`` bits itself.

3.6 MB
------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x4
59        mb_skip_flag          1 for P_Skip or B_Skip
58        field                 mb_field_decoding_flag of the pair (MBAFF frames only, ignored otherwise)
57:52     mb_type               the slice type's numbering, ignored when skipped
51:48     sub_mb_type[0]        for P_8x8 and B_8x8
47:44     sub_mb_type[1]
43:40     sub_mb_type[2]
39:36     sub_mb_type[3]
35        transform_size_8x8    the flag, for I_NxN only
34        transform present     1 when I_NxN codes the flag after mb_type
========= ===================== ================================================

Mb_type uses the numbering of the standard's tables 7-11, 7-13 and 7-14: I
slices 0 to 25, P slices 0 to 3 for inter types and 5 to 30 for intra types, B
slices 0 to 22 for inter types and 23 to 48 for intra types. P_8x8ref0 (P type
4) is not allowed with CABAC. The block codes ``mb_skip_flag`` in P and B
slices, and ``mb_field_decoding_flag`` where the standard's ``slice_data()``
syntax codes it. In an MBAFF frame, bit 58 must give both macroblocks of a pair
the pair's value, inferred as the standard says when neither macroblock codes
it. For the context index of ``mb_skip_flag`` and ``mb_field_decoding_flag`` the
block uses the flag inferred from the neighboring pairs while the pair's own
flag is not yet coded, as the standard's clause 7.4.4 requires.

An I_PCM macroblock (mb_type 25, 30 or 48 by slice type) is followed by 48
sample words: 256 luma samples, then 64 Cb and 64 Cr samples, each word holding
eight samples with the first in bits 63:56.

3.7 PRED
--------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x5
59:56     element               see below
55:52     block                 luma4x4BlkIdx of the partition's top-left block, ref_idx and mvd only, ignored for elements 0 to 2
51:48     8x8 mask              ref_idx only: 8x8 blocks that the partition covers
47:32     4x4 mask              mvd only: bit i set for luma4x4BlkIdx i covered
31        component             mvd only: 0 horizontal, 1 vertical
15:0      value                 see below
========= ===================== ================================================

================ ============================== ==================================
Element          Syntax element                 Value bits
================ ============================== ==================================
0                intra 4x4 prediction mode      3 the prev flag, 2:0 the remainder
1                intra 8x8 prediction mode      3 the prev flag, 2:0 the remainder
2                intra_chroma_pred_mode         1:0
3                ref_idx_l0                     5:0
4                ref_idx_l1                     5:0
5                mvd_l0                         15:0, two's complement
6                mvd_l1                         15:0, two's complement
================ ============================== ==================================

The remainder is coded only when the prev flag is 0. The block and mask fields
tell the block which 4x4 and 8x8 blocks take the element's value for the
neighbor derivation of later elements. Partitions that send no ref_idx or mvd
(skipped, direct, or with the list unused) count as refIdx 0 and mvd 0 there.

3.8 TAIL
--------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x6
35        transform_size_8x8    the flag, for types other than I_NxN
34        transform present     1 when the flag is coded after the pattern
33:28     coded_block_pattern   5:4 chroma, 3:0 luma in bits 31:28
26:20     mb_qp_delta           -26 to 25, two's complement
========= ===================== ================================================

TAIL is sent for every macroblock that is neither skipped nor I_PCM. For
Intra_16x16 types the pattern field holds the pattern that mb_type implies. The
block codes ``coded_block_pattern`` for types other than Intra_16x16, and
``mb_qp_delta`` when the pattern is nonzero or the type is Intra_16x16.

3.9 BLOCK
---------

========= ===================== ================================================
Bits      Field                 Values
========= ===================== ================================================
63:60     kind                  0x7
59:56     ctxBlockCat           0 to 5
55        iCbCr                 chroma blocks: 0 Cb, 1 Cr
54:51     index                 cats 1, 2: luma4x4BlkIdx; 4: chroma4x4BlkIdx;
                                5: luma8x8BlkIdx; 0, 3: zero
50:44     count                 number of nonzero coefficients, 0 to 64
15:0      map                   cats 0 to 4: bit i for coefficient i
========= ===================== ================================================

Coefficient i is the i-th coefficient that ``residual_block()`` parses, taken
in zigzag order (for ctxBlockCat 1 and 4 the first is the first AC coefficient,
and for ctxBlockCat 3 the order is c0 to c3). For ctxBlockCat 5 a second word
holds the 64-bit map. Then come ceil(count / 4) level words, level k of the
nonzero coefficients (in zigzag order) in bits 16(k mod 4)+15 to 16(k mod 4)
of word k / 4, as 16-bit two's complement. Unused lanes are zero.

For a field macroblock (a field picture, or a field pair of an MBAFF frame) the
block maps the zigzag positions of ctxBlockCat 0, 1, 2, 4 and 5 to the field
scan of the standard's tables 8-12 and 8-13 before it codes the block. The
block codes ``coded_block_flag`` for ctxBlockCat 0 to 4, from the count. A
BLOCK token is sent for each residual block that the standard's syntax parses,
whatever its count.

3.10 END
--------

END (0x8) codes ``end_of_slice_flag`` equal to 1 after the last macroblock,
flushes the coder and closes the NAL unit with ``rbsp_slice_trailing_bits``. The
block codes ``end_of_slice_flag`` equal to 0 itself before each further
macroblock (in an MBAFF frame, before each further pair).

4 Slice data stream
===================

Each slice is one AXI4-Stream packet. It holds the start code 0x00 0x00 0x00
0x01, then the bytes of the NAL unit: the HEADER bits, the
``cabac_alignment_one_bit`` bits, the CABAC data with any I_PCM samples after
their ``pcm_alignment_zero_bit`` bits, and the trailing bits. An
emulation-prevention byte 0x03 is inserted after every two zero bytes that
follow the start code whenever the next byte is 0x00 to 0x03. Bytes fill the
words from bits 7:0 upwards. The last word of a packet has ``m_axis_tlast``
high and ``m_axis_tkeep`` 4'b0001, 4'b0011, 4'b0111 or 4'b1111. No
``cabac_zero_word`` is appended. Where a picture needs cabac_zero_words (H.264,
clause 7.4.2.10), the system appends them after the picture's last packet.

``m_axis_tvalid`` does not fall before its transfer, and data and strobes hold
while it waits. The block holds 256 words in its output FIFO and stalls the
syntax stream when the FIFO is full.

5 Registers
===========

5.1 Map
-------

The AXI4-Lite address space is 8 KB. Its regions are listed in the following
table.

=============== ========================= ======== ================================
Address         Name                      Access   Contents
=============== ========================= ======== ================================
0x0000          ID                        RO       0x4C594341
0x0004          CONFIG                    RO       3:0 BYPASS_BINS; 31 ERROR_SEEN
                                                   in release 1.3
0x0008          STATUS                    RO, core see 5.2
0x000C          SCRATCH                   RW       32 bits, cleared by axil_rst_n
0x0010          COUNT_REGULAR             RO, core regular bins coded
0x0014          COUNT_BYPASS              RO, core bypass bins coded
0x0018          COUNT_TERMINATE           RO, core terminate bins coded
0x001C          COUNT_SLICES              RO, core packets completed on the stream
0x0020          COUNT_BYTES               RO, core bytes transferred on the stream
0x0024          COUNT_CLEAR               WO, core any write clears the five counters
0x1000-0x17FC   MN_I                      RW, core I m,n table, 512 words
0x1800-0x1FFC   MN_PB                     RW, core P/B m,n table, 512 words
=============== ========================= ======== ================================

Every other address reads as zero and ignores writes, with an OKAY response.
Counters are 32 bits and wrap. Accesses marked core are carried to the core
clock domain by a request and acknowledge pair. While the core is in reset they
complete with SLVERR and no effect. Write strobes select bytes of SCRATCH and of
the m,n tables, and are ignored by COUNT_CLEAR.

Word w of an m,n table holds the values of ctxIdx 2w and 2w+1 as four signed
bytes: m(2w) in bits 7:0, n(2w) in bits 15:8, m(2w+1) in bits 23:16 and
n(2w+1) in bits 31:24. The tables keep their contents through both resets.

Release 1.3 adds CONFIG bit 31, ERROR_SEEN, by a metal-only ECO on release
1.2, whose RTL in ``rtl/`` reads that bit as 0. The bit reads 1 from the
axil_clk cycle after the first response with SLVERR on either channel, and
stays 1 through later OKAY responses and core resets until ``axil_rst_n``
clears it. The ECO notes, "Lyssa-CABAC ECO: CONFIG Error Flag", give the
patch and its testbench.

5.2 STATUS
----------

===== ======================= ================================================
Bit   Name                    Meaning
===== ======================= ================================================
0     busy                    a slice has started and not yet left the stream
1     prepared                the standby table holds the prepared slice's states
2     initializing            a table initialization is running
3     active                  index of the active context table, 0 after a core reset
4     fifo_empty              no word waits in the output FIFO or in the registers between it and the stream port
===== ======================= ================================================

6 Ordering and collisions
=========================

The outcome where two requests meet on one address or resource is given in the
following table.

============================================== ===============================================
Case                                           Outcome
============================================== ===============================================
AXI4-Lite write address and data               accepted independently, the write takes place
                                               once both are held
AXI4-Lite read and write pending together      the write is performed first
Register access to an m,n table during an      the register access wins the cycle, and the
initialization that reads the same table       initialization uses the old or new word depending
                                               on whether it has read it yet; software writes a
                                               table only while no PREPARE or SLICE waits on it
COUNT_CLEAR in the cycle a counter advances    the counter reads zero afterwards
Counter read while coding                      the value in the core cycle of the access
PREPARE while a table initializes              the running initialization is abandoned and
                                               restarted with the new parameters
SLICE whose parameters differ from the         the standby table is initialized again for the
prepared ones                                  SLICE token's parameters
Read and write of one FIFO or buffer word      never in one cycle: the read is held back
============================================== ===============================================

7 Clocks and resets
===================

``axil_clk`` is ``clk`` divided by two with rising edges aligned. Each reset is
asserted and released through a two-stage synchronizer in its own domain, so a
domain enters reset two of its cycles after its pin falls and leaves it two
cycles after the pin rises. While a domain is in reset its ports accept no
transfer: ``syn_ready`` and ``m_axis_tvalid`` are low for ``rst_n``, and the
AXI4-Lite ready and valid outputs are low for ``axil_rst_n``.

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axil_rst_n`` for at
least 4 ``axil_clk`` cycles. A core reset alone abandons the slice in flight at
both streams, keeps SCRATCH and the m,n tables, clears the counters and
forgets any prepared table. A register reset alone abandons the AXI4-Lite
access in flight, clears SCRATCH, and lets the core continue. Both streams'
partners share ``rst_n``. A partner may offer a transfer in the first cycle
after a reset ends. ``syn_ready`` rises one cycle after the core leaves reset,
because it comes straight from a register that the reset clears, and the other
ports accept a transfer from the first cycle.
