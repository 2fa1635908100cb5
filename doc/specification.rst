.. ---------------------------------------------------------------------------
.. specification.rst: the plan of Lyssa-CABAC
.. ---------------------------------------------------------------------------

===========================
Lyssa-CABAC Specification
===========================

1 Design
========

Lyssa-CABAC is the H.264 High-profile CABAC entropy encoder of a four-camera
recorder SoC. It codes 4:2:0 8-bit frame pictures, field pictures and MBAFF
frames, I, P and B slices, the 8x8 transform and I_PCM macroblocks, one
camera's picture at a time, one slice to an AXI4-Stream packet. The ports,
token format and registers are given in the interface document (Lyssa-CABAC
Interface). The block is one flat level, ``lyssa_cabac``, on sky130hd with
eight SRAM macros, closing at 75 MHz at ss, 1.60 V, 100 C with 5% OCV and the
aging derates. Since release 1.2 the same layout is also signed off as an
83 MHz speed grade, with a core clock of 12.0 ns (section 14). Release 1.4
adds a second level beside it, the compact derivative
``lyssa_cabac_compact``: the function of release 1.3 in a square outline with
a pin plan of its own, signed off at 75 MHz (section 16).

The RTL is frozen at commit a1e342d. A later change to rtl/ needs a reason
from a report, a review finding or a failing test, given in its commit message.

2 Units and pipeline
====================

The data flow runs from the syntax stream to the slice data stream through
five units, with the register block beside them. The units are listed in the
following table.

=============== ================================================================
Instance        Function
=============== ================================================================
u_input         token decode, field-scan mapping, levels into the coefficient
                buffer in reverse scan order
u_binarizer     neighbor derivation, ctxIdx, binarization, bin packing
u_context       table initialization, the two context tables, the context
                window, state update of two regular bins a cycle
u_coder         range and low update, bypass and terminate bins, carry
                resolution, flush
u_packer        bits to bytes, raw bits, emulation prevention, 32-bit words,
                output FIFO, AXI4-Stream
u_regs          AXI4-Lite slave, request and acknowledge to the core,
                counters, m,n table access
=============== ================================================================

2.1 Input stage to binarizer
----------------------------

The input stage passes every header word to the binarizer in stream order on a
valid/ready interface, with the fields in the following table. Data words of
BLOCK tokens are absorbed by the input stage, and the 48 sample words of an
I_PCM macroblock pass through as beats of their own.

=================== ====== ==================================================
Signal              Width  Meaning
=================== ====== ==================================================
elem_valid/ready    1      handshake
elem_word           64     the header word as received, or a PCM sample word
elem_pcm            1      the beat is a PCM sample word
elem_map            64     BLOCK: significance map in scan order (field
                           scan for field macroblocks), bit 0 first
elem_base           8      BLOCK: first coefficient buffer word of the block
=================== ====== ==================================================

The input stage knows whether a macroblock is field coded from the SLICE
token's field_pic_flag and MbaffFrameFlag and the MB token's field bit. A
block's n levels take ceil(n/2) words from ``elem_base`` onward, in reverse
scan order: the level of highest scan position in bits 15:0 of the first word,
the next in bits 31:16, and so on. The binarizer reads them through the
buffer's second port (``coef_rd_en``, ``coef_rd_addr``, data registered one
cycle later on ``coef_rd_data``) and returns words in order with
``coef_release`` (one word a pulse). The buffer is a ring of 256 words, and the
input stage stalls while a block does not fit.

2.2 Binarizer to context engine
-------------------------------

The binarizer sends one bundle a cycle on a valid/ready interface. A bundle is
one of the kinds in the following table.

======== ====================================================================
Kind     Contents
======== ====================================================================
BINS     up to two regular bins (ctxIdx and value each), then either up to
         BYPASS_BINS bypass bins or one terminate bin, all in coding order
SLICE    slice type, SliceQPY: swap tables, invalidate and fill the window,
         initialize the coder, start the packet
PREPARE  slice type, SliceQPY of the next slice
RAW      1 to 64 bits, left-aligned, written unchanged (header bits, samples)
ALIGN    fill bit: pad with it to the next byte boundary
INIT     initialize the coder again (after I_PCM samples)
END      close the packet
======== ====================================================================

The bundle signals are ``bun_valid``, ``bun_ready``, ``bun_kind[2:0]``
(BINS 0, SLICE 1, PREPARE 2, RAW 3, ALIGN 4, INIT 5, END 6),
``bun_reg_count[1:0]``, ``bun_reg_ctx0[9:0]``, ``bun_reg_bin0``,
``bun_reg_ctx1[9:0]``, ``bun_reg_bin1``, ``bun_byp_count[3:0]``,
``bun_byp_bins[7:0]`` (first bin in bit 0), ``bun_term``, ``bun_term_bin``,
``bun_slice_type[1:0]``, ``bun_qp[5:0]``, ``bun_raw_count[6:0]``,
``bun_raw_bits[63:0]`` and ``bun_fill``. A terminate bin equal to 1 flushes the
coder. A slice is sent as SLICE, RAW for the header bits, ALIGN 1, bins, the
flushing terminate bin, ALIGN 0, END. An I_PCM macroblock is the flushing
terminate bin of mb_type, ALIGN 0, 48 RAW bundles of 64 bits, INIT.

2.3 Register block to core
--------------------------

The register block has a half in each clock domain. Its axil_clk half raises a
request level (``core_req``, with ``core_write``, ``core_addr[12:2]``,
``core_wdata[31:0]`` and ``core_wstrb[3:0]`` stable) and waits for the clk
half's acknowledge level (``core_ack``, with ``core_rdata[31:0]``), then drops
the request and waits for the acknowledge to fall. Both levels cross between
the synchronous clocks as single-cycle paths. The clk half serves counters and
STATUS itself, and passes m,n table accesses to the context engine on the
interface in the following table. The request holds its fields until the
acknowledge, which lasts one cycle.

=================== ====== ==================================================
Signal              Width  Meaning
=================== ====== ==================================================
mn_req              1      access requested, held until mn_ack
mn_write            1      1 write, 0 read
mn_table            1      0 the I table, 1 the P/B table
mn_addr             9      word address
mn_wdata, mn_wstrb  32, 4  write data and byte strobes
mn_ack              1      one-cycle acknowledge
mn_rdata            32     read data, valid with mn_ack
=================== ====== ==================================================

The counters advance from the top level's handshakes: the bins of each BINS
bundle that the context engine accepts (``count_regular_add[1:0]``,
``count_bypass_add[3:0]``, ``count_terminate_add``), and each stream transfer
(``count_bytes_add[2:0]``, and ``count_slice_add`` with tlast). The context
engine gives ``status_prepared``, ``status_initializing`` and
``status_active``, the packer ``status_fifo_empty``, and the input stage
``slice_accepted``, a pulse for each SLICE token, from which the register block
keeps ``busy`` until the matching tlast. The axil_clk half reads the core
domain's synchronized reset (``core_reset_n``) to answer SLVERR while the core
is in reset.

2.4 Context engine, coder and packer
------------------------------------

The context engine, the arithmetic coder and the packer form one pipeline from
the bundle interface to the slice data stream. It accepts one bundle a cycle
and keeps the order of bundles, and of the records made from them, from end
to end. Each unit takes its input through a two-entry skid buffer whose ready
is a register, so no ready signal passes combinationally from one unit to the
next. The stages are listed in the following table.

=============== ============ ==================================================
Instance        Stage        Work
=============== ============ ==================================================
u_context       head         skid buffer, window read, waits for the table or
                             the contexts, takes PREPARE
u_context       update       state transitions of two regular bins and their
                             rangeTabLPS rows
u_context       output       the cx registers
u_coder         range        codIRange of two regular bins and a terminate bin
u_coder         operands     shifted addends and the bypass product
u_coder         low          codILow and the cycle's output bits with a carry
u_coder         resolve      carry resolution and firstBitFlag
u_coder         compose      the pk registers
u_packer        bytes        96-bit accumulator, two bytes a cycle, start code
u_packer        prevention   emulation-prevention bytes
u_packer        words        32-bit words
u_packer        FIFO         256 words in u_out_fifo (lyssa_sram_32x256)
u_packer        output       three-entry queue, head and skid registers
=============== ============ ==================================================

2.4.1 Context engine to coder
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The context engine passes every bundle except PREPARE to the coder on the
interface in the following table. For regular bins it sends the MPS or LPS
decision and the rangeTabLPS row of the state that codes the bin, so the coder
needs no context state.

=================== ====== ======================================================
Signal              Width  Meaning
=================== ====== ======================================================
cx_valid/ready      1      handshake
cx_kind             3      bun_kind of the bundle (BINS 0, SLICE 1, RAW 3,
                           ALIGN 4, INIT 5, END 6)
cx_reg_count        2      regular bins, 0 to 2
cx_lps0, cx_lps1    1      the first or second regular bin is the LPS
cx_byp_count        4      bypass bins, 0 to BYPASS_BINS
cx_byp_bins         8      bypass bins, first in bit 0, zero from bit
                           BYPASS_BINS up
cx_term             1      a terminate bin follows the regular bins
cx_term_bin         1      its value
cx_raw_count        7      RAW: bit count, 1 to 64
cx_data             64     BINS: the rangeTabLPS row of the first regular bin
                           in bits 31:0 and of the second in bits 63:32, with
                           rangeTabLPS[q] in bits 8q+7:8q. RAW: the bits,
                           left-aligned
cx_fill             1      ALIGN: the fill bit
=================== ====== ======================================================

When both regular bins name one context, the second row and decision come from
the state that the first bin leaves.

2.4.2 Coder to packer
^^^^^^^^^^^^^^^^^^^^^

The coder sends the packer records of bits in stream order on the interface in
the following table. SLICE becomes START, RAW and the coded bits become BITS,
and INIT ends in the coder. A record holds at most 64 bits.

=================== ====== ======================================================
Signal              Width  Meaning
=================== ====== ======================================================
pk_valid/ready      1      handshake
pk_kind             2      BITS 0, ALIGN 1, START 2, END 3
pk_count            7      BITS: number of bits, 1 to 64
pk_bits             64     BITS: the bits, first in bit 63. Bits past the count
                           are ignored
pk_fill             1      ALIGN: the fill bit
=================== ====== ======================================================

2.4.3 Coder
^^^^^^^^^^^

The range stage holds the codIRange loop of a cycle's regular and terminate
bins. For each regular bin it forms all four candidates of the row at once, codIRange minus rangeTabLPS
and the renormalized LPS range with its shift, and selects one with bits 7:6
of codIRange. It passes each bin's shift and its addend to codILow (codIRange
minus rangeTabLPS for an LPS, else 0), the range that bypass bins see, and for
a terminate bin codIRange minus 2. A terminate bin equal to 0 renormalizes by
one place at most. SLICE and INIT set codIRange to 510.

The low stage adds a cycle's bins as one sum, in which S is the cycle's total
shift and t the shift after the second regular bin:

    W = codILow * 2^S + a0 * 2^S + a1 * 2^(s1 + t) + X

For bypass bins t is their count and X is codIRange times the bins read as a
binary number, first bin highest. A flushing terminate bin has t = 10 (the
renormalization by 7 and the 3 bits that EncodeFlush writes) and
X = (codIRange - 2) * 2^10, and bit 10 of W is written as 1, which ends a
slice with its rbsp_stop_one_bit. Bits 9:0 of W are the new codILow, the S bits
above them are the cycle's output bits, and the bit above those is a carry into
the bits already out. S is at most 22, so W has 33 bits.

The resolve stage keeps the pending group, the last 0 out and the run of 1s
after it, which a carry turns into a 1 and a run of 0s. The group is written
once a later chunk holds a 0, carries into it or ends with a flush. The run
length is bounded only by the slice, so it is counted in 25 bits, above the
26.1 million bits of a slice of 8,160 macroblocks at 3,200 bits each
(release 1.5 counts it in 27 bits, section 17.1). A group of more than 32
bits leaves 32 bits a cycle while the coder holds its input. The first bit
after SLICE or INIT is not written, as firstBitFlag requires. It is always 0
and never reached by a carry.

2.4.4 Packer
^^^^^^^^^^^^

The bytes stage keeps up to 96 bits and takes a record while at most 32 bits
are held, so a record of 64 bits always fits. It sends two bytes a cycle.
ALIGN adds fill bits up to the next byte boundary. START and END drop a
partial byte, which a well-formed slice never leaves. START then sends 0x00
0x00 0x00 0x01 as raw bytes, which emulation prevention neither counts nor
changes. After the start code every byte of 0x00 to 0x03 that follows two zero bytes gets a 0x03
before it. The words stage holds at least one byte until END, so the last word
of a packet is still present to take tlast and tkeep.

The FIFO is written on port 0 and read on port 1 of u_out_fifo. A word is read
only when it was written in an earlier cycle, so one address is never read and
written in one cycle. The address and tkeep of each packet's last word wait in
a queue of four marks beside the SRAM, and writes stall while the FIFO holds
256 words or four marks. Words leave through a three-entry queue and a head
register, which drives ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``
and ``m_axis_tlast``, with a skid register beside the head that holds one word
while the head is stalled. The queue gives its first word whenever the skid is
empty, so the queue's shift, fill and clock gates take only registered state,
and ``m_axis_tready`` reaches only the head's load and select, the valid flops
of head and skid and the transfer counters. A read is issued only while the
queue, skid, head and reads in flight hold fewer than five words, so a word
read always has a place and ``m_axis_tready`` reaches no SRAM pin. With
``m_axis_tready`` held high the stream carries one word a cycle.

2.4.5 Stalls
^^^^^^^^^^^^

The pipeline takes a bundle every cycle except in the cases of the following
table.

================================ ==============================================
Cause                            Length
================================ ==============================================
SLICE with no prepared table     the initialization, 1,030 cycles
SLICE while its table is built   the rest of the initialization
BINS with a context not filled   until the fill reaches it, 230 cycles and
                                 the read latency after SLICE when no update
                                 takes the window's ports
pending group over 32 bits       one cycle for each further 32 bits
packer holding over 32 bits      until it has sent enough bytes
FIFO full or four marks held     until the stream takes a word
================================ ==============================================

2.5 Binarizer
-------------

The binarizer turns elements into bundles through a short pipeline of its own
and keeps the neighbor state of the slice. Its units are listed in the
following table.

=============== ================================================================
Instance        Function
=============== ================================================================
u_front         element sequencing, slice position, neighbor storage and the
                ctxIdxInc of every element
u_format        binarization of one operation into a job: a group of up to
                eight bins, a unary string with its suffix, a residual block or
                a control item
u_levels        level reads from the coefficient buffer and the set-up of
                coeff_abs_level_minus1 one coefficient ahead
u_emit          two-entry job queue, up to four bins a cycle into the bin queue
u_pack          16-entry bin queue and the bundle register
u_top_line0     top line, bits 31:0 of each line word (lyssa_sram_32x512)
u_top_line1     top line, bits 63:32 of each line word (lyssa_sram_32x512)
=============== ================================================================

2.5.1 Pipeline
^^^^^^^^^^^^^^

The front stage holds one element and sends at most one operation a cycle.
An MB element spends one cycle storing the finished macroblock and advancing
the position, and one selecting the neighbor views and sending
end_of_slice_flag, mb_skip_flag and mb_field_decoding_flag. Then come
mb_type, its suffix in P and B slices and each sub_mb_type, one operation
apiece. Every other element is one operation, except TAIL with a coded
mb_qp_delta, which takes two. State updates take effect in the cycle of the
operation, so the next element sees them without forwarding.

The formatter is combinational between the operation register and the job
queue. The emitter writes up to four bins a cycle, taken from one of the
following.

- A bin group, four bins a cycle.
- A unary prefix followed by its Exp-Golomb suffix and sign (ref_idx,
  mb_qp_delta, mvd and each level).
- Two significance positions with their last flags, after coded_block_flag in
  the first cycle of a block.
- One level, whose prefix, suffix and sign fit in four bins up to an absolute
  value of 3.

Levels are read as soon as a block is queued. u_levels drives
``coef_rd_en`` and ``coef_rd_addr`` from registers, takes ``coef_rd_data``
two cycles after ``coef_rd_en``, pulses ``coef_release`` as each word
arrives, and keeps up to four words stored or under way. numDecodAbsLevelEq1
and numDecodAbsLevelGt1 are counted when a level is prepared, one cycle before
it is emitted.

With no gaps and no stalls at BYPASS_BINS 4 the bench measures the rates in
the following table.

=============== ================
Case            Bins per cycle
=============== ================
workload        2.01
slices          1.95
field           1.92
smoke           1.87
pcm             1.51
=============== ================

2.5.2 Neighbor storage
^^^^^^^^^^^^^^^^^^^^^^

Each macroblock leaves a 124-bit record of its own fields and one edge. The
bottom edge goes to the top line and the right edge to the left-pair
registers. Edge blocks count from left to right or from top to bottom. The
record is laid out as in the following table.

======== ====== ================================================================
Bits     Name   Contents
======== ====== ================================================================
0        skip   mb_skip_flag
1        type   mb_type condition: not I_NxN in I slices, neither B_Skip nor
                B_Direct_16x16 in B slices
2        t8     transform_size_8x8_flag
3        cnz    intra, not I_PCM, intra_chroma_pred_mode nonzero
6:4      dc     coded_block_flag of luma DC, Cb DC and Cr DC
8:7      cbpc   CodedBlockPatternChroma
9        field  the macroblock is a field macroblock
13:10    cbf    coded_block_flag of the four edge luma 4x4 blocks
17:14    cac    coded_block_flag of the two edge chroma AC blocks, Cb then Cr
19:18    cbp    CodedBlockPatternLuma bits of the two edge 8x8 blocks
27:20    ref    for each edge 8x8 block and list: refIdx > 0, refIdx > 1
123:28   mvd    for each edge 4x4 block, list and component: absolute mvd code
======== ====== ================================================================

Whatever the rules of clause 9.3.3.1.1 read as absent is stored as zero:
skipped, intra and direct partitions, unused lists and blocks that are not
coded. An I_PCM macroblock stores every coded_block_flag as 1, the pattern
as 47 and the type condition as 1. An 8x8 luma block marks its four 4x4 flags
as 1, since its own flag is inferred.

An absolute mvd component a is kept as a up to 33 and as min(17 + a/2, 50)
above. Read back, the code counts as itself up to 33 and as 33 above. For the
vertical component under the MBAFF rule it counts as twice the code (66 above
33) for a frame macroblock over a field one, and as half the code (the code
less 17 above 33) for a field macroblock over a frame one. The thresholds 3
and 32 of clause 9.3.3.1.1.7 stay exact in all three cases.

The left pair is held in two records, the second used only in MBAFF frames,
and the right edge of the current pair's top macroblock waits in a third until
the pair ends. At each macroblock start the front stage selects a left view
by Table 6-4 (four luma rows, two 8x8 rows, two chroma rows and the fields of
the member that holds luma row 0) and one above record. The above record in
an MBAFF frame is chosen as in the following table. In other pictures it is
the record of the macroblock above.

============= =========== ====================================================
Current pair  Macroblock  Above record
============= =========== ====================================================
frame         top         bottom macroblock of the pair above
frame         bottom      top macroblock of the own pair
field         top         top macroblock of the pair above if that pair is a
                          field pair, else its bottom macroblock
field         bottom      bottom macroblock of the pair above
============= =========== ====================================================

A neighbor is available when it lies in the slice. A unit is a macroblock, or
a pair in an MBAFF frame. The left unit is available when the column is not 0
and a unit of the slice precedes, and the unit above when PicWidthInMbs units
precede. The column of first_mb_in_slice is found by a 13-step division after
SLICE, and the first MB waits for it. While a pair's mb_field_decoding_flag is
not yet coded, mb_skip_flag takes its neighbors with the flag inferred by
clause 7.4.4.

2.5.3 Top line
^^^^^^^^^^^^^^

Each 64-bit line word is split over the two macros. Its address is formed as
in the following table.

======== ======== ============================================================
Field    Bits     Values
======== ======== ============================================================
column   8:2      0 to 119
member   1        1 for the bottom macroblock of an MBAFF pair, else 0
half     0        0 for record bits 63:0, 1 for record bits 123:64
======== ======== ============================================================

Port 0 writes the two words of a macroblock in the two cycles after the next
macroblock starts. The last macroblock of a slice is never read, so it is not
written. Port 1 reads the two words, or four in an MBAFF frame, of the next
unit's column as soon as the current unit has taken its views, which hides
the read latency behind the current unit. The read data goes straight into a
register and is moved into the prefetch registers one cycle later. A read
never starts while a write is pending. With PicWidthInMbs equal to 1 the next
unit reads the column that the current unit writes, so that write marks the
prefetch stale and it is repeated.

2.5.4 Packing
^^^^^^^^^^^^^

The emitter writes a bin queue entry (regular, bypass, terminate or control,
with ctxIdx and value) for each bin, and writes only while four entries are
free. Each cycle the packer takes from the head up to two regular bins, then
either the run of bypass bins up to BYPASS_BINS or one terminate bin. A
control item leaves as a bundle of its own, with its fields from a two-entry
side queue.

The binarizer adds the items that the syntax stream does not carry. ALIGN 1
precedes the first bin of a slice. end_of_slice_flag equal to 0 is the first
bin of each further macroblock, or pair in an MBAFF frame, and END brings
end_of_slice_flag equal to 1, ALIGN 0 and END.

2.6 Input stage and register block
----------------------------------

2.6.1 Token decode
^^^^^^^^^^^^^^^^^^

Syntax words enter a two-word buffer whose ready is a register, so
``syn_ready`` never depends on ``syn_valid``, and one word is taken each cycle
while the decoder keeps up. The decoder passes each header word into a
four-entry element queue, whose head drives the element signals (section
2.1). Header words of kind 0 and of kinds 9 to 15 are dropped. An MB word with
``mb_skip_flag`` 0 and the I_PCM mb_type of the slice type of the last SLICE
word (25 in I, 30 in P and 48 in B slices) is followed by 48 sample beats.
``slice_accepted`` is high for one cycle after each SLICE word enters the
queue.

A BLOCK word of ctxBlockCat 5 waits for its map word. A block starts when the
queue has a free entry and the coefficient ring has ceil(count/2) free words.
Its element then enters the queue with the map in scan order and ``elem_base``
set to the ring's write position, and its levels follow through the level
pipeline at one a cycle, so a level word takes up to four cycles. The map is
taken to field scan when the last SLICE word has field_pic_flag set, or has
MbaffFrameFlag set while the last MB word has its field bit set. Coefficient i
of the token then moves as given in the following table.

=========== ==================================================================
ctxBlockCat Scan index of coefficient i
=========== ==================================================================
0, 2        field-scan index of zigzag index i (Table 8-12)
1, 4        field-scan index of zigzag index i+1, less one (Table 8-12)
3           i
5           field-scan index of zigzag index i (Table 8-13)
=========== ==================================================================

2.6.2 Level pipeline
^^^^^^^^^^^^^^^^^^^^

Each level of a block of n levels has a rank r, the number of nonzero
coefficients ahead of it in scan order, and goes to buffer word
``elem_base`` + (n-1-r)/2. It is written in bits 15:0 with write mask 4'b0011
when n-1-r is even, and in bits 31:16 with mask 4'b1100 when it is odd. Bits
31:16 of the last word of a block with an odd count are not written.

When a block keeps its zigzag order (every block of a frame macroblock, and
ctxBlockCat 3), the k-th level has rank k and is written in the cycle after
it is taken. A block mapped to field scan passes four more stages, which take
the zigzag index of the next level from the lowest bit left in the block's
zigzag map, map it to field scan, and count the nonzero coefficients ahead of
it. The writes stay in order because a level in zigzag order waits while
field levels are still in those stages.

A BLOCK element stays at the head of the queue with ``elem_valid`` low until
its last level has been written, so the binarizer never reads a word before
its write. The element follows the block's last level word by at least two
cycles, or six for a block in field scan, and the following tokens can enter
the queue in the meantime.

2.6.3 Coefficient buffer
^^^^^^^^^^^^^^^^^^^^^^^^

The coefficient buffer ``u_input.u_coef_buffer`` (lyssa_sram_32x256) is a ring
of 256 words. Port 0 is written by the level pipeline alone and port 1 is read
by the binarizer. The macro reads on the falling edge after it samples the
address, and its output is registered on the next rising edge with no logic
in between. The read port timing is given in the following table, counted
from the cycle in which the binarizer drives ``coef_rd_en`` high (cycle 0).

============== ====== =========================================================
Signal         Cycle  Meaning
============== ====== =========================================================
coef_rd_en     0      read the word at coef_rd_addr
coef_rd_addr   0      word address
coef_rd_data   2      the word, in this cycle only
coef_release   0 on   one word freed, in ring order, no earlier than its read
============== ====== =========================================================

The input stage counts the free words of the ring. A block start takes its
words from the count and each ``coef_release`` returns one. A word is written
only while it is reserved for a block whose element has not been taken, and
read only after that, so no word is read and written in one cycle.

2.6.4 Register block
^^^^^^^^^^^^^^^^^^^^

The axil_clk half ``u_regs.u_axil`` (lyssa_regs_axil) holds one write
address, one write data beat and one read address. Each channel is ready while
its holding register is empty and the domain is out of reset. One access is
served at a time, and the next starts only after the response of the last has
been taken. When a complete write and a read are both held, the write is
served first. ID, CONFIG, SCRATCH and unmapped addresses are answered in the
axil_clk half in the cycle after the access starts. The outcome of each access
is given in the following table.

==================== ======================== =================================
Address              Core running             Core in reset
==================== ======================== =================================
ID, CONFIG, SCRATCH  OKAY                     OKAY
unmapped             OKAY, reads 0            OKAY, reads 0
STATUS, COUNT_*      OKAY, writes ignored     SLVERR, reads 0, no request
COUNT_CLEAR          OKAY, reads 0            SLVERR, no request
MN_I, MN_PB          OKAY                     SLVERR, no request
==================== ======================== =================================

A core access raises ``core_req`` only while ``core_ack`` is low, and drops it
when it sees ``core_ack`` high or ``core_reset_n`` low, answering SLVERR in
the second case. The clk half ``u_regs.u_core`` (lyssa_regs_core) answers
STATUS and the counters in the cycle in which it sees the request, with
``core_ack`` and ``core_rdata``. A table access is copied into registers of
the clk half and passed on the mn interface. At ``mn_ack`` the clk half raises
``core_ack``, unless the request fell while it waited. In that case the access
ends without an acknowledge and the table word may have been written. The
acknowledge falls in the cycle after the clk half sees the request low.

Each counter adds its advance in every cycle. A COUNT_CLEAR write sets all
five counters to zero in the cycle in which the clk half sees it, and that
cycle's advances are lost. The advances come from registers in the context
engine and the packer, so a counter trails the handshakes that it counts by
two cycles. ``busy`` is high while a 10-bit count of slices accepted and not
yet closed by tlast is nonzero.

The signals between the halves are the request group (``core_req``,
``core_write``, ``core_addr``, ``core_wdata``, ``core_wstrb``) from axil_clk
flip-flops, the acknowledge group (``core_ack``, ``core_rdata``) from clk
flip-flops, and ``core_reset_n``. They are timed as single-cycle paths between
the synchronous clocks. The request fields hold from the request's rise until
its acknowledge is seen, and ``core_rdata`` holds while ``core_ack`` is high.

3 Context engine
================

3.1 Tables
----------

Two 1024x8 context tables hold initialized states, one active and one standby.
The initialization engine reads the m,n table of the slice type (I, or P/B)
one word (two contexts) at a time and writes one 7-bit state a cycle into the
standby table, ctxIdx 0 to 1023, so it takes 1,024 cycles:

    preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQPY)) >> 4) + n)

with pStateIdx and valMPS taken from it as in clause 9.3.1.1 of the standard,
and the state stored as {valMPS, pStateIdx}. PREPARE and SLICE bundles reach
the context engine in stream order. PREPARE starts an initialization of the
standby table, abandoning one that runs. SLICE swaps the tables when the
standby holds the slice's parameters (waiting for a running initialization of
those parameters to end), and otherwise initializes the standby for them first.
Because the active table is only read by the window fill, and the standby is
only written by the initialization, no table is written while a slice reads it.

The tables are u_table0 and u_table1 (lyssa_sram_8x1024). The active table is
read on both ports by the fill, and the standby table is written on port 0.
Its port 1 is deselected.

3.1.1 Parameters
^^^^^^^^^^^^^^^^

The engine keeps the parameters of the last initialization it started and a
prepared flag. The head bundle acts on them as the following table gives. A
PREPARE is taken in the cycle it reaches the head and never waits.

=================================== ===========================================
Head bundle                         Action
=================================== ===========================================
PREPARE                             parameters and prepared flag set, the
                                    initialization started again
SLICE with the prepared type and QP waits while the initialization runs, then
                                    swaps the tables, clears the flag and the
                                    window's valid bits and starts the fill
SLICE, otherwise                    parameters set from the SLICE, the
                                    initialization started, then as above
=================================== ===========================================

Slice types and SliceQPY fields are compared as sent, so a P table is initialized again for a B
slice of the same SliceQPY although the states agree. A core reset clears the
flag. ``status_prepared`` is the flag while no initialization runs,
``status_initializing`` the engine's busy state and ``status_active`` the index
of the active table, each registered once.

3.1.2 Initialization engine
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine reads a word of the m,n table every second cycle through port 0 of
u_mn_i or u_mn_pb, registers it and works on its two halves in the two cycles
after. A multiply stage forms m * Clip3(0, 51, SliceQPY), and a second stage
adds n, clips and forms the state, which is written to the standby table from a
register. The last write is presented 1,029 cycles after the start when no
register access intervenes, and a SLICE waiting for it is taken in the next
cycle. Port 1 of both m,n SRAMs is deselected.

3.1.3 Register access
^^^^^^^^^^^^^^^^^^^^^

An m,n access from the register block takes port 0 of its table in the first
cycle that ``mn_req`` is high, and an initialization read of either table
waits for that cycle. ``mn_ack`` follows three cycles later with ``mn_rdata`` from the
SRAM's read register. The engine takes no new access in the cycle after
``mn_ack``, which the register block needs to drop ``mn_req``. A read of the
table being initialized sees the word as written, and an initialization that
has not yet read a word sees a register write to it.

3.2 Window
----------

The window holds the states of every ctxIdx that a 4:2:0 slice uses, 0 to 459
(276 is the terminate bin and holds no state), in flip-flops, with a valid bit
each. At SLICE the valid bits are cleared without write-back, and a fill reads
the new active table through both of its ports, two entries a cycle in ctxIdx
order, so it takes 230 cycles. A BINS bundle waits while a context that it
names is not yet valid. Two regular bins are updated in one cycle, the second
seeing the first's new state when both name one context. The window is not
written back: a slice's states are never used after it ends.

The window was planned at 256 entries as a write-back cache. A 4:2:0 MBAFF
slice uses 459 contexts, and frame and field macroblock pairs alternate their
significance and level contexts (ctxIdx 105 to 226 against 277 to 398), so a
256-entry cache would reload about 120 entries at each change of pair type,
about as many cycles as the pair takes to code. The full window costs about
1,500 more flip-flops and removes misses, write-backs and their forwarding.

3.2.1 Entries and ports
^^^^^^^^^^^^^^^^^^^^^^^

Each entry is 8 flip-flops, {valid, valMPS, pStateIdx}, behind a clock gate of
its own (lyssa_clock_gate, test enable ``scan_en``), which opens when the entry
is written or the valid bits are cleared. The window has the ports in the
following table.

=============== ===============================================================
Port            Use
=============== ===============================================================
read a, read b  the head bundle's two contexts, through two trees of 4:1
                multiplexers over 512 leaves
write a         the first regular bin's new state, else the even entry of a
                fill pair
write b         the second regular bin's new state, else the odd entry of a
                fill pair, and b wins when both name one entry
=============== ===============================================================

Leaves 460 to 511 read as valid, so a ctxIdx past the window cannot stall the
engine. Only a fill write sets a valid bit. The last updates of a slice are
written in the cycle after the next SLICE clears the bits, and they leave those
entries invalid.

3.2.2 Fill
^^^^^^^^^^

The fill registers the four table read ports and lands each pair in a buffer of
four pairs. A pair is written when no update takes the write ports, and a read
is issued only while the buffer has room for it and for the reads in flight.
Bins that find their contexts keep coding during the fill, and bins that wait
leave the ports to it.

3.3 State update
----------------

The head bundle reads both states and registers them in the update stage. There
the first bin's transition (Table 9-45) gives its new state, the second bin
takes that state when it names the same context, and both rangeTabLPS rows
(Table 9-44) are looked up. The new states are written to the window from
registers in the next cycle. So that the next bundle reads current states,
its read takes, in this order, the update stage's second and first new states,
the pending second and first writes, and then the window, matching by ctxIdx.

The counter taps ``count_regular_add``, ``count_bypass_add`` and
``count_terminate_add`` give the bins of each BINS bundle accepted at the
input, one cycle after its transfer.

4 Memories
==========

All eight memories are sky130 SRAM macros behind one wrapper module for each
size. They are listed in the following table.

============================== ===================================== ========================= =============
Instance                       Macro                                 Use                       Ports used
============================== ===================================== ========================= =============
u_context.u_table0, u_table1   sky130_sram_1kbyte_1rw1r_8x1024_8     context tables            both
u_context.u_mn_i, u_mn_pb      sky130_sram_2kbyte_1rw1r_32x512_8     m,n tables, I and P/B     read-write
u_binarizer.u_top_line0, 1     sky130_sram_2kbyte_1rw1r_32x512_8     top-neighbor lines        read-write
u_input.u_coef_buffer          sky130_sram_1kbyte_1rw1r_32x256_8     coefficient buffer        both
u_packer.u_out_fifo            sky130_sram_1kbyte_1rw1r_32x256_8     output FIFO               both
============================== ===================================== ========================= =============

Every macro registers its inputs on the rising edge and delivers read data
after the falling edge, so half a cycle is left after a read. Read data goes
straight into a register. The unused read port of a macro that uses only port 0
is held deselected. The macros have typical views only, so their timing carries
the 10% derate of section 9 and every figure that rests on them is an estimate.

5 Resets
========

Each reset pin passes a two-stage synchronizer on its own clock
(``u_core_reset_sync`` for ``rst_n``, ``u_axil_reset_sync`` for
``axil_rst_n``). The synchronized resets, ``core_reset_n`` and
``axil_reset_n``, drive the asynchronous clear of every flip-flop that needs a
reset, so a domain enters and leaves reset just after a rising edge of its
clock. Datapath flip-flops and the SRAM macros have no reset. ``scan_mode``
holds both synchronized resets inactive. The ready and valid outputs of a
domain are low while it is in reset. The AXI4-Lite readies are high again in
the first cycle after it, and ``syn_ready`` in the second, because it comes
straight from a register that the reset clears.

5.1 Core reset alone
--------------------

The core reset returns every clk unit to idle. The input stage empties its
buffer, element queue and level pipeline, and its ring restarts at word 0 with
256 free words. The context engine forgets any prepared table, and the
counters and ``busy`` are cleared. Words in flight on both streams are lost, and
the stream partners, which share ``rst_n``, restart at a SLICE token. The m,n
tables keep their contents.

While ``core_reset_n`` is low the axil_clk half answers every core access with
SLVERR and raises no request. An access that waits for its acknowledge when
the core reset arrives is answered with SLVERR. If it is a table write that
has already reached the context engine, the word may have been written.

5.2 Register reset alone
------------------------

The register reset clears the holding registers, the responses, the request
and SCRATCH, and abandons the access in flight without a response. The core
keeps coding. A STATUS, counter or COUNT_CLEAR access in flight has taken
effect in the clk half or never will. A table access runs to ``mn_ack`` and
ends without an acknowledge, because its request has fallen, so a table write
in progress may land. An
acknowledge that is high falls in the next clk cycle. After the reset the
axil_clk half starts a request only while ``core_ack`` is low, and the clk
half serves a new request only after the old table access has ended, so a late
acknowledge is never taken for a new request.

5.3 Both resets
---------------

The two halves follow sections 5.1 and 5.2 independently, whatever the order
and overlap of the two resets. When both domains are in reset, neither the
request nor the acknowledge is high, and the m,n tables keep their contents.

5.4 Minimum lengths
-------------------

A pin held low for N cycles of its clock gives a synchronized reset of at
least N-1 cycles, because the first or the last sample may resolve either
way. What each domain needs of its synchronized reset is given in the
following table.

====================== ================ =============================================
Need                   Length           Reason
====================== ================ =============================================
core, request pair     2 clk cycles     the axil_clk half samples ``core_reset_n`` on
                                        every second clk edge and must see it low
                                        once to drop ``core_req``, which the clk half
                                        then sees low when it leaves reset
core, SRAM pipelines   1 clk cycle      an access sampled at the last edge before the
                                        reset completes at the next falling edge, and
                                        every macro enable comes from flip-flops with
                                        a reset, so no access starts in reset
register, request pair 1 axil_clk cycle ``core_req`` is then low for at least two clk
                                        edges, so the clk half sees it fall and ends
                                        a table access without an acknowledge
register, own state    1 axil_clk cycle every flip-flop with a reset clears at once
====================== ================ =============================================

The needs are met by pin pulses of 3 clk cycles and 2 axil_clk cycles. The
interface document requires at least 8 clk cycles for ``rst_n`` and at least
4 axil_clk cycles for ``axil_rst_n``, which leaves a margin over both. Every
unit must drive its macro enables from flip-flops with a reset, or from logic
on them, for the SRAM figure to hold.

6 Floorplan
===========

6.1 Outline
-----------

The block is one flat level in a fixed 3:2 outline. The die measures
2,925.14 x 1,958.40 um (5,728,594 um2), and the core lies 10.12 um inside it
left and right and 10.88 um below and above, on the 0.46 um site and the
2.72 um row. The outline was sized on the frozen netlist so that every
instance filled 45% of the core when the floorplan was made, with flops
counted at the size of their scan twins and with the well taps and the eight
SRAMs included. The areas of that netlist are listed in the following table.

=============================== ============= ======================================
Item                            Area (um2)    Count
=============================== ============= ======================================
Standard cells, flops as scan   546,806       10,735 flops among them
Well taps                       58,113        one cell for every 28 um of row
                                              outside the macro halos
SRAMs                           1,926,125     8 macros (6.2)
Total                           2,531,044
Core                            5,625,749     2,904.90 x 1,936.64 um, 45.0% used
=============================== ============= ======================================

The core width is W = sqrt(1.5 A) and its height H = W / 1.5, for a core area
A of the total over 0.45, rounded up to the site and the row. The flow takes
the die and core as fixed settings from here on, so a later netlist or an ECO
shows as a change of utilization and not as a new die. The floorplan check
fails on any other die, on a die area over the 5,730,000 um2 of the limits,
and on a utilization at the floorplan outside 43% to 47%.

6.2 Macros
----------

The SRAMs follow the data flow from the syntax pins in the west to the stream
pins in the south. Their places are listed in the following table, with the
lower left corner of each macro in die coordinates.

======================== ========= ================= ============ ====== ===================
Instance                 Macro     Size (um)         Place        Mirror Origin (um)
======================== ========= ================= ============ ====== ===================
u_binarizer.u_top_line0  32x512    683.10 x 416.54   northwest    MY     50.14, 1,490.98
u_binarizer.u_top_line1  32x512    683.10 x 416.54   southwest    R180   50.14, 50.88
u_input.u_coef_buffer    32x256    479.78 x 397.50   west centre  MY     50.14, 776.30
u_context.u_table0       8x1024    455.30 x 446.46   upper centre R0     773.26, 1,237.94
u_context.u_table1       8x1024    455.30 x 446.46   lower centre MX     773.26, 265.04
u_packer.u_out_fifo      32x256    479.78 x 397.50   south centre MX     1,268.68, 50.88
u_context.u_mn_i         32x512    683.10 x 416.54   southeast    MX     2,231.92, 10.88
u_context.u_mn_pb        32x512    683.10 x 416.54   east centre  R0     2,231.92, 764.16
======================== ========= ================= ============ ====== ===================

The macros have the pins of port 0 on their south and west faces and those of
port 1 on the north and east faces, with a few port 1 address bits of the
32-bit macros on the south face. For each macro the used pins on each face are
counted, a clock pin of an otherwise unused port aside, and the mirror is
chosen that leaves no used pin on a core edge that the macro touches, and then
the one that turns the most pins towards the middle of the core. The two m,n
tables use port 0 alone and stand flush with the core edge, those pins facing
in. A macro that uses both ports has pins on all four faces, so it stands off
each edge it is near by one channel. The coefficient buffer stands off the west
edge in any case, because the syntax pins enter there.

Macros are at least one channel of 40 um apart, and rows are cut 10 um around
each of them. A side near the core edge is either flush or a whole channel away,
so no row piece narrower than a tap reach is left beside a macro. The context
tables are centred at a quarter and at three quarters of the core height, with
the coder's logic between them, and at 30% of the core width or one channel
east of the west column, whichever lies further east. The stream FIFO moves
east of the middle where the lower table would leave it less than a channel.
The northeast fifth of the core, in both directions, is kept free of macros for
the clock entry. Soft placement blockages cover each channel up to three
channels wide and each stand-off strip, because logic placed there makes the
channel mouths overflow in global routing. A macro that floats between others
has its top edge 0.8 um above a multiple of the 6.9 um routing tile, where
sky130 SRAMs were seen to route best.

6.3 Pins
--------

Pins are grouped by interface and edge as listed in the following table. Spans
are shares of the die edge, counted from the west or from the south.

========================================= ======= ================ ======
Pins                                      Edge    Span             Layer
========================================= ======= ================ ======
syn_valid, syn_ready, syn_data            west    0.375 to 0.625   met3
m_axis_*                                  south   0.40 to 0.60     met2
s_axil_*                                  north   0.55 to 0.90     met2
scan_en, scan_mode, scan_in, scan_out     north   0.15 to 0.45     met2
clk, axil_clk, rst_n, axil_rst_n          north   eastmost         met2
========================================= ======= ================ ======

The clock entry pins stand 4.6 um apart from 20 um west of the northeast die
corner, in the order clk, axil_clk, rst_n, axil_rst_n from east to west.
Signals route on met1 to met4, and clocks on met3 and met4.

6.4 Scan
--------

Every flop is replaced by its scan twin (``df`` cells by ``sdf`` cells, ``edf``
cells by ``sedf`` cells) right after the floorplan, with its scan enable on
``scan_en``. The eight chains are stitched after the first global placement.
The core flops are sorted from west to east into seven stripes of equal count,
and each stripe is taken in bands 20 um tall, west to east and back again,
with the flops behind one clock gate taken one after another where the
gate's first flop falls in that order (section 7.3). The register domain
forms the eighth chain. Falling-edge flops would lead their
chain, and the netlist has none. No chain ends on the first stage of a reset
synchronizer, whose output would then reach a port. The chains as stitched are
listed in the following table.

======= ========= ======= ===========================================
Chain   Clock     Flops   Ports
======= ========= ======= ===========================================
0 to 5  clk       1,508   scan_in[n] to scan_out[n]
6       clk       1,504   scan_in[6] to scan_out[6]
7       axil_clk  183     scan_in[7] to scan_out[7]
======= ========= ======= ===========================================

Repair after placement builds the buffer tree of ``scan_en``, which reaches
10,735 flops and the 560 clock gates, with at most 64 pins on a net. The
chains have no lockup latches. Chains 0 to 6 mix flops behind clock gates
with free ones, so their shift hold rests on the clock tree and on hold
repair, which the flow applies with ``scan_en`` free. Every gated flop is on
a chain, and its gate is transparent in shift through its test enable on
``scan_en``.

6.5 Checks
----------

The floorplan check reads the layout as DEF at the floorplan, after global
placement and after detailed placement, and fails on any of the conditions
listed in the following table.

============================ ==================================================
Item                         Condition
============================ ==================================================
Flow settings                45% target, 3:2 outline, 40 um channel, 10 um halo,
                             8 chains, slow and fast corners, met1 to met4
Outline                      core width over height within 1.5 +- 0.02
Utilization                  45% +- 2 at the floorplan
Macros                       all eight present, fixed, on the 5 nm grid, unturned,
                             inside the core, at their places of 6.2
Channels                     40 um between macros, soft blockage in each narrow one
Edges                        each macro side flush or a channel off the core edge,
                             no used pin on a flush face
Clock entry                  no macro in the northeast fifth of the core
Rows and halos               no row under 14 um, no row or placed cell within
                             10 um of a macro
Pins                         each interface on its edge and span, clocks and resets
                             eastmost on the north edge, pins on met1 to met4
Scan                         eight chains from scan_in to scan_out, each on its
                             clock, every scan flop in one chain, none ending on a
                             synchronizer's first stage, scan_en reaching every
                             scan enable through nets of 64 pins at most
Spare cells                  after placement, every cluster with the whole mix
                             and its tie cell, no spare on a scan net, every
                             logic cell within 250 um of a cluster
============================ ==================================================

6.6 Placement and global routing
--------------------------------

The standard cells take 17% of the core's free area, since the macros hold
most of the 45% utilization. Global placement is timing and routability
driven and aims at a density of 0.40 inside the clusters, with every cell
padded by two sites. At 0.55 the window's logic packed so tightly that one
gcell edge stayed a track over the routing reserve after the repairs,
however the global router rerouted it, and at 0.45 one still did; at 0.40
none did (run 006). Global placement keeps none of the buffers and sizes of
its own timing repairs, which added 8,750 cells in release 1.0 (section
10.3). The cells are then smaller, and without the padding a few gcell edges
beside the window and in the binarizer's neighbor logic went a track over
capacity; with one site of padding one still did (run 013).

Global routing keeps 5% of the tracks of met1 to met3 in reserve, since the
grid's stacked vias under each met4 strap already take met2 and met3 tracks at
every row. After the repairs at global routing, which resize cells and add
buffers with incremental reroutes of the nets that they touch, the whole
repaired design is routed again from the start. Antenna diodes are then
placed, slew is repaired again on the global routes with 20% of each limit
in hand, and the changed nets are rerouted. Where that leaves an overflow the
whole design is routed once more, and the stage fails on any overflow in the
router's own total, so that detailed routing starts only from a global route
with no overflow. On the placement of run 004, without the full reroute, this
check failed as it should. The router's congestion report also lists gcell
edges that only reach into the reserve while tracks remain; these are not
overflow, and detailed routing closes with none left.

The slew repair after the diodes was added because twelve data inputs of
``u_binarizer.u_top_line0``, on nets of about 600 um from one clkbuf_2, came
out at up to 1.11 ns once extracted, over the 1.0 ns limit, while the flow's
estimate had them under it (run 013). The cells between the syntax inputs and
their first flops keep their sizes through it, because resized there one
``syn_data`` path then missed hold at the fast corner by 0.047 ns. Only the
nets into SRAM pins take the 20% margin; every other net is repaired to its
limit. With the margin on every net the repair added about 800 buffers that
no limit called for (section 10.4).

A few gcells beside the window and at the corners of the coefficient buffer
stand within a track of their capacity, so that the small moves of each
repair left one or two gcell edges a track over in about half of the
layouts tried for release 1.1. Where the full reroute leaves an overflow,
the flow puts a placement blockage over each overflowed gcell and 7 um
around it, legalizes the cells out of it, removes the blockage and routes
the whole design again, for at most three rounds; the stage still fails on
any overflow left. The release layout needed one round, for one met3 edge (run 014).

6.7 Spare cells
---------------

Clusters of spare cells are placed once the logic and its repair buffers
have their places, ahead of legalization, so that a later logic fix needs new
metal and via layers only. The core is cut into squares of 300 um, and each
square that holds logic gets one cluster, at the logic cell nearest the
square's centre, which keeps clusters off the macros. The logic cell farthest
from any cluster then gets a cluster of its own, until every logic cell lies
within 220 um of one, 30 um under the target of 250 um for legalization. A
cluster that would land within 60 um of a clock pin moves 60 um south, since
the clock roots stand in the top rows there. A cluster stands only where its
whole row keeps 40 um from every macro, at the nearest such logic cell,
unless none lies within reach of the cell that asks for it: a cluster in
the channel under the corner of the coefficient buffer, with its tie net's
twenty pins, had crowded a gcell there over capacity. 16 clusters
of the release layout stand in a channel for reach (run 014). Each cluster holds the cells of
the following table in one row, beside its own tie cell.

================ ====== ======================================================
Cell             Count  Use
================ ====== ======================================================
nand2_2          2      general logic
nor2_2           2      general logic
inv_2            2      inversion, small delays
mux2_2           1      selects, register enables
a21oi_2          1      and-or terms
o21ai_2          1      or-and terms
xor2_2           1      parity and compare
dfrtp_2          1      a flop with asynchronous reset
clkbuf_4         1      a clock or high-fanout branch
diode_2          2      antenna repair of rerouted nets
conb_1           1      tie low of every spare input
================ ====== ======================================================

Every spare input is held low by the cluster's tie cell and every output is
open. The spares and their tie nets are marked dont_touch, so that no repair
removes or resizes them; the flop is left free of the mark, which the tree
builder cannot take on a flop, and no repair touches a flop without load. The
spares are created after the scan chains are stitched and are on none. The
proof of the routed netlist lets them off by name, and the sign-off command
needs no entry for them. The figures of the release layout are given in
section 10.2, and the metal-only change rehearsed on them in section 13.

7 Clock tree
============

7.1 Sinks
---------

The tree is built after placement. The sinks of each clock are listed in the
following table.

=========== ========== ==========================================================
Clock       Sinks      Kinds
=========== ========== ==========================================================
clk         10,568     10,552 flops, 16 SRAM clock pins; 3,680 flops behind
                       the 460 window clock gates and 4,433 behind the 100
                       bank clock gates of section 8.2
axil_clk    183        flops of the register block
=========== ========== ==========================================================

The SRAM clock pins are taken off the tree before it is built, because the
tree builder would give the macros a tree of their own that reaches them well
ahead of the flops. Each is joined afterwards to a copy of the nearest leaf
driver of the register tree, placed beside the pin and fed from that leaf's
input net, so the SRAMs are clocked at the depth of the flops.

7.2 Trunk
---------

The ``clk`` trunk is placed by the flow's clock tree hook and runs from the
clock pin at the northeast corner to fourteen taps. Its stages are clkinv_16
inverters, which cost about half the delay of a clkbuf_16 at the slow corner,
and every tap lies an even number of stages from the pin. The stages are
listed in the following table.

=============== ======================================================= ==========
Stage           Place                                                   Count
=============== ======================================================= ==========
root            top row, under the clock pin                            1
spine           at most 1,000 um apart, from 50 um below the core edge, 3
                x first, to the hub at the mean place of the sinks
first level     30% of the way from the hub to the tap                  6
tap             at the sink nearest the centre of its cluster           6
gated root      top row, beside the root                                3
gated stages    an odd count, at most 1,000 um apart, from 75 um below  8 branches
                the core edge to each gated tap
=============== ======================================================= ==========

The flops that hang on ``clk`` directly are split into 3 x 2 clusters by
k-means from a grid of starting centres, each with a tap that branches off
the hub. A clock gate and the tree behind it cost about two trunk stages, so
the gated taps have branches of their own, each from one of two gated roots
under the pin with at most three branches a root, three roots in all, and two or more stages
fewer than the cluster taps. The window's 460 gates and the 100 bank gates
each join the cluster nearest to them, and form a gated cluster of the
window and one of the banks for each, which keeps a bank gated far from the
window off the window's taps. With all 460 window gates on one tap, the
builder's tree under it spanned the whole window and spread the gates'
clock over 0.55 ns. Hung on the first spine stage, as the window's tap was in
release 1.0, six gated branches slowed that stage and every tap behind it by
about 0.3 ns (run 013). The taps of the release layout (run 014) are listed
in the following table.

=========== ========================= ========== ============================
Tap         Place (um)                Sinks      Branch point
=========== ========================= ========== ============================
0           565.1, 899.0              316        hub
1           1,764.3, 368.6            448        hub
2           2,162.7, 863.6            343        hub
3           417.4, 1,307.0            364        hub
4           1,382.5, 1,021.4          903        hub
5           2,225.7, 1,508.2          69         hub
gated_2     1,990.0, 1,108.1          63 gates   gated root 0
gated_4     1,538.9, 1,407.6          141 gates  gated root 0
gated_5     1,905.1, 1,559.9          256 gates  gated root 0
bank_0      681.0, 828.2              46 gates   gated root 1
bank_1      1,808.5, 556.2            14 gates   gated root 1
bank_2      1,964.0, 629.7            6 gates    gated root 1
bank_3      542.6, 1,217.2            14 gates   gated root 2
bank_4      1,363.2, 874.5            20 gates   gated root 2
=========== ========================= ========== ============================

``axil_clk`` enters 4.6 um west of ``clk`` and has a trunk of its own, which
runs to the register block's 183 flops in the north of the east half. Its
stages are listed in the following table.

=============== ======================================================= ==========
Stage           Place                                                   Count
=============== ======================================================= ==========
root            top row, under the pin, beside the clk root             1
stages          from a lane 100 um below the core edge, x first, at     2
                equal steps to the tap
tap             at the flop nearest the flops' centre                   1
balance         clkbuf_8 ahead of the tap, by the stage that feeds it   8
=============== ======================================================= ==========

The trunk of ``axil_clk`` is its pin net, the nets of the root and of the two
stages, and the balance chain ahead of the tap. The tap is the third
inverter after the pin, so the nets of the first two buffer levels are trunk
nets, as the rule asks; the tree builder works below the tap. The pin net
drops straight to the root on met2, because a root placed 20 um lower led the
router to climb to met4 through a 0.69 um piece of met3 at the pin's own
width. For the same reason no spare cell cluster may stand in the top rows
under the clock pins (section 6.7): one that did pushed both roots two rows
down, and the pin nets ran 18.6 um on met2.

The trunk nets of both clocks carry a non-default rule of twice the least
width and twice the least spacing on met3 and met4 (0.60 um and 0.60 um), the
clock layers of section 6.3, and are held against later repair. A net of the
trunk never takes its driver's name, because parasitic files write a net's
nodes as NAME:N, which readers take for a pin of the instance NAME.

After detailed routing, a repair step in the flow checks the trunk and routes
any net that is off its rule again, together with every net that has wire
within 20 um of the faulty segment in the first round, 40 um in the second
and so on, for at most five rounds. The router can leave a trunk net off its
rule where the wide wire meets the grid's via columns under a met4 strap in
crowded logic: in release 1.0 it reached the input of a first-level stage by
17.3 um of met1, and in run 013 a gated branch ran 34 um on met2 past a
strap, which three rounds at 20 um each did not clear and the wider reach
cleared in its third round. Routing only the trunk net again gave the same
or a longer detour.

7.3 Tree below the taps
-----------------------

Before the taps are chosen, a clock gate that stands more than 200 um from
the centre of its flops, and farther from it than any of them, moves to that
centre: the placer puts a gate by the logic of its enable, and the motion
vector banks' gates stood 700 to 900 um from their flops, on another
cluster's tap, so that those flops came out 0.2 ns before the rest of the
clock. A gate whose flops spread widely stays where it is; moved to their
centre, four such gates crowded their trees' roots into one gcell. 41
gates moved in the release layout (run 014). A window gate whose valid flop
stands by the valid select and whose seven state flops stand by the state
select, up to 580 um away, keeps a tree of several buffers, and its flops
are among the latest sinks. A copy of such a gate for the far group was
tried: the proof of the routed netlist then found no relation between the
copied latches and the RTL's registers and ended undecided, so no gate is
copied.

The tree builder works on the fourteen tap nets, on the 560 gate outputs and
on the tap net of ``axil_clk``, with a bound on skew and a slew aim of 0.2 ns
at the slow corner, which keeps the typical corner under the 150 ps of
sign-off. A gate left to drive its eight flops alone gave them up to 350 ps
of slew at the typical corner (run 004). The bank gates drive up to 64 flops
each, and behind the smallest gate the builder spent two levels and about
0.65 ns, so the flow gives them the largest size, sdlclkp_4.

Behind one gated tap, a gate with few flops comes out earlier than one whose
flops take two levels of the builder's tree, which spread a tap's flops over
up to 0.66 ns (run 013). After the tree, each gate whose flops arrive more
than 0.08 ns before the mean of its tap's gates takes clkbuf_2 buffers ahead
of its clock pin, beside it, for the difference: 118 buffers in run 014.
The clusters' mean arrivals at the slow corner are then balanced by whole
clkbuf_8 buffers ahead of each tap, placed by the stage that feeds it. The
counts are chosen together for the least spread of the means, with the
fewest buffers among equal spreads: padding each cluster to within half a
buffer of the latest one alone could make a padded cluster the new latest,
and left 0.726 ns of skew at the density of section 6.6. For each target
from half a buffer under the latest mean to one buffer past it, in steps of
1 ps, each tap takes the count that brings it nearest the target, and the
counts of the least spread are kept; this gives the least spread within
1 ps, whereas a search of every choice ran out of memory on fourteen taps. ``axil_clk`` is then
brought to the flop-weighted mean arrival of ``clk`` by buffers ahead of its
tap. The buffers of run 014 (release 1.1) are listed in the following
table. Release 1.2 builds each tap's delay from one clkbuf_8 and the kit's
clock delay cells instead, and takes out any pad that gains under 0.04 ns
(section 14.3).

=============== ===================== =========== ============================
Place           Cell                  Count       Delay added, slow (ns)
=============== ===================== =========== ============================
tap 0           clkbuf_8              1           0.297
tap 1           clkbuf_8              2           0.531
tap 2           clkbuf_8              1           0.293
tap 3           clkbuf_8              1           0.308
tap 4           clkbuf_8              2           0.492
tap 5           clkbuf_8              2           0.542
tap gated_2     clkbuf_8              3           0.787
tap gated_4     clkbuf_8              2           0.555
tap gated_5     clkbuf_8              2           0.541
tap bank_1      clkbuf_8              3           0.801
tap bank_2      clkbuf_8              5           1.277
tap bank_3      clkbuf_8              1           0.340
tap bank_4      clkbuf_8              2           0.564
axil_clk tap    clkbuf_8              9           2.207
=============== ===================== =========== ============================

The scan chains take the flops behind one clock gate one after another
(section 6.4). Chains that passed from gate to gate every few flops needed
about 1,200 hold buffers on their scan inputs, because gated branches arrive
apart by up to the margin of their balance.

7.4 Repair
----------

Timing repair inside the tree step is skipped. After the tree the flow sets
``clock_tree_built``, reads the SDC again so that port budgets count from the
mean clock arrival, and repairs setup by cell sizes and pin swaps alone, with
buffers only where an end still misses, and then hold at both corners with a
hold margin of 0.15 ns, before it legalizes. In release 1.0 the full setup
repair met every end by sizing in its first step and then still added about
3,000 buffers to keep slack beyond the clock (section 10.3). The repair after
global routing likewise takes sizes and pin swaps alone for setup: with
every move allowed it added 512 buffers on paths that met.

Since release 1.6 a clock repair follows detailed routing, before the
trunk repair: it holds every clock pin under 0.45 ns at the slow corner
with the routed wires, by stronger drivers, delay cells that keep each
driver's flops at their mean arrival, and copies of tree drivers for far
loads (section 18.2).

7.5 Targets and results
-----------------------

Insertion delay and skew are plain slow-corner delays from each clock pin to
every flop and SRAM clock pin of both clocks, without the OCV and aging
derates, which the timing checks apply on top. The targets and the routed
results of release 1.1 with extracted wires (run 014, with the flow
platform's extraction rules) are listed in the following table. Since
release 1.2 the report extracts with the kit's max rules for the slow
corner; the figures of both releases under both rules are given in section
14.3, and they hold at both grades, since the tree's delays do not depend on
the period.

================================== =============================== ===========================
Target                             Value                           Routed
================================== =============================== ===========================
Insertion delay, slow              3.5 ns at most                  3.433 ns
Skew across both clocks, slow      0.7 ns at most                  0.655 ns (0.674 ns by the
                                                                   sign-off command)
Clock transition                   0.5 ns at every corner (SDC)    0.472 ns, ss (make clock-slew,
                                                                   runs 025, 026; section 18)
Clock pin slew, typical            150 ps at most                  113.6 ps (sign-off clocks)
Port path registers                within 3% of the period or      0.176 ns (sign-off clocks)
                                   500 ps of the mean arrival
Trunk, clk                         met3 and met4 at twice the      814 segments on 59 nets,
                                   least width and spacing         none off the rule
Trunk, axil_clk                    the same                        76 segments on 13 nets,
                                                                   none off the rule
================================== =============================== ===========================

The mean arrivals are 2.975 ns at the flops of ``clk``, 2.994 ns at the SRAM
clock pins and 2.978 ns at the flops of ``axil_clk``, whose 183 flops lie
between 2.952 and 2.985 ns. The earliest sinks are motion vector flops of
the binarizer (2.779 ns), the latest the valid flop of window entry 212
(3.433 ns), whose gate's flops lie in two groups (section 7.3). The
skew leaves 45 ps to the target and the insertion 67 ps. In release 1.0
(run 010) insertion was 2.884 ns and skew 0.527 ns; the gated taps, their
balance buffers and the gate pads add about 0.55 ns. The trunk of ``clk``
has 12,680 um of met3 and 10,227 um of met4 with its gated branches, that of
``axil_clk`` 634 um of met3 and 194 um of met4, and
every piece of met1 or met2 is a pin access of 13.2 um or less. In run 004
one SRAM clock pin, clk1 of ``u_context.u_mn_i``, whose port is unused, saw
223 ps at the typical corner; sign-off counts the flops only.

7.6 Checks
----------

``make check-trunk`` lists each trunk segment of both clocks with its layer
and width, and fails on a segment of met3 or met4 under twice the least
width, on another layer past a pin access of 15 um, on a trunk rule under
twice the least spacing, or on a tap fewer than two buffer levels from its
pin. On the layout of run 006, whose ``axil_clk`` had no trunk, it failed
with no tap and 61 segments off the rule. ``make clock-report`` extracts the routed layout and fails beyond
the insertion and skew targets. ``make derated-timing`` times setup and hold
in both modes at both corners, setup with the SDC's late derate of 1.113
(5% OCV and 6% aging) and hold with a late derate of 1.0815 (5% OCV and 3%
aging) on the cells of the clock network. ``make clock-slew`` extracts the
routed layout at the slow, typical and fast corners with the kit's max,
nominal and min rules and holds every pin of the clock network to the SDC's
clock limit, in each mode at each grade, one session each; ``make
clock-slew-negative`` shows it failing (section 18.3).

8 Power grid
============

The grid of the core and the grids of the SRAMs share the supply nets VDD and
VSS. Its layers are listed in the following table. Pitches are those of each
net, so a strap of the other net lies halfway between.

========= ================ ========== =========== =========== ==========================
Layer     Use              Width (um) Pitch (um)  Offset (um) Joined to
========= ================ ========== =========== =========== ==========================
met1      rails            0.48       2.72        rows        met4 by stacked vias
met4      upright straps   1.60       100.28      50.14       met1, met5
met5      straps across    1.60       102.00      51.00       met4 and the SRAM pins
========= ================ ========== =========== =========== ==========================

The pitches are 109 met4 tracks and 30 met5 tracks. The met5 straps are the
block's supply pins. The cell pins VPWR and VPB and the SRAM pin vccd1 join
VDD, and VGND, VNB and vssd1 join VSS. The SRAMs bring vccd1 and vssd1 up on
met4 along their west and east sides. The core's met4 straps stop 2 um short of
each macro, and the met5 straps run on over it and drop vias onto those pins,
so each SRAM is fed by about four straps of each net.

The vectorless estimate at placement gives 126 mW at the fast corner, 28 mW of
it in the SRAMs. Taken as 130 mW at 1.8 V, that is 72 mA, or 12.8 mA/mm2 over
the core. In the worst case the grid is fed only at the ends of its met5
straps. Each strap of 0.0178 ohm/um (0.0285 ohm per square at 1.6 um) then
collects the current of a 102 um band, 1.31 uA/um, and drops i r L^2 / 8 =
24.6 mV over its 2,904 um. The met4 pieces between met5 straps add 0.05 mV and
the rails 0.01 mV. The drop of about 25 mV on each net is 1.4% of the supply,
against the 3% allowed.

8.1 Decoupling capacitance
--------------------------

The free rows are filled with the kit's decap cells ahead of detailed
routing, since cells added after routing can break spacing to its wires. In
each gap of a row the widest cells that fit go first, from decap_12 down to
decap_3. Gaps within 20 um of a trunk stage, a balance buffer, a clock gate
or an SRAM supply pin are filled whole. Every other gap keeps 4 sites free at
its end, because antenna repair after detailed routing puts diodes and
buffers beside the nets that it mends; those sites and gaps under 3 sites
take plain fill after routing. ``make decap-report`` counts the decap cells of
the routed layout and takes each cell's capacitance between VPWR and VGND
from an AC analysis at 1 MHz of the kit's cell netlist with the kit's
typical models at 1.8 V. The capacitance is one capacitor between the two
rails, so each rail sees all of it. The figures of run 014 are given in the
following table.

=================== ========= ============= ============ ===========
Cell                Count     Area (um2)    Each (fF)    All (nF)
=================== ========= ============= ============ ===========
decap_3             10,636    39,923        6.77         0.072
decap_4             8,856     44,323        11.77        0.104
decap_6             28,020    210,352       21.74        0.609
decap_8             15,817    158,322       31.72        0.502
decap_12            141,028   2,117,451     51.69        7.289
all                 204,357   2,570,370                  8.576
=================== ========= ============= ============ ===========

The leakage of a decap cell is 3.2 pW in the typical library, so the decap
adds under 1 uW. The routed layout passes the router's check, DRC, LVS and
the floorplan check with it (run 014).

8.2 Clock gating of register banks
----------------------------------

Release 1.0 gated only the window's 460 entries. Its other 5,013 enable
flops held their value through the flop's own feedback multiplexer and took
a clock edge every cycle, at about 3.9 uW each on the workload, against
1.0 uW for a plain scan flop. The register banks that load under one enable
now run on ``lyssa_clock_gate``, in the RTL, with the enable that the bank's
load condition already computed and the test enable on ``scan_en``. A bank
over 64 flops is split into slices of at most 64 with a gate each, so that
every gate drives a small tree of similar depth, and banks under 16 flops
stay as they are. Where the entries of one array load on different gates,
each entry is a register of its own, assigned into the array that the reads
use, so that no array is written on several clocks. 100 gates take 4,433 flops, and the enable flops fall from
5,013 to 1,192. Left ungated are the input word registers, whose ``syn_data``
hold at the fast corner must not move with a gate's delay, the output stage
behind ``m_axis_tdata``, the register block on ``axil_clk``, the reset
synchronizers, the context engine's head, spare and stage-1 registers, whose
enables lie on the block's worst setup path, and entries of under 16 flops.

Logic power is the sign-off command's power less its macro power, on the
workload of section 11.3. The target is at most 38.4 mW, 20% below release
1.0. The logic power of each unit and of the banks that took the most power
in release 1.0 is listed in the following tables, before (run 010) and after
(run 014), as ``scripts/power_table.py`` gives it from the two runs' instance
power.

============================================== ============ ============
Unit                                               1.0 (mW)     1.1 (mW)
============================================== ============ ============
top level: clock tree, repair and port cells          20.60        20.70
binarizer                                             11.30         3.37
input stage                                            4.58         2.24
context engine                                         4.40         4.10
coder                                                  3.36         2.47
packer                                                 2.51         1.76
registers                                              1.25         1.25
logic in all                                          48.01        35.89
============================================== ============ ============

The 25 banks that took the most power in release 1.0 are listed in the
following table, with their enable flops before and after.

==================================== ====== ============= ========= =========
Register bank                         Flops  Enable flops  1.0 (mW)  1.1 (mW)
==================================== ====== ============= ========= =========
u_binarizer.u_front.cur_mvd             384        0 to 0     1.146     0.049
u_input.queue_word                      256      256 to 0     0.994     0.175
u_input.queue_map                       256      256 to 0     0.977     0.162
u_binarizer.u_front.pf_rec              248      248 to 0     0.919     0.008
u_binarizer.u_front.left_rec            247      247 to 0     0.915     0.008
u_binarizer.u_pack.q_ctx                144    144 to 144     0.607     0.612
u_packer.u_fifo.entry_data              160     160 to 32     0.603     0.140
u_binarizer.u_emit.q_ctx                144      144 to 0     0.558     0.065
u_binarizer.u_emit.q_data               128      128 to 0     0.491     0.053
u_binarizer.u_levels.word_q             128      128 to 0     0.487     0.017
u_coder.head_word                        87       87 to 0     0.487     0.419
u_binarizer.u_pack.c_data               128      128 to 0     0.475     0.001
u_binarizer.u_front.top_right           124      124 to 0     0.459     0.002
u_binarizer.u_front.av                  123      123 to 0     0.457     0.008
u_binarizer.u_front.wr_rec              123      123 to 0     0.457     0.008
u_context.head_word                     113    111 to 111     0.442     0.447
u_context.spare_word                    113    113 to 113     0.423     0.424
u_context.u_window.g_entry.state       3220        0 to 0     0.367     0.367
u_binarizer.u_front.lv_mvd               96       96 to 0     0.356     0.006
u_coder.spare_word                       87       87 to 0     0.344     0.008
u_context.cx_data                        64       64 to 0     0.342     0.256
u_coder.u_range.out_data                 64       64 to 0     0.325     0.222
u_coder.u_low.out_data                   64       64 to 0     0.323     0.218
u_coder.u_low.operand_data               64       64 to 0     0.321     0.220
u_packer.u_bytes.acc                     96        0 to 0     0.292     0.293
==================================== ====== ============= ========= =========

The logic power falls from 48.01 mW to 35.89 mW, 25% below release 1.0 and
under the target of 38.4 mW (run 014; 34.88 mW in run 013, before the
per-entry registers). Most of the fall is in the binarizer, whose neighbor,
element and job registers load a few times a macroblock. The
context engine's head, spare and window registers keep their power: the
window was gated already and the head and spare words stay enable flops. The
top level, which holds the clock tree, the repair buffers and the port
buffers, keeps almost all of its power; the clock tree grew with the gated
taps as the enable nets' buffers went.

9 Timing
========

9.1 Clocks and modes
--------------------

The block is timed in two modes, listed in the following table. The clocks
have a setup uncertainty of 0.40 ns and a hold uncertainty of 0.05 ns in both.

======= ============ ============ ========= ===========
Mode    clk (ns)     axil_clk     scan_en   scan_mode
======= ============ ============ ========= ===========
func    13.333       26.666       0         0
shift   40.0         40.0         1         1
======= ============ ============ ========= ===========

The periods of mode func are those of the 75 MHz grade; the 83 MHz grade
times func at 12.0 ns and 24.0 ns with everything else alike (section 14.1).

``axil_clk`` is ``clk`` divided by two with rising edges aligned, so the two
are timed together. The integration notes allow 0.15 ns of skew between the
two clock pins. The chip's timing run cannot see the request and acknowledge
paths between the domains, so the SDC adds that skew to the uncertainty between
the clocks, for setup (0.55 ns) and hold (0.20 ns) in both directions. The request and acknowledge levels between them are
ordinary single-cycle paths of 13.333 ns, from a ``clk`` edge to the next
``axil_clk`` edge and the other way. The layout flow uses the func constraints
with ``scan_en`` free, so that it repairs hold on the shift paths as well.

Inputs are driven by sky130_fd_sc_hd__buf_4 and the clocks by
sky130_fd_sc_hd__clkbuf_8. Outputs carry 10 fF. The maximum transition is
1.0 ns on data and 0.5 ns on clocks.

9.2 Derates
-----------

On-chip variation of 5% and aging of 6% on setup apply as their product. The
SRAMs have only a typical view and carry 10% in place of 5%. The derates are
listed in the following table.

============ ======== ======== ====================================
Object       Late     Early    Origin
============ ======== ======== ====================================
Cells        1.113    0.950    1.05 x 1.06, and 0.95
SRAMs        1.166    0.900    1.10 x 1.06, and 0.90
Nets         1.050    0.950    5%
============ ======== ======== ====================================

Aging of 3% on clock cells for hold is covered by the late derate of every
cell.

9.3 Port budgets
----------------

Port delays count from the mean clock arrival at the registers and are listed
in the following table. The minimum delay is 0.0 ns on every port.

========================================= ========== =========== ===========
Ports                                     Clock      func (ns)   shift (ns)
========================================= ========== =========== ===========
syn_valid, syn_data, syn_ready            clk        5.3         10.0
m_axis_*                                  clk        6.7         10.0
s_axil_*                                  axil_clk   13.3        10.0
scan_en, scan_mode, scan_in, scan_out 0-6 clk        3.333       10.0
scan_in[7], scan_out[7]                   axil_clk   6.667       10.0
rst_n                                     clk        0.0         0.0
axil_rst_n                                axil_clk   0.0         0.0
========================================= ========== =========== ===========

Scan ports take 25% of their clock's period. Each reset pin reaches only the
first stage of its synchronizer and is bounded there as 9.4 gives.

9.4 Exceptions
--------------

The exceptions of both modes are listed in the following table.

=============================== ======================= =======================================
Exception                       Objects                 Reason
=============================== ======================= =======================================
Case analysis                   scan_en, scan_mode      fixed by the mode
Maximum delay 5.0 ns, clock     from rst_n, axil_rst_n  asynchronous reset pins, the wire to
latency ignored                                         the first synchronizer stage kept short
False path, hold only           from rst_n, axil_rst_n  the second stage absorbs an early change
=============================== ======================= =======================================

9.5 Budgets
-----------

A flop to flop path on ``clk`` has 13.333 ns, less 0.40 ns of uncertainty,
0.69 ns from clock to output of sky130_fd_sc_hd__sdfxtp_1 at the slow corner
with its derate, and 0.57 ns of setup. That leaves 11.67 ns for logic and wire,
or 10.5 ns before the 1.113 derate, which is about 20 gates of 0.5 ns or nine
full adders or mux4 cells. An input of the syntax stream leaves 13.333 - 5.3 -
0.40 - 0.57 = 7.06 ns to its first flop, and ``syn_ready`` 13.333 - 5.3 - 0.40
- 0.69 = 6.94 ns from its flop. The stream outputs have 5.54 ns and
``m_axis_tready`` 5.66 ns. SRAM read data leaves the macro 0.52 ns (0.44 ns
derated by 1.166) after the falling edge at 6.667 ns, so a flop at the next
rising edge has about 5.2 ns to spare, and the data is registered without logic
between.

At detailed placement (run 002), with estimated wires and ideal clocks, the
worst setup slack is +1.157 ns at the slow corner and +4.441 ns at the fast
one, and the worst hold slack +0.562 ns and +0.109 ns. The worst setup paths
at the slow corner are listed in the following table. Their depth counts every
cell between the start and the end, buffers from placement repair included.

================================================ ============================================== ======== =====
Start                                            End                                            Slack    Depth
================================================ ============================================== ======== =====
u_context.u_init.pair_high                       u_context.u_init.product[12]                   1.157    17
u_binarizer.u_front.el_word[56]                  u_binarizer.u_front.op_inc_a[0]                1.183    27
u_coder.u_low.operand_shift[4]                   u_coder.u_low.out_chunk[22]                    1.217    23
================================================ ============================================== ======== =====

At the placement density of section 6.6 (run 006) the worst setup slack at
placement is +0.945 ns at the slow corner, from ``u_context.head_word[95]`` to
``u_context.s1_state1[2]`` through 26 cells, with the initializer's product
next at +0.986 ns, and the worst hold slack is +0.113 ns at the fast corner.
On the routed release layout (run 010) sign-off gives a setup slack of
+0.722 ns in func, from ``u_context.head_word[99]`` to
``u_context.s1_state1[4]``, and +1.263 ns in shift at the slow corner, and a
hold slack of +0.067 ns in both modes at the fast corner, from
``syn_data[49]`` to ``u_input.in_word1[49]``. With the hold derate for aging
on the clock cells, the project's own report gives +1.039 ns of setup in func
and +1.438 ns in shift at the slow corner, and +0.117 ns of hold at the fast
corner (run 010). Run 006 gave +0.749 ns, +1.251 ns and +0.059 ns.

An earlier placement failed by 1.067 ns on a path from the core reset
synchronizer through the reset tree to ``syn_ready``, which was gated by the
reset. ``syn_ready`` now comes straight from a register (run 002).

9.6 SRAM margin
---------------

The SRAM views are typical only (1.8 V, 25 C), and the constraints time them
at the slow corner with a late derate of 1.166, against 1.113 for the cells.
The kit's own cells slow down far more from the typical corner to ss,
1.60 V, 100 C: by 1.31 to 1.92 on a delay and by 2.04 to 2.24 on a setup
time, at a slew of 0.15 ns and a load of 10 fF. ``make sram-margin`` therefore
times the routed layout with the late derate of the macro arcs alone raised
until the first path of each class fails. Read paths scale the macro's clock
to read data arc, and paths into the macro scale its setup check. The
factors of the release layout (run 010) are listed in the following table.

=========== ========= ======= =============== ============== ===========
Class       Macro     Paths   Slack at 1.166  Fails at       Over kit
                              (ns)            (factor)       ratio
=========== ========= ======= =============== ============== ===========
read data   32x512    128     3.562           9.17           4.8
read data   8x1024    28      3.887           10.63          5.5
read data   32x256    64      4.413           13.27          6.9
enable      32x512    8       6.348           62.80          28.1
address     32x512    54      7.107           70.17          31.4
address     8x1024    36      7.279           71.84          32.1
enable      8x1024    6       7.421           73.22          32.8
enable      32x256    4       8.523           83.92          37.5
data        8x1024    14      9.157           90.08          40.3
data        32x512    128     9.841           96.71          43.3
mask        32x512    8       10.113          99.36          44.5
address     32x256    32      10.523          103.34         46.2
data        32x256    64      11.188          109.79         49.1
mask        32x256    4       11.530          113.11         50.6
=========== ========= ======= =============== ============== ===========

The write masks of the 8x1024 macros are tied. The kit ratio is 1.922 for
read data, the largest delay ratio, and 2.235 for the other classes, the
largest setup ratio.

Every factor lies well above the kit's ratios, so no SRAM path was shortened.
The tightest are the read paths of the 32x512 macros, where read data from
``u_binarizer.u_top_line0`` crosses 1,387 um to ``u_binarizer.u_front``; a
register beside the read port would raise the factor to about 13 for one
cycle of read latency. The margin is a stated risk, not a pass, because the
macros' slow-corner behaviour is not characterized: their output drive and
slew at that corner are not scaled, and the worst slew at a macro input,
0.66 ns, lies far outside the 0.04 ns of their setup and hold tables, which
are flat and so extrapolated. Hold into the macros at the fast corner keeps
0.155 ns with their own hold times taken as zero (8x1024, from
``u_context.u_fill.read_pair[6]`` to ``addr1[7]`` of ``u_context.u_table0``).

10 Size and throughput budgets
==============================

10.1 Throughput
---------------

Four 1080p30 cameras code 979,200 macroblocks a second (68 rows of 120 at 30
pictures, four times). The workload of section 11 codes 74.6 bits and 80.8 bins
a macroblock (section 12.4), so the four streams need 79.1 Mbin/s, or 1.06 bins
a cycle at 75 MHz. The requirement of 1.5 bins a cycle (112 Mbin/s) holds for
the planned 110 bins a macroblock, which gives 1.44 bins a cycle, and it is the
figure that the workload run must reach.

The stall-free rate of the workload's bin sequence, with two regular bins
followed by up to BYPASS_BINS bypass bins or a terminate bin a cycle, is 2.074
at BYPASS_BINS 2 (section 12.4). The measured figure counts every cycle from
the first accepted syntax word to the last stream word. The cycles that it
loses against the stall-free rate are listed in the following table, for the
workload at BYPASS_BINS 2.

=========================================== ============ ===================
Cause                                       Cycles       Source
=========================================== ============ ===================
stall-free coding of 155,091 bins           74,767       section 12.4
initialization of the first slice's table   about 1,030  section 2.4.5
window fills, 6 slices of 230 cycles        about 1,240  section 3.2
skipped macroblocks, element and line waits about 3,800  difference
measured                                    80,838       bench, workload
=========================================== ============ ===================

The measured figure is 1.919 bins a cycle against the goal of 1.5, which leaves
28% of margin.

10.2 Cell count
---------------

The plan estimated 36,000 placed cells. The first synthesis gave 41,057 cells
at BYPASS_BINS 2 (41,282 at 4 and 41,686 at 8), so BYPASS_BINS is set to 2,
the value nearest the plan (run 001). The units' shares are given in the
following table, from synthesis of each unit alone.

=============== ============ ==============================================
Unit            Cells        Cause of the difference from the plan
=============== ============ ==============================================
u_binarizer     about 14,700 left pair neighbor state in flip-flops for MBAFF
u_context       about 19,500 460-entry window with a clock gate per entry,
                             against 256 entries planned (section 3.2)
u_coder         about 4,050  as planned
u_packer        about 3,200  as planned
u_input         about 4,300  field-scan rank pipeline
u_regs          about 1,500  as planned
=============== ============ ==============================================

After scan insertion, placement repair and the scan enable tree, 49,587 cells
were placed (taps aside) in run 002, and the routed layout of release 1.0
held 52,047 (run 010). The target of release 1.1 is at most 49,500 placed
cells with the new clock gates and their trees counted in and the spare cells
aside, and a cell area below release 1.0's 614,293 um2. The figures of the
sign-off command are given in the following table.

=================================== ============== ============== ================
Figure                              1.0 (run 010)  1.1 (run 014)  Target of 1.1
=================================== ============== ============== ================
placed cells, with the spares       52,047         51,201
spare cells                         0              960
placed cells, spares aside          52,047         50,241         49,500 at most
cell area, with the spares (um2)    614,293        620,805
cell area, spares aside (um2)       614,293        613,118        under 614,293
utilization                         46.2%          46.3%
=================================== ============== ============== ================

The spares' own area, 7,687 um2, is the sum of their masters' areas in the
routed database.

10.3 Cells added after synthesis
--------------------------------

``make cell-accounting`` reads the database of each stage of the flow,
assigns every cell that a stage added to the step that added it by the
stage and the cell's name, and follows each added repeater back to the net
at the root of its tree, which it sorts by kind. The cells of the release
1.0 layout (run 010) and of release 1.1 (run 014) are listed in the
following table, with the nets that each step's repeaters serve in release
1.1.

====================================== ========= ========= ========================================
Step                                         1.0       1.1 Nets served in 1.1
====================================== ========= ========= ========================================
timing repair at the floorplan               225       200 logic 186, flop outputs 14
tie cells                                     65        71 constant inputs
port buffers                                 216       227 other ports 137, flop outputs 85, logic
                                                           3, reset port 2
repair in global placement                 6,427         0
slew and load repair after placement         117     4,588 logic 3397, flop outputs 1180, other
                                                           ports 11
scan enable tree                             900       598 scan enable 598
spare cells                                    0       960 none: inputs tied, outputs open
clock trunk                                   18        49 clock 49
clock tree                                 1,245     1,558 clock 1558
clock balance buffers                         10       154 clock 154
SRAM clock drivers                            16        16 clock 16
timing repair after the tree               2,161         0
hold repair                                  301     1,447 flop outputs 999, logic 392, other ports
                                                           56
repair after global routing                    7       101 logic 77, flop outputs 19, other ports 4
antenna repair                               232       260 logic 73, flop outputs 66, other ports 9
synthesis (kept)                          40,115    40,980
all cells of the routed layout            52,055    51,209
====================================== ========= ========= ========================================

In release 1.0 global placement kept the buffers and sizes of its trial
repairs: 7,895 cells, of which 6,427 were still in the routed layout,
served slew, load and timing estimates on wires that did not exist yet.
Global placement now keeps none. The repair after placement then meets the
slew and load limits of the SDC and the kit with fewer buffers, and the
setup repair after the tree sizes cells and swaps pins alone, where release
1.0's repair had added about 3,000 buffers after it met every end by sizing.
Hold repair and its margin of 0.15 ns stay: release 1.0 ended at +0.067 ns at
the fast corner, so the estimate that the repair works on is already
optimistic. Hold repair grew instead, from 301 cells to 1,447, since the
gated branches arrive apart by up to the margin of their balance (section
7.3); ordering the scan chains by gate took it from 2,601 to 1,409 in run
013. The setup repair after global routing now sizes cells and swaps pins
alone too, and only the nets into SRAM pins take the slew margin of section
6.6. The routed layout holds 51,209 cells with the eight macros. No single net's fanout gives a tree as large as the placement repairs
of release 1.0 did: the largest tree is that of ``scan_en``, and no
restructuring of the RTL was needed for a select tree. The target of 49,500
placed cells is missed by 741 cells; it stays open in
``signoff/pending`` with what limits it (section 10.4).

10.4 Attempts on the cell count
-------------------------------

Four changes were made to reach 49,500 placed cells. Each was kept, and the
count of each step is that of a whole layout run. They are listed in the
following table.

======================================== ============= =====================
Change                                   Placed cells  Run
                                         (spares
                                         aside)
======================================== ============= =====================
release 1.0                              52,047        010
gated RTL, placement keeps no trial      51,292        013
repairs, setup by sizing
scan chains ordered by clock gate        50,020        013
setup after global routing by sizing,    50,241        014
slew margin only on SRAM nets
======================================== ============= =====================

Between the third and the fourth, the per-entry registers of section 8.2
and the slew repair after the diodes with its margin on every net took the
count to 51,051 (51,996 with 945 spares, the sign-off command's placement
check on a layout of the run 014 series).The fourth change took that layout to 50,241, together with the tree
changes of section 7.3: the repair after global routing, setup and slew,
left 101 cells where it had left 881 (512 of them buffers of the setup
repair), the clock tree 1,558 where it had 1,626, and hold repair 1,447
where it had 1,601 (``make cell-accounting`` on both layouts).

What is left is the hold repair between gated and free flops and the scan
enable tree of 10,735 enables, which the repair after placement builds for
the slew limit with at most 64 pins a net.

11 Verification
===============

The top-level testbench ``lyssa_cabac_tb`` drives the block through its ports
alone and compares every word of the slice data stream with the case's .out
file (section 11.1). The simulator runs it once for each entry of the run list,
with ``+period_ns`` added last. A run ends with ``BENCH PASS`` only when every
expected word has arrived and matched, every register result was as expected
and no check fired. Otherwise it prints ``BENCH FAIL`` with the reason and
calls ``$error``.

11.1 Test cases
---------------

The generator of the reference model writes each case as four files in
tests/cases, all read with ``$readmemh``. Each begins with comment lines
(``//``) that name the generator. The files of case NAME are listed in the
following table.

=============== ===============================================================
File            Contents
=============== ===============================================================
NAME.tok        token words, 16 hex digits a line
NAME.out        expected stream words, 10 hex digits a line: bit 36 tlast,
                bits 35:32 tkeep, bits 31:0 tdata
NAME.mn         1,024 m,n words of 8 hex digits: the I table, then the P/B table
NAME.info       8 words of 8 hex digits: token words, stream words, regular
                bins, bypass bins, terminate bins, slices, bytes, macroblocks
=============== ===============================================================

Slices are independent: a slice's packet depends only on its own tokens, its
PREPARE or SLICE parameters and the m,n tables. A bench can therefore restart
the token stream at any SLICE token after a core reset and expect the packets
of the slices that follow.

11.2 Bin traces
---------------

Beside each case the generator writes NAME.bins, the case's bundle contents in
coding order, one item a line as 20 hex digits: kind in bits 79:76, argument in
bits 75:64, data in bits 63:0. Unit benches compare a unit's output with it
regardless of how bins are packed into bundles. The kinds are listed in the
following table.

===== ============ ==============================================================
Kind  Item         Argument and data
===== ============ ==============================================================
0     regular bin  argument 9:0 ctxIdx, data bit 0 the bin
1     bypass bin   data bit 0 the bin
2     terminate    data bit 0 the bin
3     SLICE        argument 9:8 slice type, 5:0 SliceQPY
4     PREPARE      argument 9:8 slice type, 5:0 SliceQPY
5     RAW          argument 6:0 bit count, data the bits left-aligned
6     ALIGN        data bit 0 the fill bit
7     INIT         none
8     END          none
===== ============ ==============================================================

11.3 Throughput figure
----------------------

``FIGURE bins_per_cycle`` is the number of bins coded (regular, bypass and
terminate) over the number of ``clk`` cycles from the first accepted syntax
word to the last transferred stream word, in the workload run, which offers
tokens with no gap and never stalls the output.

11.4 Testbench
--------------

The testbench is made of the parts in the following table.

===================== =========================================================
Part                  Function
===================== =========================================================
clock process         ``clk`` from ``+period_ns`` and ``axil_clk`` as its half,
                      both toggled in one process so that rising edges coincide
syntax source         presents the token words in order, with seeded random gaps
                      where the run asks for them, and holds each word until it
                      is taken
slice data sink       drives ``m_axis_tready`` with seeded random stalls, and can
                      hold it low at a chosen word
monitor               compares each transferred word with the next expected one
                      and counts bytes and packets
AXI4-Lite master      one write, one read or both at a time, each of AW, W and AR
                      opening after its own delay, with optional late ready on
                      B and R
lyssa_stream_checks   syntax and slice data stream rules, outputs in core reset
lyssa_axil_checks     AXI4-Lite rules, outputs in register reset
watchdogs             a cycle limit sized from the case, and a limit of 40,000
                      cycles without a transfer on either stream
===================== =========================================================

The syntax source and the sink are reset by ``rst_n`` and the master by
``axil_rst_n``, as their counterparts in the system are. The source and the
sink change their outputs just after the falling edge of ``clk``. Test
sequences act at the falling edge of ``clk`` in the second half of the
``axil_clk`` cycle, where no flip-flop of the block switches, and handshakes
are recorded at the rising edges. Every run loads both m,n tables from the
case's .mn file over AXI4-Lite before it sends a token. The testbench never
looks inside the block.

A core reset in mid-traffic restarts the source at the first SLICE token that
was not yet taken, and the monitor then expects that slice's packet. The
expected counters after such a reset are summed from the .bins file, slice by
slice.

11.5 Runs
---------

The runs are listed in the following table. Every run that codes a case also
reads the five counters at its end and compares them with the .info file, or
with the sums for the slices coded since the last core reset.

====================================== ========= ==============================================
Plusargs                               Case      Coverage
====================================== ========= ==============================================
+test=workload                         workload  tokens with no gap and no stall, the figure
+test=stream +case=field               field     field pictures, I_PCM, 8x8 transform,
                                                 the output FIFO filled at packet ends
+test=stream +case=pcm                 pcm       I_PCM in frame and MBAFF slices, the
                                                 output FIFO filled at packet ends
+test=stream +case=slices              slices    short slices, PREPARE early, late, missing,
                                                 repeated and mismatched
+test=random +case=slices +seed=1      slices    30% gaps on ``syn_valid``, 30% stalls on
                                                 ``m_axis_tready``
+test=random +case=field +seed=2       field     the same with another seed
+test=random +case=pcm +seed=3         pcm       the same for I_PCM samples
+test=regs +case=smoke                 smoke     registers, tables and counters (11.3)
+test=core_reset +case=slices          slices    core reset in a packet, under 50% stalls
+test=register_reset +case=slices      slices    register reset during a table read
+test=both_resets +case=slices         slices    both resets at once during a table read,
                                                 under 50% stalls
+test=reset_sweep                      none      each reset, and both together, started in
                                                 every cycle of one access
+test=random_start +reset=R +seed=N    slices    each reset alone (R core or register) and
                                                 both together (R both) from a random start
                                                 state, then 30% gaps and 30% stalls
====================================== ========= ==============================================

In the stream and random runs the sink stops when 262 words of a packet are
still to come, as many as the FIFO (256), the output queue, skid and head (5) and the word
stage (1) hold, so that the block is full as the packet ends. It resumes after
2,000 cycles with no syntax word taken. The last packet, and packets of 262
words or fewer, are not stopped.

Every reset in the three mid-traffic runs has the minimum length: ``rst_n``
low for 8 ``clk`` cycles and ``axil_rst_n`` for 4 ``axil_clk`` cycles. In the
first cycle after a reset, every port of that domain is offered a transfer.
For the core, the source offers the restart SLICE token and the sink is ready.
For the registers, AW, W (to an unmapped address) and AR (of SCRATCH) are
presented together, and SCRATCH must read 0.

The random-start runs are not in the sign-off list. The reset-random target
runs them in the simulator with ``lyssa_cabac`` in two states, every
flip-flop, latch and SRAM model word starting at a value drawn from the run's
seed. CI takes seeds 1 to 3 for each choice, and ``RESET_RUNS=full`` takes
seeds 1 to 8. The reset under test is applied from time 0 at its
minimum length, and with both, the pins are released on one edge. No state of
a domain is defined before its first reset, so with one reset alone the other
domain runs on from its random state, and the testbench neither drives nor
checks its ports until its own reset of the minimum length follows, 8 to 39
``clk`` cycles later. Traffic starts only when both domains have been reset.

In the random-start runs and in reset_sweep the testbench also checks the
reset timing to the cycle, from the pins alone. A domain is in reset from the
second rising edge of its clock that samples the pin low to the second that
samples it high, and its ready and valid outputs must be low throughout. The AXI4-Lite readies must be high in the first cycle after it,
and ``syn_ready`` in the second. After a core reset of a random-start run the
source offers a dropped header word (kind 0) from the first cycle, with the
sink ready. The word must be taken at the end of the second cycle, and no
stream word may leave.

The results of the reset runs are given in the following table.

=================== =============================================================
Run                 Expected
=================== =============================================================
core_reset          packets from the restart slice on, SCRATCH and the tables
                    kept, counters counting from zero
register_reset      every packet, SCRATCH cleared, an abandoned read with no
                    response, the next access served
both_resets         as core_reset, with SCRATCH cleared
random_start        the first accesses above, then STATUS idle, SCRATCH and the
                    counters 0, every packet of the case, and the counters of
                    the .info file
reset_sweep, core   for a table read and a table write with a core reset
                    starting k clk cycles in, k = 0 to the access length plus 2:
                    OKAY with the right data or SLVERR, and a read 6 clk cycles
                    after the reset must return OKAY and the right word. A
                    write answered SLVERR may have landed (section 5.1)
reset_sweep,        the same with a register reset: the access completes
register            correctly or is abandoned, and the next access, in the
                    first cycle after the reset, must return OKAY and the
                    right word
reset_sweep, both   the same with both resets, once with the pins falling on
                    one clk edge and once with ``axil_rst_n`` one cycle later:
                    OKAY with the right data, SLVERR, or abandoned. The first
                    access after the reset must return OKAY and the right word,
                    and a write not answered OKAY may have landed (section 5.3)
reset_sweep, long   during a core reset of more than 8 cycles, STATUS, the
                    counters, COUNT_CLEAR and both tables answer SLVERR, ID and
                    SCRATCH answer OKAY, and the refused table write has no
                    effect
=================== =============================================================

No point of the sweep with both resets gave SLVERR. Where the core enters
reset first, the register half answers SLVERR only after ``axil_rst_n`` has
fallen, and the master, which that pin resets, no longer takes the response.

A second testbench, ``lyssa_cabac_extra_tb``, drives the same ports with a
simpler source, sink and master, and compares the stream words, the five
counters and STATUS with the case's files. Its source sends tokens in bursts of
up to 64 words, each word after a gap drawn once for the burst, from 0 up to
``+gap`` cycles. Its sink changes behaviour after spells of 256 to 4,351
cycles. A spell is open, stalled at random against ``+stall`` percent, or held
low until no syntax word has been taken for 1,500 cycles. A held spell is
followed by a trickle in which tready is high in one cycle of ``+trickle`` on
average. The trickle keeps the output FIFO at its limit of four packet ends, so
the packer's byte stage stops and restarts while the coder pushes into an
empty skid head. The runs are listed in the following table.

================================================= ========= ===============================
Plusargs                                          Case      Source and sink
================================================= ========= ===============================
+case=slices +seed=1 +gap=3 +trickle=8            slices    gaps up to 3, trickle 1 in 8
+case=slices +seed=2 +gap=0 +trickle=4            slices    no gaps, trickle 1 in 4
+case=field +seed=3 +gap=7 +stall=60 +trickle=16  field     gaps up to 7, 60% stalls,
                                                            trickle 1 in 16
================================================= ========= ===============================

11.6 Register run
-----------------

The register run checks the items in the following table, in this order.

======================== ==========================================================
Item                     Check
======================== ==========================================================
after reset              ID, CONFIG bits 3:0 equal to BYPASS_BINS (2), STATUS idle (busy,
                         prepared and initializing 0, fifo_empty 1), SCRATCH and
                         the counters 0
read-only registers      writes to ID, CONFIG, STATUS and the counters are
                         answered OKAY and ignored, COUNT_CLEAR reads 0
SCRATCH                  every strobe pattern, byte address bits 1:0 ignored
unmapped addresses       OKAY, read as 0, writes ignored
read and write together  AR with or after AW and W to one address returns the
                         new word, for SCRATCH and for a table word
late channels            W 1 to 4 cycles after AW, and AW 1 to 4 cycles after W
late responses           ``bready`` and ``rready`` 3 cycles after the valid
m,n tables               a full load, strobe patterns on six words in both tables,
                         distinct words at one index of each table, read-back of
                         all 1,024 words
PREPARE alone            STATUS shows initializing, then prepared after 1,500
                         cycles, twice
first pass               the sink holds mid-packet until the counters stand
                         still. COUNT_SLICES and COUNT_BYTES must equal the
                         monitor's counts, and STATUS must show busy with a
                         filled FIFO. A COUNT_CLEAR with no strobe must read all
                         five counters back as 0, and the counters at the end must
                         equal the case totals less the values held. STATUS.active
                         must have toggled once per slice
second pass              a COUNT_CLEAR with random strobes while the stream flows.
                         The counters at the end must lie within the bounds that
                         the monitor's counts give around the write
======================== ==========================================================

11.7 Checks
-----------

The protocol checks are procedural and call ``$error`` when they fire. They
are listed in the following table. A domain counts as in reset at a rising
edge when its pin was low at the second and third rising edges before it.
This allows the two synchronizer stages of section 7 of the interface
document, plus one cycle. The hold rules are checked only once the pin has
been high for four edges.

================================= ==========================================================
Check                             Rule
================================= ==========================================================
syn_ready in reset                low while the core is in reset
syn_ready combinational           equal at the falling edge, just before the source's
                                  change, and at the next rising edge
syntax source hold                ``syn_valid`` and ``syn_data`` held until taken
tvalid in reset                   low while the core is in reset
tvalid hold                       not dropped before tready, with tdata, tkeep and tlast
                                  stable while waiting
tkeep                             4'b0001, 4'b0011, 4'b0111 or 4'b1111, and 4'b1111
                                  unless tlast
stream words                      equal to the .out word, and none after the last one
AXI4-Lite in reset                AWREADY, WREADY, ARREADY, BVALID and RVALID low while
                                  the register domain is in reset
AXI4-Lite hold                    AW, W, AR held until ready, B and R held until
                                  ready, each with its payload
AXI4-Lite responses               BRESP and RRESP OKAY or SLVERR
AXI4-Lite order                   BVALID only with a write whose AW and W were taken at
                                  an earlier edge and not yet answered, and RVALID likewise
                                  for AR, so there is one response for each request
case files                        each file present, .tok and .out of exactly the
                                  lengths in .info, token lengths consistent, packets,
                                  bytes and bins consistent with .info
================================= ==========================================================

11.8 Figure
-----------

The workload run prints ``FIGURE bins_per_cycle``, computed as the sum of
regular, bypass and terminate bins of workload.info divided by the ``clk``
cycles from the first accepted syntax word to the last transferred stream word,
both cycles included (section 11.3).

11.9 Limits
-----------

Only the set ``BYPASS_BINS`` of 2 is simulated, because the runs take no
parameter override. A COUNT_CLEAR in the exact cycle of a counter advance, and a
table access colliding with an initialization of the same word, are reached
only by chance. Table reads during coding are checked, but table writes during
an initialization are not, since software must not make them. The
combinational check covers ``syn_ready`` only, and the scan ports are held at 0.

The mutation check of the sign-off command catches 29 of 30 mutants over all
modules (96.7%) and 19 of 20 in control logic (95.0%) with these runs and
those of the second testbench (section 11.5), and 93.3% and 95.0% with the
locked testbench alone (run 014, whose draw is that of run 013). It proves
mutants 2 (``job_aux``) and 101 (``op_comp``) equivalent to the design and
leaves them out; mutants 29 (``cur_mvd`` clear value) and 107
(``line_rd_en`` without reset) survive. In run 013 the check counted all
four as survivors. The second testbench alone catches the skid head of
the packer loading only through its gate enable (``u_packer.head_load``
without its empty-head term). That mutant misloads only when the coder pushes
into an empty head in a cycle in which the byte stage refuses, which the
trickle after a full output FIFO brings about. In the mutant run of the ECO
variant of release 1.2 (run 016), on the patched RTL, the same mutant
survived both testbenches, so that case is no longer reached reliably. The
unit bench of the whole packer, ``tests/unit/packer_in``, pushes records into
an empty head while the byte stage refuses about 3,500 times over its eleven
runs and checks every stream word against a model of the packer; 9 of its
11 runs fail on the mutant. Three earlier
survivors are now caught by stream words: the stream and random runs fill the
output FIFO at the end of each long packet (section 11.5), which holds the next
slice's first ALIGN in the coder while its first bins arrive
(``u_bits.compose_ready`` stuck at 1) and lets an idle port 0 of the FIFO
overwrite the oldest unread word (``u_out_fifo`` port 0 enabled while idle),
and the last slice of case field puts a level at scan position 57 into short
8x8 blocks, whose maps reach the last slot of the input stage's queue
(``u_input`` map bit 57 of that slot). The four mutants of the present draw
that no run catches are listed in the following table.

========================================= ===============================================
Survivor                                  Reason
========================================= ===============================================
u_front.op_w, op_sign and op_comp         no effect at the ports: the three registers are
loaded for every prediction element       read only by mvd jobs, and an mvd element
                                          (element code above 4) loads them in the
                                          cycle in which it loads its op code, so the
                                          extra loads by the other elements are always
                                          overwritten before they are read
u_front.cur_mvd clear value 2 in place    not caught: the cleared value is read only as
of 0                                      the left or upper neighbour of an mvd of the
                                          same list and component, in a 4x4 block in
                                          which that list was not coded. The five cases
                                          never pair such blocks for the drawn field, and
                                          a case that does would need new content from
                                          the reference model
u_format.job_aux for ref_idx, mb_qp_delta not caught: the cases give the same stream with
and mvd jobs taken from the group jobs    and without it. The op code and the values
                                          that hide it were not traced
u_front.line_rd_en never reset            no effect at the ports: the prefetch drives it
                                          from the first cycle after reset, and the one
                                          stale read tag can only end the first prefetch
                                          two cycles early, before any macroblock reads
                                          the line (240 reset offsets tried)
========================================= ===============================================

One survivor of release 1.0 is not in the present draw and stays a listed
miss: ``u_coder.spare_valid`` without its reset is caught neither by the
testbench nor by the random-start reset runs (seeds 1 to 8); in a trial of
seeds 1 to 64 outside the set only seed 54 caught it. Branch coverage is
99.305% (1,143 of 1,151), against 99.32% (1,166 of 1,174) in release 1.0:
the same eight branches stay uncovered, and 23 covered branches of load
enables went into the clock gates (section 8.2). The eight are reached only
by content the cases lack: scaled neighbour mvd values above 33, outstanding
runs of 32 bits or more in the coder, a CBP operation with no pattern, and
three default items that are probably unreachable.

11.10 Four-state and scan shift simulations
-------------------------------------------

Two further simulations run outside the sign-off command. They are listed in
the following table.

=============== ===================================== ==============================================
Target          Runs                                  Passes when
=============== ===================================== ==============================================
four-state      the bench of section 11.4 in four     every control output is known at each rising
                states, for the runs                  edge of either clock once both reset pins are
                ``+test=regs +case=smoke`` and        high, and the bench ends with ``BENCH PASS``
                ``+test=stream +case=slices``
scan-shift      the placed netlist with the cell and  each chain returns exactly the bits shifted
                SRAM models in four states, with      into it after the length that the stitching
                ``scan_mode`` and ``scan_en`` high    step reports, with no unknown bit, and the
                and both clocks at 40 ns              chains hold every scan flop of the netlist
=============== ===================================== ==============================================

The control outputs are ``syn_ready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tkeep`` and the AXI4-Lite readies, valids and response codes. A
monitor bound into ``lyssa_cabac`` samples them, so the bench itself is
unchanged. Every flip-flop and SRAM word starts unknown.

Without a reset on the binarizer's macroblock column ``pos_x``, 8 of the 12
runs of section 11.5 stalled in four states. The top-line prefetch that starts
right after reset took its column from ``pos_x``. Once the prefetch was marked
valid, the unknown column made ``pf_needed`` unknown, and the binarizer stopped
at the first macroblock with a neighbor above. ``pos_x`` now has a reset. The head of the output queue also drove unknown
``m_axis_tkeep`` and ``m_axis_tlast`` after reset and whenever the queue ran
empty, and ``s_axil_bresp`` and ``s_axil_rresp`` were unknown until the first
response. The tlast and tkeep bits of the queue and both response codes now
have a reset. Both four-state runs pass, and all 12 runs pass when the list is
given to the same script. A copy of the RTL without the reset of ``pos_x``
failed with the stall, and one without the reset of the queue's tag bits
failed on unknown ``m_axis_tkeep`` and ``m_axis_tlast``.

The scan shift sends each chain a pseudo-random sequence, with a seed of its
own, 64 bits longer than the longest chain, then a single one followed by
zeros. On the layout placed from the present netlist, with 10,735 scan flops,
all eight chains pass: six of 1,508 flops, chain 6 of 1,504 and chain 7 of
183. The whole target takes about 4 s, of which the simulation takes 1 s to 2 s.
A copy of the layout with the scan inputs of two flops swapped failed on
chains 0 and 4, and a chain report with two lengths off by one failed on
those two chains, each shifting as a chain of its true length.

11.11 Equivalence
-----------------

Three netlists are proved equal to the RTL by the equivalence tool, which
compares every output and every macro input pin from any start state of the
registers, without pairing them one to one. The proofs are listed in the
following table.

===================== ========================================= ==================== ======
Target                Netlist                                   Held off             Run
===================== ========================================= ==================== ======
equivalence           synthesized                               none                 CI
equivalence-placed    after global placement, chains stitched   scan_en, scan_mode   CI
equivalence-routed    the routed netlist that the hand-off      scan_en, scan_mode   sign-off
                      target writes, with tree, balance, hold
                      and repair buffers and diodes
===================== ========================================= ==================== ======

The scan outputs are taken off both sides. On the layout of run 009 the
routed proof compared 1,878 points, 80 outputs, 418 macro input pins and
1,380 register inputs, and let off 78 cells that only load a net, the
diodes among them. A copy of the routed netlist with one nand2_1 changed to a
nor2_1 failed it, with a difference at ``u_packer.u_out_fifo.u_macro.din0[6]``.

The sign-off command's own check of the layout left 16 of its 32,717 compare
points to 20,000 cycles of random simulation in run 006: the next states of
``u_context.u_init.product[7]`` to ``[10]`` and of ``u_input.s2_count[n][1]``
to ``[n][3]`` for n = 0 to 3. In the release run (run 010) it left 15, the
same without ``u_input.s2_count[1][3]``. The routed proof does not take
registers as compare points of their own, so it covers these registers
through their effect on every output and macro pin, which it proves, and not
one by one.

12 Reference model
==================

The reference model in ``model/`` is a Python 3.11 program that turns a token
stream into the exact stream words of the block, with the bin counts and the
bin trace of section 11.2. It follows ITU-T Rec. H.264, clause 9.3, with the
neighbor derivation of clauses 6.4.8 to 6.4.12 for frame pictures, field
pictures and MBAFF frames. The same package writes the test cases and checks
its own output against an independent decoder.

12.1 Modules
------------

The modules are listed in the following table.

=============== ================================================================
Module          Contents
=============== ================================================================
mn_tables       m and n of every ctxIdx, the I set and the cabac_init_idc 0 set
                (Tables 9-12 to 9-33)
tables          rangeTabLPS, transIdxLPS (Tables 9-44, 9-45), scans (Tables
                8-12, 8-13), 8x8 significance maps (Table 9-43), ctxIdxOffset
cabac           context initialization, arithmetic encoder with EncodeFlush,
                arithmetic decoder, bit writer and reader
syntax          binarization and ctxIdx derivation of every slice data element,
                shared by the encoder and the decoder
tokens          token words of the interface document, section 3
encoder         token stream to NAL units, stream words, counts and trace
packer          start code, emulation prevention, little-endian words
streams         SPS, PPS and slice headers, and their parser
decoder         NAL unit back to token words, driven by the syntax of clause 7.3
content         synthetic macroblock decisions of the generator
generate        test case files and the workload figures
pixels          designed streams with a predictable decoded picture
check           round trip and decoder checks
=============== ================================================================

12.2 Encoder conventions
------------------------

The encoder consumes tokens in stream order, as the block does. The choices
that the interface leaves open are given in the following table, and the bin
trace follows them.

================================= ==============================================
Case                              Model
================================= ==============================================
cabac_alignment_one_bit           ALIGN 1 at the slice's first MB token, so a
                                  PREPARE between the last HEADER and the first
                                  MB comes before it in the trace
HEADER token                      one RAW item with the token's bit count
I_PCM samples                     one RAW item of 64 bits for each sample word
PREPARE                           a PREPARE item at its place in the token order
mb_skip_flag context in MBAFF     flag inferred from the left, then the upper
                                  pair of the same slice, else frame, until the
                                  pair codes its own flag
field bit of a pair with both     must equal the inferred flag, or the encoder
macroblocks skipped               stops with an error
================================= ==============================================

12.3 Test cases
---------------

``python3 model/generate.py`` writes the cases of the following table into
tests/cases. Seeds are fixed, so the files are reproducible, and
``python3 model/generate.py --check`` regenerates them into a temporary folder
and fails on any difference. Each case is built from one stream per camera.
Pictures that only provide references, or that fill a picture around a short
slice, are coded by the model for the decoder check but are not part of the
case.

=========== ====== ======== ====== ===========================================
Case        Slices MBs      Bytes  Contents
=========== ====== ======== ====== ===========================================
smoke       2      16       237    I slice, then P slice, 8 macroblocks each,
                                   PicWidthInMbs 120
workload    6      1,920    17,894 I frame, P MBAFF frame, B frame, B MBAFF
                                   frame, 1,920 by 64 samples each, each next
                                   PREPARE right after SLICE and HEADER
field       7      192      5,727  I, P and B field pictures, PicWidthInMbs 16,
                                   I_PCM, 8x8 transform, extreme levels and mvd,
                                   a level at scan position 57 in the 8x8 blocks
                                   of the last slice
slices      21     208      2,465  slices of 2 to 11 macroblocks with mixed
                                   types and SliceQPY 0 to 51, frame and MBAFF,
                                   a PPS without the 8x8 transform, PREPARE
                                   early, inside a macroblock, late, missing,
                                   repeated and mismatched
pcm         5      80       6,635  I_PCM in I and P slices, frame and MBAFF,
                                   samples with 0x000000 to 0x000003 patterns
=========== ====== ======== ====== ===========================================

The m,n tables of every case are the standard's. Contexts 11 to 59 of the I
table are zero because I slices never use them.

12.4 Workload figures
---------------------

The figures in the following table are printed by
``python3 model/generate.py workload``. Bits count whole packets, start codes
and slice headers included. The coding rate counts cycles that each take up to
two regular bins, followed by up to BYPASS_BINS bypass bins or one terminate
bin, in coding order, with no other stall.

=============================== ==========================
Figure                          Value
=============================== ==========================
bits per macroblock             74.6
bins per macroblock             80.8
regular, bypass, terminate      85.2%, 13.7%, 1.0%
input words per macroblock      15.9
bins per cycle, BYPASS_BINS 2   2.074 (74,767 cycles)
bins per cycle, BYPASS_BINS 4   2.094 (74,073 cycles)
bins per cycle, BYPASS_BINS 8   2.104 (73,712 cycles)
=============================== ==========================

Regular bins set the rate, so BYPASS_BINS changes it by about 1.5% between 2
and 8.

12.5 Model checks
-----------------

``python3 model/check.py`` runs the checks of the following table, prints one
line for each and exits with 1 when any fails. A check that cannot run, such as
a decoder run without ffmpeg, fails.

=================== ============================================================
Check               Pass condition
=================== ============================================================
reproduces .out     the encoder gives the case's stream words from its tokens
round trip          the decoder parses every packet, with its trailing bits, back
                    to the case's tokens without PREPARE
ffmpeg              the camera stream, with SPS, PPS and every slice, decodes
                    with ``-xerror -err_detect explode`` and no message, into
                    the expected number of frames
mb_type map         the ``-debug mb_type`` map of ffprobe, from the same
                    packages, gives every macroblock the type, partition and
                    field flag of its tokens
pixels              designed frame, field and MBAFF streams decode to the
                    expected samples
=================== ============================================================

The designed streams start with an IDR picture of I_PCM macroblocks with known
samples. It is followed by a P frame, or a P field pair, of P_L0_16x16 and
P_Skip macroblocks with zero motion, where every coded 8x8 quadrant holds one
coefficient at a chosen zigzag position, in a 4x4 or an 8x8 block. The
expected picture is computed with the inverse transforms and flat scaling of
clauses 8.5.12 and 8.5.13 at QP 28, so a scan or significance error that the
encoder and the decoder share cannot pass. The deblocking filter is disabled in
every stream.

The map is read from ffprobe, which demuxes and decodes in one thread. Read
from ffmpeg 7, whose demuxer runs in a thread of its own, about one run in
three lost map rows to log lines of that thread, and the check failed on a
correct stream; with ffprobe ten runs in a row passed, and an expected map
that took every P_Skip for P_L0_16x16 failed the map of nine streams, all but
camera 0 of the workload, which has no P slice.

The checks were seen to fail on wrong input. A copy of the workload case with
one bit flipped in the second packet failed four checks (the .out
reproduction, the round trip at the stop bit, ffmpeg and the map of camera 0).
A field scan with two positions swapped failed the field and MBAFF pixel checks
only. A model that inferred every skipped pair as frame failed ffmpeg and the
maps of both MBAFF cameras.

12.6 Limits
-----------

The model codes 4:2:0 8-bit video with cabac_init_idc 0 only. The generator
never uses intra modes that read the top-left sample (Intra_4x4 and
Intra_8x8 modes 4 to 6, and the plane modes), and its mvd values follow a
synthetic motion field through an approximate predictor, so decoded motion is
not the field itself. B slices use spatial direct prediction. The ffmpeg checks
take ffmpeg as the arbiter, so an error in an m,n value that ffmpeg's own table
shares would pass them. The m,n values and rangeTabLPS were transcribed from
the tables held in the installed decoder library, because the standard's text
was not at hand, and were not compared with the standard's printed tables. The
state transitions, scans and 8x8 significance maps were typed separately and
agree with that library.

13 Spare cells and ECO
======================

The spare cells of section 6.7 take 960 of the 51,201 placed cells, 1.9% (run 014). A
metal-only change on them was rehearsed for the records of releases 1.1 and
1.2, on a copy of the routed database, and release 1.3 carries it (section
15). The change, its patch, bench,
layout script, proof and sign-off are described in the ECO notes, "Lyssa-CABAC
ECO: CONFIG Error Flag", and built by ``make eco``. The patch adds a sticky
flag of refused AXI4-Lite accesses at CONFIG bit 31, which the release
testbench does not compare and the ECO's own bench does, so its effect reaches
the output ``s_axil_rdata[31]``, a compared point of the proof. It takes one
spare flop and four spare gates of one cluster. The results of run 014 are
given in the following table.

=================================== ==============================================
Step                                Result (run 014)
=================================== ==============================================
spares taken                        spare_41: dfrtp_2 (flag), nor2_2, inv_2,
                                    nand2_2, mux2_2; 955 of 960 left
nets routed again                   12, no antenna fault on them
proof against the patched RTL       equivalent, spares let off by name
proof with the mux's data inputs    not equivalent, as it must be
swapped
ECO bench                           passes on the patched RTL and on the routed
                                    ECO netlist, fails on the unpatched RTL
sign-off of lyssa_cabac-eco         SIGNOFF PASS, 30 checks; frozen base
                                    layers, pins and outline: 0 changes each
setup and hold slack                +0.556 ns ss, +0.127 ns ff (release
                                    +0.557, +0.127)
=================================== ==============================================


14 Speed grades
===============

Release 1.2 signs one layout off at two speed grades: the 75 MHz grade of
the earlier releases and an 83 MHz grade with a core clock of 12.0 ns. Both
grades have the same function, ports, pin order, outline, SRAMs, modes and
clock names, and both judge the same GDS.

14.1 Constraints and configurations
-----------------------------------

The mission-mode constraints of both grades come from one body,
``constraints/lyssa_cabac_func_common.sdc``, which stops with an error unless
a grade's file has set its two periods. Each grade's file sets the periods
and sources the body, so the grades cannot drift apart; the shift mode's SDC
is shared. The grades are listed in the following table.

=============== ================================ ================================
Item            75 MHz grade                     83 MHz grade
=============== ================================ ================================
mission SDC     ``lyssa_cabac_func.sdc``         ``lyssa_cabac_83mhz_func.sdc``
clk, axil_clk   13.333 ns, 26.666 ns             12.0 ns, 24.0 ns
shift mode      40 ns on both clocks             40 ns on both clocks
design file     ``design.json``                  ``designs/lyssa_cabac_83mhz.json``
sign-off        ``signoff/lyssa_cabac.toml``     ``signoff/lyssa_cabac_83mhz.toml``
limits          ``lyssa_cabac.limits.toml``      ``lyssa_cabac_83mhz.limits.toml``
SRAM power, IR  4 mW a macro                     4.5 mW a macro
=============== ================================ ================================

The port budgets are absolute times in the common body and stay at 5.3 ns
on ``syn_*``, 6.7 ns on ``m_axis_*`` and 13.3 ns on ``s_axil_*`` at both
grades, because the partners' clock to output and the chip's wiring do not
get faster with the block's clock. Budgets scaled with the period would let
the block pass alone and fail in the chip. The scan ports keep 25% of their
clock's period, and the reset bounds, the uncertainties and the derates are
those of section 9.

The 83 MHz design file is generated from ``design.json`` by
``scripts/grade_design.py`` (``make grade-designs``): it changes the clock
periods and the flow's SDC and nothing else. CI's step ``grades`` compares
the committed copy with a fresh one and fails on any difference. The
sign-off command simulates the power workload at each design file's period,
so the 83 MHz grade's power is judged on activity at 12.0 ns, and its
activity step runs the bench with ``+period_ns=12``.

The layout is built to the 83 MHz constraints (the flow reads a flattened
copy of that SDC, written by ``scripts/sdc_flat.py``). ``make signoff`` runs
both sign-off configurations on the one GDS, and the clock report, the
derated timing of the mission mode and the SRAM margin at each grade's SDC.

14.2 RTL changes
----------------

Release 1.1 met 13.333 ns with 0.557 ns to spare, and its sign-off report
gave 209 endpoints under 1.333 ns of slack. The worst group, 72 endpoints at
-0.78 ns at 12.0 ns, ran from ``m_axis_tready`` through the output queue's
pop into its load enables and the clock gates of entries 1 and 3. That is the
one RTL change of the release: the output stage takes the skid register of
section 2.4.4, so that ``m_axis_tready`` reaches the head's load and select,
the head and skid valid flops and the transfer counters (43 endpoints,
release 1.1: 197), and no clock gate's enable. The skid keeps AXI4-Stream's
rules where a plain registered ready would break them: with a registered
ready the FIFO would pop a word that the sink had not taken, show a
transferred word again with ``tvalid`` high, or drop ``tvalid`` before its
handshake. The change was proved equal from the RTL to the synthesized
netlist, passes the locked bench, the extra bench and the unit benches, and
the output FIFO has a unit bench of its own (section 11.5). The workload
still codes 1.919 bins a cycle.

The other groups of that report were not changed: the initializer's
multiply, the context head decode, the binarizer's emit to pack step, the
window gates' enables and the coder's head. At 12.0 ns the routed layout
meets them all, by sizing alone, and no timing report gives a reason to
change them. Their slack on the release layout is listed in section 14.4.
No multicycle or false path was added.

14.3 Clock tree
---------------

The tree of release 1.1 met its targets by padding: whole clkbuf_8 steps
ahead of the taps, clkbuf_2 pads ahead of the clock gates, and nine clkbuf_8
ahead of the ``axil_clk`` tap. Release 1.2 keeps the separate gated branches
of section 7.2, which bring the gated flops to the free flops' arrival by
construction; a gate fed from its cluster's own tree lands its flops 0.38 to
0.49 ns after the cluster's free flops. It changes how the delay is built:

- Each tap's delay is chosen in whole steps of 0.3 ns as in release 1.1,
  jointly for the least spread, and then built from one clkbuf_8 end buffer
  and the kit's clock delay cells (clkdlybuf4s50_2, clkdlybuf4s25_2,
  clkdlybuf4s15_2, clkbuf_2), each step taking the longest cell that does not
  pass the delay left. No delay cell drives a tap's large inverter.
- A padding cell, at a gate or at a tap, that brings the arrival less than
  0.04 ns nearer is taken out again.
- A gated branch whose flops arrive more than 0.2 ns after its tap's gates'
  mean takes sdlclkp_4 and drive 8 in its repeaters (section 7.3).
- A tree repeater whose slow-corner output slew is over 0.6 ns takes the
  next drive of its family before the balance. One clkbuf_4 drove 0.167 pF
  across the window, and its nine flops came 0.06 ns after the rest of the
  tree; three repeaters take a larger drive.
- The padding cells of a tap stand in one row in their chain order from the
  feed, so that no link of the trunk crosses rows on met2 (section 7.2).

The clock report now extracts the routed layout with the kit's max rules for
the slow corner, as the hand-off views do, in place of the flow platform's
rules, which read 0.13 to 0.16 ns lower. The tree before (release 1.1, the
layout of commit 4b68f04 rebuilt) and after (release 1.2, run 016) is
compared in the following table.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
cells ahead of the clk taps         27 clkbuf_8           13 clkbuf_8, 4
                                                          clkdlybuf4s25_2, 4
                                                          clkbuf_2
cells ahead of the axil_clk tap     9 clkbuf_8            1 clkbuf_8, 2
                                                          clkdlybuf4s50_2
gate pads                           118 clkbuf_2          37 clkbuf_2
balance and pad cells in all        154                   61
tree repeaters (tree builder)       1,558                 1,561
hold repair cells                   1,447                 1,753
trunk of clk, met3 and met4         12,680 um, 10,227 um  12,370 um, 10,167 um
trunk of axil_clk, met3 and met4    634 um, 194 um        656 um, 143 um
clock network power, 75 MHz         13.32 mW              13.01 mW
clock network power, 83 MHz         not judged            14.46 mW
insertion, platform rules           3.433 ns              3.288 ns
skew, platform rules                0.655 ns              0.576 ns
insertion, kit max rules            3.565 ns              3.443 ns
skew, kit max rules                 0.660 ns              0.634 ns
=================================== ===================== =====================

The clock network power is the sign-off power check's instance power of the
trunks, balance cells, gate pads, tree repeaters, SRAM clock drivers and
clock gates, summed by ``scripts/clock_power.py``; the flops' clock pins are
counted in the flops. The release 1.1 figures come from its layout rebuilt
from commit 4b68f04 and judged by the same power check and clock report.
Under the kit's max rules the release 1.1 layout is over the insertion target
(3.565 ns), which the platform's rules had hidden.

The padding fell from 154 cells to 61, but hold repair grew rather than
fell. With the release 1.1 tree and flow, the 12.0 ns constraints alone took
hold repair from 1,447 cells to 1,677 (run 015, layout A), and the release
1.2 tree adds about 75 more. The cause was not traced path by path; two
readings fit the figures and neither was tested: setup repair at 12.0 ns
sizes up logic, whose shorter paths then miss hold against the gated
branches' spread, and fewer gate pads leave a tap's gated branches up to
0.04 ns further apart. The hold repair stays an open item.

14.4 Timing
-----------

The sign-off command's slack on the release layout (run 016) is listed in
the following table, at ss for setup and ff for hold, in both modes.

=============================== ================ ================
Figure                          75 MHz           83 MHz
=============================== ================ ================
setup, ss, func                 +0.744 ns        +0.231 ns
setup, ss, shift                +0.744 ns        +0.744 ns
hold, ff, both modes            +0.100 ns        +0.100 ns
own derated setup, ss, func     +0.753 ns        +0.225 ns
own derated hold, ff            +0.128 ns        +0.128 ns
=============================== ================ ================

At 75 MHz the worst setup endpoint in both modes is the ``rst_n`` bound of
5.0 ns into the core reset synchronizer, which counts from the mean clock
arrival and so does not move with the period. At 12.0 ns the worst endpoints
are those of the groups that the release 1.1 report named, all met by sizing:
``m_axis_tready`` into the head's tag +0.231 ns (the port budget of 6.7 ns
leaves the block 5.3 ns less its clock arrival), the binarizer's element
word into its operation register +0.258 ns, the context head into stage 1
+0.267 ns, the emit queue into the pack stage +0.281 ns, the coder's head
into its range +0.295 ns, the initializer's multiply +0.382 ns and the
output skid into the FIFO's word count +0.390 ns. The own derated report,
which adds aging on the clock cells for hold and extracts with the kit's
rules, gives +0.225 ns at 12.0 ns from the same stream port.

The SRAM margin at 12.0 ns is an estimate on the typical-only views, as in
section 9.6: the least factor is 8.36 for the read data of the 32x512
macros (9.80 at 13.333 ns), against the kit's delay ratio of 1.92. It is
a stated risk, not a pass.

14.5 Power
----------

Logic power is the sign-off command's power less its macro power, on the
workload simulated at each grade's period. The target at 83 MHz is 39.9 mW,
release 1.1's 35.89 mW scaled with the clock, so that the energy a cycle is
no worse than release 1.1's; the new registers and upsizing are to be paid
for in the tree. The figures of run 016 are listed in the following table.

=============================== ================ ================
Figure                          75 MHz           83 MHz
=============================== ================ ================
power                           95.21 mW         106.22 mW
macro power                     60.07 mW         67.17 mW
logic power                     35.15 mW         39.05 mW
logic power target              38.4 mW          39.9 mW
clock network power             13.01 mW         14.46 mW
static IR drop                  0.127%           0.141%
=============================== ================ ================

14.6 ECO at both grades
-----------------------

``make eco`` signs its metal-only variant off at both grades, under
``signoff/lyssa_cabac_eco.toml`` and ``signoff/lyssa_cabac_83mhz_eco.toml``,
with the same ``[frozen]`` table, so that a spare-cell fix that breaks 12.0 ns
fails. The 83 MHz variant's design file is made by ``scripts/eco_design.py``
from the grade's design file, as the 75 MHz variant's is from
``design.json``.

On the release 1.2 base (run 016) the ECO was built, proved and simulated,
but neither variant signed off. The results are given in the following
table.

=================================== ==============================================
Step                                Result (run 016)
=================================== ==============================================
spares taken                        spare_40: dfrtp_2 (flag), nor2_2, inv_2,
                                    nand2_2, mux2_2; 940 of 945 left
nets routed again                   12, no antenna fault on them
proof against the patched RTL       equivalent, spares let off by name
proof with the mux's data inputs    not equivalent, as it must be
swapped
ECO bench                           passes on the patched RTL and on the routed
                                    ECO netlist, fails on the unpatched RTL
frozen base layers, pins, outline   0 changes (sign-off frozen, both variants)
setup and hold slack                +0.742 ns at 13.333 ns and +0.229 ns at 12.0
                                    ns, ss; +0.100 ns ff
sign-off of lyssa_cabac-eco         SIGNOFF FAIL: electrical and record;
                                    SIGNOFF OPEN with the slew in
                                    ``signoff/pending``, 29 passed
sign-off of lyssa_cabac_83mhz-eco   the same
=================================== ==============================================

The electrical check fails in both variants on one net: the CONFIG read
select, driven by a nor3b_2 of the base, now runs 208 um to the spare mux of
the nearest cluster, and its rising slew at the slow corner is 1.274 ns
against the SDC's 1.0 ns at the driver, at the a221o of the base and at the
mux. The net carries 41.6 fF of wire with the kit's max rules. No cluster
lies nearer to that driver (the next are 242 and 244 um away), and a
metal-only change cannot resize the driver or add a buffer beside it.
Routing the net at twice and four times the least spacing on met2 to met4
brought 1.150 ns and 1.197 ns, so that was not kept. A trial base with
spare clusters at a pitch of 200 um in place of 300 um (113 clusters and
1,695 spare cells in place of 63 and 945) brought the nearest mux to 99.5
um of the ECO's loads and the net to 32.4 fF, and still left 1.046 ns, so
no spare density that the cell count can afford meets the limit from this
driver. In release 1.1 the ECO
signed off on its own base (run 014); the base of release 1.2 was placed
anew, and the spare clusters' reach of 250 um (218 um reached) does not bound
the wire that a weak driver of the base may have to take under the 1.0 ns
slew limit. The record
check failed because the ECO's figures of release 1.1 stood in the record.
The slew of both variants is listed in ``signoff/pending``, with which both
sign-off runs, made again with ``--record``, end SIGNOFF OPEN with 29 checks
passed and write the ECO's figures of release 1.2 to the record. Release
1.3 maps the ECO again at the cause, so that no long wire hangs on a weak
driver of the base (section 15).

15 Release 1.3: the CONFIG flag ECO
===================================

Release 1.3 is the release 1.2 layout with the CONFIG flag of the ECO notes
carried in metal and via layers alone. Its base layers are those of release
1.2, fixed as a mask set is, and it is signed off at both grades as the
variants ``lyssa_cabac-eco`` and ``lyssa_cabac_83mhz-eco`` of the block.

15.1 Base
---------

The base is the routed layout of release 1.2, built by ``make`` from the same
RTL, constraints, design files, flow settings and scripts. The router's
result depends on its thread count, so ``make eco`` and ``make signoff`` build
the base at eight threads, the release's count, whatever ``THREADS`` the ECO's
own steps use. No file that builds the base changed after commit 82640b5; the
run record lists the diff on those paths. The MD5 sum of the routed DEF that
the ECO starts from is 55f1540bb408d7d795d6d80fb7deb05a in run 017 and in the release 1.2 build of
run 016, so the ECO lies on the release's mask set.

``scripts/eco_nets.py`` compares the ECO's DEF with its base statement by
statement. Components, pins and supply nets are equal in run 017, so no spare,
tie, decap, diode or fill cell was added, moved or resized, and no base cell
was resized. 16 nets differ, nine changed and seven new, each of them in the
layout script's list of touched nets.

Since release 1.6 the same script runs on the base with the clock repair
of section 18, whose DEF MD5 is 42548110f1c91b445aa6b03f09175dd9 (run
025); it takes the same spare cells and changes the same 16 nets there.

15.2 Mapping
------------

The release 1.2 mapping took the mux select from the CONFIG read select of
the base, a nor3b_2 that drives the a221o of ``s_axil_rdata[1]`` 35 um away.
The nearest spare cluster stands 125 um north of it, at the top edge of the
core, so the net gained 208 um of wire and rose in 1.274 ns at the slow
corner. A nor3b_2 pulls up through three p-channel devices in series; its
table reaches 1.0 ns at 35.7 fF. The release 1.3 mapping builds the select
again in two spare gates of that cluster from the nor3b's three inputs, whose
inv_1, nand2_1 and inv_1 drivers reach 1.0 ns at 81.7, 62.9 and 81.7 fF. The
ECO notes give the mapping, the clock leaf and the figures of both mappings.
The touched data nets and the clock leaf are given in the following table,
for run 017 at the slow corner. The layout tool's figures come from its own
extraction with the kit's max rules (``eco_nets.rpt``); the last column times
the same nets with the slow-corner SPEF of the ``lyssa_cabac-eco`` sign-off
run. Sign-off's electrical check found no pin over its limit.

============================ ========= ======== ======= ============ ============
Net                          Driver    Wire um  Load fF Slew, layout Slew, sign-
                                                        tool, ns     off SPEF, ns
============================ ========= ======== ======= ============ ============
``_07932_`` (nor3b input A)  inv_1     210.1    49.5    0.610        0.661
``_07958_`` (nor3b input B)  nand2_1   204.1    43.6    0.688        0.707
``_07959_`` (nor3b C_N)      inv_1     196.8    39.6    0.491        0.513
``_07993_`` (old data)       a22o_1    141.7    22.2    0.352        0.369
``s_axil_bresp[1]``          sdfrtp_1  94.5     29.5    0.399        0.360
``s_axil_rresp[1]``          sdfrtp_1  78.6     26.4    0.360        0.328
``eco_error_seen`` (flag)    dfrtp_2   39.5     14.4    0.150        0.142
``eco_config_31`` (mux out)  mux2_2    40.5     9.3     0.122        0.119
axil_clk leaf 5 (limit 0.5)  clkinv_16 337.4    122.5   0.141        0.130
============================ ========= ======== ======= ============ ============

The nor3b's own net (``_07962_``) carries its base load again and reads
0.340 ns with the sign-off SPEF, against 1.274 ns in run 016.

15.3 Results
------------

The results of run 017 are given in the following table. The setup and hold
figures of the new paths come from ``scripts/eco_paths.tcl`` with the derated
timing's parasitics and derates.

=================================== ============================= =============================
Step or figure                      75 MHz (``lyssa_cabac-eco``)  83 MHz (``lyssa_cabac_83mhz-eco``)
=================================== ============================= =============================
sign-off verdict                    SIGNOFF PASS, 30 checks       SIGNOFF PASS, 30 checks
frozen base layers, pins, outline   0 changes each                0 changes each
cells added, moved, resized         none, and none removed; 16    the same
                                    nets routed again
spares taken                        spare_40: dfrtp_2, 2 nor2_2,  the same
                                    inv_2, 2 nand2_2, mux2_2;
                                    938 of 945 left
setup slack, ss, func and shift     +0.741 ns, +0.741 ns          +0.229 ns, +0.741 ns
hold slack, ff                      +0.100 ns                     +0.100 ns
flag D input, setup ss / hold ff    +24.478 / +0.265 ns           +21.812 / +0.265 ns
flag reset, recovery / removal      +24.727 / +0.247 ns           +22.061 / +0.247 ns
mux into ``s_axil_rdata[31]``       +6.243 / +0.389 ns            +4.910 / +0.389 ns
flag clock arrival, ss              2.955 ns (axil_clk sinks      the same
                                    2.931 to 2.975 ns)
axil_clk leaf 5 load                120.0 fF before, 122.5 fF     the same
                                    after (layout tool)
derated setup, hold, own            +0.752, +0.128 ns             +0.225, +0.128 ns
derated shift, own                  +0.752, +0.128 ns             the same
clock report, own                   3.443 ns, skew 0.634 ns       the same
trunk rule, both clocks             none off the rule             the same
scan shift, routed ECO netlist      8 of 8 chains                 the same
proof against the patched RTL       equivalent                    the same
proof, mux inputs swapped           not equivalent                the same
ECO bench                           passes on the patched RTL and the same
                                    the routed netlist, fails on
                                    the unpatched RTL
power, IR drop                      95.22 mW, 0.127%              106.23 mW, 0.142%
hand-off views read back            10 of 10 items pass           10 of 10 items pass
=================================== ============================= =============================

The flag's paths run on axil_clk, at half the core clock, so their setup
slack is large; their hold slack at the fast corner is above the block's
+0.100 ns. The flag adds one sink to leaf 5 and arrives inside the spread of
the other axil_clk flops, so the insertion and skew of the base stand.

15.4 Hold repair by path class
------------------------------

The hold repair of release 1.2 carries 1,753 cells against 1,448 in the
rebuilt release 1.1 layout, which earlier counts gave as 1,447. Each cell was
classed by the launch and capture of the worst hold path through it, at the
fast corner with placement parasitics and the flow's own resolved SDC, by
``make hold-classes`` (run 017). A reading by hand with the routed SPEF in
place of the estimate left 1,736 of 1,753 cells in the same class. The
classes are
given in the following table, with the mean clock arrival difference
(capture late less launch early, with the common-path credit) and the mean
path delay before repair, which leaves out the hold cells' own delay and is
an estimate.

======================== ======= ======= ============ ============ ============ ============
Class                    1.1     1.2     Arrival      Arrival      Path before  Path before
                         cells   cells   diff., 1.1   diff., 1.2   repair, 1.1  repair, 1.2
======================== ======= ======= ============ ============ ============ ============
across taps              897     1,204   0.237 ns     0.199 ns     0.309 ns     0.302 ns
scan shift               194     204     0.208 ns     0.212 ns     0.279 ns     0.290 ns
gated to gated, one tap  136     117     0.095 ns     0.147 ns     0.223 ns     0.293 ns
to output port           0       79      -            0.171 ns     -            0.338 ns
across clocks            75      58      0.312 ns     0.288 ns     0.322 ns     0.336 ns
from input port          87      56      0.304 ns     0.273 ns     0.347 ns     0.355 ns
SRAM launch or capture   56      31      0.205 ns     0.173 ns     0.331 ns     0.214 ns
free to free, one tap    3       4       0.051 ns     0.044 ns     0.231 ns     0.229 ns
total                    1,448   1,753
======================== ======= ======= ============ ============ ============ ============

Across taps, 472 of the release 1.2 cells lie on paths from a free to a gated
branch, 300 from a gated to a free branch and 432 between gated branches of
different taps (271, 408 and 218 in release 1.1).

No class is free to gated or gated to free within one tap, since a free tap
drives no clock gate and a bank tap drives only gates; those paths fall
under the taps that they cross. The class that grew is the one across taps,
by 307 cells, and a class to output ports appeared with 79. The arrival
difference across taps fell from 0.237 to 0.199 ns, so no tap arrives later
than before. That difference is almost all derate: the early and late
derates act on about 1.3 ns of clock path that launch and capture do not
share, since the gated roots hang on the pin's net and share nothing below it
with a free tap or another root (1,083 of the 1,204 cells get no common-path
credit). The growth comes from more short transfers whose ends sit under
different taps. The trunk script joins each bank gate to the nearest
cluster centre, and those centres moved with the new placement, so that
four wide transfers which stayed inside one bank tap in release 1.1
(``entry_map`` to ``el_map``, ``entry_word`` to ``el_word``, ``operand_data``
through ``record_tail``, ``cur_mvd`` to ``top_right``) now cross two, with 310
cells against 90. The output class comes from the skid register of section
14.2: ``head_data`` sits on free tap 1 and is timed against a window flop on a
gated branch as the port's reference, with only the pin's net in common. The
12.0 ns constraints cannot be told apart from the flow's changes in these
figures, since the period enters no hold check; they act only through
placement and sizing. The repair after global routing began at a hold slack
of +0.023 ns and added 815 cells to reach its 0.15 ns margin. The
common-path, transfer and slack figures of this paragraph come from a
reading by hand of the same paths in run 017; the target writes the table
and the split by stage alone.

Three changes are expected to cut the hold repair of the next base; none
of them has been tried, and this release makes none: the gated roots branched from the free trunk below its
hub, which would credit back about 0.1 ns of derate on the paths across
taps; bank gates joined to taps by the register groups that they exchange
data with, rather than by distance alone, which would keep the four split
transfers inside one tap; and the margin of the repair after global routing
set against the sign-off hold slack (+0.100 ns) rather than 0.15 ns.

15.5 ECO rules of the next base
-------------------------------

The release 1.2 base met the spare-cell rule of section 6.7, every logic cell
within 250 um of a cluster, and its ECO still missed the slew limit, because
distance alone does not bound a slew. The trial base of section 14.6 put the
mux 99.5 um from the ECO's loads and still rose in 1.046 ns. The next base
follows three rules.

Drive. Each base net that an ECO is likely to tap must meet 1.0 ns at the slow
corner with the kit's max rules, carrying its base load plus the wire to the
farthest cell of its nearest cluster at 0.19 fF/um and one spare input pin.
Those nets are the register block's flop outputs, the decode within three
gates of its flops' data and enable pins, and the control state of the units
(flops named for state, valid or busy). ``make eco-reach`` judges a base
against the rule. On the release 1.2 base (run 017) it gives the figures of
the following table.

=========================================== ====== ===========
Nets                                        Count  Over 1.0 ns
=========================================== ====== ===========
register half, flop outputs                 109    0
register half, decode                       366    22
core half of the register block, outputs    74     0
core half of the register block, decode     1,009  317
units' control state                        3,746  312
=========================================== ====== ===========

The CONFIG read select is among the 22 (1.478 ns by the rule, 1.274 ns as
routed to the nearer mux in run 016); the nor3b's inputs that the release 1.3
ECO taps are not.

The nets over the limit are driven by o21ai_0, nor2_1, nor3_1, nor3b, a21oi_1
and similar cells, whose tables reach 1.0 ns at 12 to 36 fF, with 150 to
240 um to the farthest cell of a cluster. Two measures would meet the rule,
and neither has been tried: a maximum capacitance of about 30 fF on the
register block's decode in synthesis and repair, or no cell weaker than
nand2_1 there.

Placement. The register block sits in the north-east corner, with the read
decode about 125 um south of the top edge. Clusters stand on a 300 um grid
and keep 60 um from the clock pins, which left the nearest one at the top
edge, beyond the block. The next base puts one cluster inside the register
block's outline, within 50 um of the read decode, in addition to the grid.

Cell mix. The release 1.3 ECO took seven of the cluster's fifteen cells,
both nand2 and both nor2 among them. A cluster for the register block holds
three nand2, three nor2, two inv, two mux2 and a buf_4 besides its flop,
so that a second register change and a repeater fit in it.


16 Release 1.4: the compact derivative
======================================

Release 1.4 adds a second level beside the released block: the compact
derivative ``lyssa_cabac_compact``, the function of release 1.3 in a square
outline for a second SoC slot, signed off at 75 MHz alone. Its top module is
``lyssa_cabac``, and its ports, modes, clocks, port budgets and limits are
those of the block at 75 MHz, with a die area of at most 4,320,000 um2. The
released design, the release 1.2 base with its release 1.3 ECO, is built
and signed off beside it unchanged: its routed DEF and database must come
out with the MD5 sums of run 016, and ``make signoff`` fails otherwise. The
derivative's settings are those of ``flow/compact.mk``, which takes the
block's and changes only those named in this section, and its hooks are
those of the block with branches that the base never enters. Every make
target takes ``LAYOUT=compact`` for the derivative, with its own build
folder.

16.1 Function and outline
-------------------------

The derivative's RTL is the frozen RTL with the ECO's patch of section 15
applied by make to a copy, so that CONFIG bit 31 (ERROR_SEEN) is an
ordinary flop: synthesized, swapped for its scan twin and stitched into the
``axil_clk`` chain (flop 128 of 184 in the placed layout of run 020). The locked
top-level bench, the locked extra bench and the locked ECO bench run on this
RTL in sign-off and on the routed netlist in ``make routed-bench``; the
synthesized, placed and routed netlists are proved equal to the patched RTL,
and mutants and coverage are judged on it. The netlist is synthesized to
the 75 MHz constraints, to which the layout is built.

The outline is a square sized at 60% starting utilization of that netlist,
by the definition of section 6.1: every instance counted at the floorplan,
flops at the size of their scan twins, one well tap for every 28 um of row
outside the macro halos, and the eight SRAMs. ``scripts/outline_size.py``
writes the following table from the synthesized netlist's cell report, and
the flow takes the die and core as fixed settings.

=============================== ============= ======================================
Item                            Area (um2)    Count
=============================== ============= ======================================
Standard cells, flops as scan   500,331       41,133 cells, 10,737 flops
Well taps                       33,040        estimate, one cell for every 28 um of
                                              row outside the macro halos
SRAMs                           1,926,125     8 macros
Total                           2,459,496
Core                            4,099,569     2,023.08 x 2,026.40 um, 60.0% used
Die                             4,195,000     2,048.17 x 2,048.17 um
=============================== ============= ======================================

The core lies 10.12 um inside the die to the west and 10.88 um to the south,
on the 0.46 um site and the 2.72 um row. The floorplan check reads 60.1% at
the floorplan, with the taps as placed. A netlist synthesized to 83 MHz
would size another die, and one without the flag a smaller one; the
derivative has neither.

16.2 Macros
-----------

In the SoC slot of the derivative, the mode-decision pipeline lies to the
north, the stream DMA to the east and the CPU interconnect to the west. The
macro places follow that data flow: syntax enters from the north into the
input stage and the binarizer, the stream leaves to the east from the
packer's FIFO, and the m,n tables are loaded through the register block
from the west. ``flow/compact_macros.tcl`` finds each SRAM by its instance
and places it by a rule, relative to the core, the pin spans and the macros
placed before it; no place is taken from the base's plan, and no macro
placer stands in. The places are listed in the following table, with the
lower left corner in die coordinates.

======================== ======== ================ ====== ==================== ==============================================
Instance                 Macro    Rule             Mirror Origin (um)          Reason
======================== ======== ================ ====== ==================== ==============================================
u_context.u_mn_i         32x512   west_south       R180   10.12, 10.88         m,n loads from the west; port 0 only, so
                                                                               flush with both edges, pins inwards
u_context.u_mn_pb        32x512   west_above       R180   10.12, 467.46        the other m,n table, a channel above
u_context.u_table1       8x1024   south_after      MX     733.70, 51.14        context tables beside the m,n tables that
                                                                               initialize them, on the south edge
u_context.u_table0       8x1024   southeast        MX     1,537.78, 51.14      the second table in the corner
u_packer.u_out_fifo      32x256   east_above       R0     1,513.40, 541.70     stream out to the east, beside its pins
u_input.u_coef_buffer    32x256   north_span       R0     414.92, 1,597.40     syntax in from the north, under the start of
                                                                               the syntax pins, out of the clock corner
u_binarizer.u_top_line0  32x512   northeast        R0     1,310.08, 1,578.36   the binarizer's top lines beside the syntax
                                                                               and the coefficient buffer
u_binarizer.u_top_line1  32x512   east_below       R0     1,310.08, 1,116.06   the second line a channel below the first
======================== ======== ================ ====== ==================== ==============================================

The mirrors are chosen as in section 6.2: no used pin on a core edge that a
macro touches, then the most pins facing inwards. A side near the core edge
is flush or a channel away, channels are 40 um at least, halos 10 um, and
every macro off the core edge stands on the 6.9 um tile rule of section
6.2. Every SRAM stands on an edge, so that the logic keeps one open field
in the middle: plans with the context tables floating in the middle
overflowed at their channel mouths (run 018, layouts A and B). The pocket
of 349 um between the two context tables on the south edge carries a soft
blockage, because logic placed there reached the middle only through the
pocket's mouth, which overflowed met4 along the tables' tops (layouts D and
E). The north-west fifth of the core is kept free of macros for the clock
entry. A plan that kept the base's west column, for pins that now enter
from the north, would put the top lines and the coefficient buffer far from
``syn_*`` and draw the coder's trunk across the die; the plan above has
none of that.

16.3 Pins
---------

Pins are grouped by interface and edge as listed in the following table.
Spans are shares of the die edge, counted from the west or from the south,
and stand in ``flow/compact.mk`` (``LYSSA_PIN_SPANS``), which the pin and
macro hooks and the floorplan check read.

========================================= ======= ====================== ======
Pins                                      Edge    Span                   Layer
========================================= ======= ====================== ======
clk, axil_clk, rst_n, axil_rst_n          north   westmost, in this      met2
                                                  order from 40.25 um
syn_valid, syn_ready, syn_data            north   0.20 to 0.60           met2
m_axis_*                                  east    0.46 to 0.54           met3
s_axil_*                                  west    0.55 to 0.85           met3
scan_en, scan_mode, scan_in, scan_out     west    0.45 to 0.52           met3
========================================= ======= ====================== ======

The clock entry pins stand 4.6 um apart. Signals route on met1 to met4,
clocks on met3 and met4, and the grid on met4 and met5, as in the block.
The stream pins lie in the 177 um between the FIFO and the lower top line.

16.4 Clock
----------

The clock trunk follows section 7 with five changes, each in a branch of the
block's hooks that the base does not enter.

- Roots are placed from the queried clock pins, in the top row under the
  north-west pins and inside the core. The gated roots step from the clk
  root towards the middle of the core, east here, so that none lands
  outside the core.
- A trunk run goes y first where that crosses less macro: x first, the
  runs to the taps beyond the north-east macros had their stages
  legalized off the macros and were routed on met1 and met2 round them
  (run 019, layout F).
- A gated run takes at least three stages, so that a gated tap near the
  pins is still fed two buffer levels from the pin, and a tap's balance
  cells stand beside its driver, not by its feed: by a feed 900 um away,
  the last cell's net ran through the corridor east of the FIFO on met1
  (layout G).
- A clock gate whose flops still come 0.5 ns after its tap's mean once its
  branch is upsized moves from its leaf onto the tap's own net, and the
  gate balance then brings it back to the mean. One gate moves: the
  binarizer's element word gate, whose 64 flops lie apart, came 0.66 ns
  late behind four levels of its tree and was the block's latest sink
  (layouts H to S). Moved at 0.2 ns, 55 gates loaded the taps' nets and
  every tap came later (layout K).
- After the taps are balanced, every clock driver whose earliest flop or
  SRAM clock pin lies more than 0.55 ns, on the placement estimate, before
  the latest flop takes delay cells beside it that bring it to the middle
  of that window. The balance alone left 0.80 to 0.96 ns (layouts H, I, L
  and M), since the input stage's small gates came early and the shortest
  balance cell beside a gate adds more than their difference.

The results of the routed layout of release 1.4 (run 020) are given in the
following table, beside release 1.2.

=============================== ============ ============ ============
Figure                          Release 1.2  Derivative   Limit
=============================== ============ ============ ============
insertion, ss, kit max rules    3.443 ns     3.213 ns     3.5 ns
skew, ss, kit max rules         0.634 ns     0.561 ns     0.7 ns
trunk rule, clk and axil_clk    met          met, 46 and  no segment
                                             7 nets       off the rule
gates moved onto their tap      none         1
skew-window cells               none         40, at 29
                                             of 891
                                             drivers
=============================== ============ ============ ============

The latest sink is a context window entry's valid flop, and the earliest a
binarizer flop at 2.652 ns.

16.5 Hold repair
----------------

Section 15.4 traced the hold repair of release 1.2 and named three changes
for the next base. The derivative makes two of them and a third of its own.

- Bank gates join taps by the register groups that they exchange data
  with. The trunk hook counts, for each pair of bank gates, the paths from
  the flops of one to the flops of the other within four gates, merges the
  pairs of eight paths or more in order of their paths while the merged
  gates stay within 500 um of their centre, and gives each merged set the
  cluster nearest its centre (78 of 100 bank gates joined, run 020).
- The margin of the repair after global routing is set against the
  sign-off hold slack, not taken as 0.15 ns. Release 1.2 repaired to
  0.15 ns and signed off at +0.100 ns, so routing and extraction took back
  0.05 ns; the derivative repairs to 0.10 ns. At 0.06 ns it took more hold
  cells, not fewer (run 019, layout U), so 0.10 ns stays.
- The repair after the tree works to no margin, and leaves the margin to
  the repair after global routing, whose parasitics are nearer sign-off's.
- The gated roots branched from the free trunk below its hub were not
  tried.

Shift paths are repaired in the same passes, since the flow's SDC leaves
``scan_en`` free. ``make hold-classes-compact`` classes the derivative's hold
cells beside release 1.2's in the following table (run 020).

======================== ======= ========== ============ ============
Class                    1.2     Derivative Arrival      Arrival
                         cells   cells      diff., 1.2   diff., deriv.
======================== ======= ========== ============ ============
across taps              1,204   701        0.199 ns     0.245 ns
scan shift               204     190        0.212 ns     0.226 ns
gated to gated, one tap  117     97         0.147 ns     0.104 ns
to output port           79      50         0.171 ns     0.087 ns
across clocks            58      92         0.288 ns     0.379 ns
from input port          56      169        0.273 ns     0.246 ns
SRAM launch or capture   31      59         0.173 ns     0.167 ns
free to free, one tap    4       7          0.044 ns     0.004 ns
total                    1,753   1,365
======================== ======= ========== ============ ============

Across taps, 213 of the derivative's cells lie on paths from a free to a
gated branch, 426 from a gated to a free branch and 62 between gated
branches of different taps (472, 300 and 432 in release 1.2). Of the 1,365
cells, 378 come from the repair after the tree and 987 from the repair
after global routing. The arrival differences are the mean of capture late
less launch early with the common-path credit, as in section 15.4.

The target of at most 1,300 hold-repair cells is missed: 1,365 cells, 388
fewer than release 1.2. Three layouts bore on it (run 019): layout R took
1,263 with the exchange join and both margins, but failed the clock report
and the drive rule; layout T, which moved the latest gate onto its tap and
met both, took 121 more across taps and 62 more from the input ports; and
the smaller margin of layout U took 1,505. The paths between gated branches
of different taps fell from 432 cells to 62, which is what the exchange
join was for; the paths from the register inputs grew, since the
derivative's ``s_axil_*`` pins stand on the west edge beside the register
block and its inputs reach their flops over short wires. Hold at the fast
corner is met in both modes: +0.082 ns at sign-off and +0.096 ns
with the aging derate.

16.6 Readiness for a metal-only ECO
-----------------------------------

The derivative carries the rules of section 15.5.

- Cell mix and placement. One cluster stands inside the register block,
  at the logic cell nearest the centre of its read decode (the cells within
  three gates of the read data flops' data pins), with three nand2, three
  nor2, two inv, two mux2, a buf_4, a diode_2, the flop and its tie cell.
  The floorplan check finds it 13.4 um from that centre, within 50 um. The
  300 um grid and the reach rule of section 6.7 hold elsewhere: 51 clusters,
  every logic cell within 218 um of one.
- Drive. The register half's nets that an ECO is likely to tap (flop
  outputs of ``u_regs.u_axil`` and the decode within three gates of their
  data and enable pins) are sized to the drive rule by the derivative's own
  repair settings (``flow/drive_rule.tcl``, ``scripts/drive_rule.py``):
  after placement on the placement estimate, and again after the repairs
  on the global routes, each driver over 0.85 ns takes the smallest drive
  of its cell that meets the rule; a hold delay cell takes a stronger delay
  cell or buffer with no less delay; and where no drive of a cell meets
  it, the strongest drive feeds a buffer that takes the loads. A cluster
  alone does not meet the rule: a write-decode o21ai_0 100 um from the
  cluster, with 34 fF, rises in 1.86 ns at ss, and the hold repair's delay
  cells on the register inputs reached 1.16 ns (run 019, layout H).

``make eco-reach-placed`` and ``make eco-reach-routed`` judge the rule on the
placed and on the routed database, and fail on any register-half net over
1.0 ns. The results of run 020 are given in the following table, with the
drivers that meeting the rule in the other groups would take.

=========================================== ============= ============= ========= ===========
Nets                                        Placed: count Routed: count Routed:   Routed:
                                            over 1.0 ns   over 1.0 ns   sized     area, um2
=========================================== ============= ============= ========= ===========
register half, flop outputs                 0 of 108      0 of 108      -         -
register half, decode                       0 of 330      0 of 370      -         -
core half of the register block, outputs    9 of 60       1 of 60       1         1.3
core half of the register block, decode     345 of 945    336 of 1,029  333       2,000.7
units' control state                        424 of 3,746  391 of 3,746  391       489.2
=========================================== ============= ============= ========= ===========

On the release 1.2 base the register half's decode had 22 of 366 nets over
(section 15.5). The register half's count grows from placement to routing
(330 to 370 nets) with the hold repair's cells and the rule's buffers. In
the core half, 333 of its 336 drivers over the rule would meet it at a
larger drive of their own cell, for 2,000.7 um2 (0.33% of the cell area),
and all 391 of the units' control state for 489.2 um2.

The core half and the units' control state are counted and not sized: the
drivers of their nets that a larger drive of their own cell brings within
the rule, and the area that this would add, are in the table's last
columns.

16.7 Results
------------

The sign-off figures of the derivative beside those of the release 1.2 base
at 75 MHz (run 020) are given in the following table.

=================================== ============================= =============================
Figure                              Derivative, 75 MHz            Release 1.2 base, 75 MHz
=================================== ============================= =============================
sign-off verdict                    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
setup slack, ss, func / shift       +0.636 / +1.054 ns            +0.744 / +0.744 ns
hold slack, ff, func / shift        +0.082 / +0.082 ns            +0.100 / +0.100 ns
derated setup, ss / hold, ff        +0.636 / +0.096 ns            +0.752 / +0.128 ns
power (logic, less 60.07 mW of      96.00 mW (35.93 mW)           95.21 mW (35.15 mW)
SRAMs)
clock power                         12.86 mW                      13.01 mW
static IR drop                      0.108%                        0.127%
placed cells                        50,324                        51,657
cell area, spares included          610,063 um2                   619,291 um2
wire length                         4,010,730 um                  3,888,556 um
die area, utilization as routed     4,195,000 um2, 62.7%          5,728,594 um2, 46.3%
clock insertion, skew (own report)  3.213 ns, 0.561 ns            3.443 ns, 0.634 ns
=================================== ============================= =============================

The logic power is 0.78 mW over release 1.2's, against the target of no
more: the derivative carries 3% more wire in a smaller die, since its nets
go round the SRAMs on the edges, and the switching power grew with it while
the clock power fell. No layout was built to cut it, and it stays open.
Setup is 0.108 ns below the base's at 75 MHz, which is built to 83 MHz.

16.8 Layout
-----------

.. image:: images/compact.png
   :width: 600

The picture shows the routed derivative of run 020, written by ``make
picture LAYOUT=compact``: macros in grey, cells colored by unit as in the
README's picture of the block.

17 Release 1.5: 3840x2160 frame pictures by a functional ECO
============================================================

Release 1.5 lets the block code one 3840x2160 camera at 30 frames a second
in place of four 1080p30 cameras. The macroblock rate stays about the same
(240 x 135 x 30 = 972,000 a second against 979,200), so the clocks, the
throughput target and the memories stay as they are. The change is a
functional ECO on the routed layout of release 1.3, signed off as
``lyssa_cabac-uhd`` at 75 MHz and ``lyssa_cabac_83mhz-uhd`` at 83 MHz. The
released layouts (the base, its flag ECO and the compact derivative) are
built and signed off beside it unchanged. Since release 1.6 the same steps
run on the flag ECO of the base with the clock repair (section 18.4), and
the figures of this section are those of runs 021 and 023 on release 1.3's
layout unless section 18.5 gives them again.

17.1 Function
-------------

Pictures of 32,400 macroblocks lie above Level 5's 22,080 and are coded at
Level 5.1, where H.264 Table A-4 requires frame_mbs_only_flag equal to 1.
The SLICE token widens PicWidthInMbs - 1 from bits 38:32 to 39:32 (0 to
239) and first_mb_in_slice from bits 28:16 to 30:16 (0 to 32,399), both into
bits that the earlier interface reserves (interface, section 3.4). No
register changes: ID, CONFIG with ERROR_SEEN, STATUS and the unmapped
addresses read as in release 1.3.

The top line holds 512 words of 64 bits in the two 32x512 macros. A frame
picture (MbaffFrameFlag 0 and field_pic_flag 0) keeps one record a column
and addresses it as in the first table below, so 240 columns take 480
words. MBAFF frames and field pictures keep the address of section 2.5.3
(second table), and stay at most 120 macroblocks wide.

======== ======== ============================================================
Field    Bits     Values, frame picture
======== ======== ============================================================
column   8:1      0 to 239
half     0        0 for record bits 63:0, 1 for record bits 123:64
======== ======== ============================================================

======== ======== ============================================================
Field    Bits     Values, MBAFF frame or field picture
======== ======== ============================================================
column   8:2      0 to 119
member   1        1 for the bottom macroblock of an MBAFF pair, else 0
half     0        0 for record bits 63:0, 1 for record bits 123:64
======== ======== ============================================================

The prefetch marks each read with the record half and pair member that it
loads. Release 1.3 took that mark from address bits 1:0, which in the frame
form hold the column's low bit: the read of column 1 would load the bottom
member and never complete. The mark is now formed by the address form that
the prefetch started with, which a flag beside the prefetch's column keeps,
so a read under way when a slice of the other form starts still completes
and loads the record that it was started for. Every count and comparison of
columns widens from 7 to 8 bits: the slice's width, the current column and
the next, the prefetch's column, and the count of units since the slice
started, which now stops at 255 so that the unit above is found at every
width up to 240. The division that finds the first column from
first_mb_in_slice takes 15 quotient steps in place of 13, which delays a
slice's first macroblock by two cycles.

A slice may now hold 32,400 macroblocks, and H.264 bounds a macroblock at
3,200 bits (128 + RawMbBits), so a slice carries at most 103.7 million
bits. The coder's run of outstanding 1s in the pending group (section
2.4.3) is bounded only by that, and is counted in 27 bits, which hold
134.2 million. No other count or bound of the block depends on the length
of a slice: the register block's counters count across slices and wrap
(interface, section 5.1).

A SLICE with MbaffFrameFlag or field_pic_flag set and PicWidthInMbs above
120 lies outside the interface. The record of column c then takes the place
of column c mod 128, so that in pictures over 128 wide two columns share a
record and the bins need not be the standard's; the slice still ends at its
END token with its NAL unit, no state of it is used by the next slice, and
the next slice is coded as the standard says.

17.2 Patch
----------

``rtl/`` stays frozen. The change is the patch ``eco/uhd.patch`` to
``lyssa_binarizer_front.sv`` and ``lyssa_coder_bits.sv``, which make
applies to a copy of the RTL after the CONFIG flag patch of section 15
(``build/uhd/rtl``). The sign-off command elaborates the top at its
defaults, so the change is in the RTL's text and not in a parameter. It
adds 9 flip-flops: bit 7 of the slice width, of the column, of the unit
count and of the prefetch column, bits 14:13 of the division's remainder,
the prefetch's address form, and bits 26:25 of the coder's run.

17.3 Logic patch
----------------

No tool computes the patch. The logic that differs from release 1.3 is
written as two modules, ``eco/uhd_logic.sv`` for the binarizer's front
stage and ``eco/uhd_run_logic.sv`` for the coder's run, whose inputs are nets of the
release 1.3 layout (flop outputs for the most part) and whose outputs take
over the points that the patch changes. Each is synthesized alone with the
block's library and bars against a virtual clock of 7.0 ns, with the
division's enable load and the late prefetch start at its ports, and the
twice-patched RTL is synthesized whole for sign-off's proof. The points,
given in the following table, are the widened counters and comparisons,
the address multiplexers, the read tag and the division.

=========================== ============================================================
Point                       Change in the layout
=========================== ============================================================
unit above available        the loads of release 1.3's 7-bit compare move to a gate
                            that decides on bit 7 ahead of it, so the stall path keeps
                            release 1.3's compare (finding N6)
unit to the left available  loads move to an 8-bit test of the column and unit count
column against width        loads move to an 8-bit compare, which also makes the next
                            column's bits 6:0 wrap at the 8-bit width
prefetch column against the loads move to 8-bit compares, which feed the stall, the
current and next column     stale mark and the prefetch start
unit count                  the D pins of bits 6:0 take an 8-bit count that stops at 255
read and write addresses    the D pins of address bits 8:1 take the frame or MBAFF form
read tag                    the D pin of the tag's member bit takes the address form
division                    the D and enable pins of the remainder take a 15-bit
                            subtract of the 9-bit width shifted by up to 14; the step
                            counter starts at 14
run against the step        the loads of release 1.3's compare of run bits 24:0 with 32
                            move to a gate that adds bits 26:25, so the long-run and
                            stall terms behind it follow
run bits 26:25              count up on a carry out of bit 24 as the run grows (bits
                            24:5 all 1 and bits 4:0 plus the shift over 31), down on
                            a borrow as a long run leaves (bits 24:5 all 0), and
                            clear when a new group starts, on a record load of bins
                            with release 1.3's long-run and keep terms
new flops                   bit 7 of the width, column, unit count and prefetch column,
                            the prefetch's address form, remainder bits 14:13 and run
                            bits 26:25
=========================== ============================================================

``scripts/uhd_logic.py`` finds each point in the netlist of the start by
simulation: every net's value over 16,384 random states of the flops is
compared with release 1.3's function of the point, and a match must rest
on the point's own registers alone, so that a rare control term cannot
hide behind random states. The run's bits are drawn with random lengths,
since a run of random bits is almost never within the step, and the
record load is the enable of the record clock gate. Each point must match one net that no buffer or
inverter of another match drives, and the script stops otherwise. The two
load enables that the new flops share with their siblings (the slice load
and the column load) are found as the nets that make each sibling's next
state equal to its RTL function over twelve further rounds of random
states. The script then lists the changes (nets, added cells and their
pins, moved loads, reconnected flop pins) and removes every start cell
whose outputs reach no load once the changes are made, among them the old
division, unless it reached none before (the spare cells). It writes the
frozen table of both UHD sign-off configurations, and make fails when the
committed copy differs. A first trial matched the unit count's saturation
to a net that also held a rare term of the column load, and the proof of
the patched netlist found no relation, naming the unit count's bit 6; the
support rule came from that (run 021).

17.4 Placement
--------------

Every start cell keeps its place. ``scripts/uhd_place.py`` places each
added cell near the centre of the start cells that it joins, leaving out
nets of more than 24 pins (clock, reset and scan enable), on a span of
abutting decap and fill cells whose sites no met1 or li1 wire of an
untouched net crosses; a span under such a wire costs 25 um of distance,
and its nets are routed again and listed. Only the decap and fill cells
under each new cell are removed, and the rest of each removed cell's span
is filled again with decap, and with fill where less than three sites are
left. The flow's filler removal is never used, since decap and fill share
one LEF class (finding N7).

17.5 Clock and scan
-------------------

A new flop takes a leaf of its sibling's branch, the leaf whose sinks
arrive nearest the sibling's own arrival, with the nearer leaf driver
breaking ties; every new flop took its sibling's own leaf. New flops are
scan flops stitched into chains of their own clock. Every chain of a clock
may grow to a common limit, the least that lets each new flop join after a
chain flop within 150 um whose link to its successor has no buffer, and
pairs are taken shortest link first. The ``clk`` chains grow to at most
1,511 flops (release 1.3: 1,508), and the longest new link is 114 um
(run 023). The
flag's flop of release 1.3 stays off scan. The layout step writes the chain
report that the scan shift reads.

17.6 Routing and sizing
-----------------------

The layout step runs in one session on the start database: incremental
global routing is opened, the changes and placements are made, the wires
of every net that gained or lost a pin are removed, and global and
detailed routing finish those nets. It fails on a router violation or an
antenna fault. Sizing rounds follow: each reads the routed layout at the
slow corner with the kit's max rules and the SDC's derates at 12.0 ns,
gives the next stronger master of its function to every added cell whose
output slew passes 0.75 ns or whose setup slack is under 0.1 ns, and
places and routes the patch again from the start with those masters. The
rounds end when one changes nothing, at most six, and a cell over the
slew limit or under zero slack with no stronger master stops them. The
remainder's enable reaches 15 flops and gets a buffer of its own. The run
bits' carry and borrow are formed from the run's flops and the input's
shift, not from bit 24's next state, which settles too late in the cycle
(run 023). Hold needed no repair: the sign-off reads +0.049 ns at ff
(release 1.3: +0.100 ns), the least on the new scan links, and the rounds
add no hold cell.

17.7 Results
------------

The UHD ECO was built and signed off in run 023, whose results are set
against the targets of the change in the following table.

=================================== ======================= =========================== ===========================
Target                              Limit                   75 MHz                      83 MHz
=================================== ======================= =========================== ===========================
sign-off verdict                    SIGNOFF PASS            SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
setup slack, ss, func / shift       0                       +0.739 / +0.739 ns          +0.227 / +0.739 ns
hold slack, ff                      0                       +0.049 ns                   +0.049 ns
derated setup / hold, own           0                       +0.753 / +0.084 ns          +0.226 / +0.084 ns
power                               release 1.3 + 0.5 mW    95.27 mW (95.72)            106.28 mW (106.73)
clock insertion, skew, own report   start + 10 ps           3.458, 0.650 ns, open       3.458, 0.650 ns, open
                                                            (start: 3.443, 0.634 ns)
trunk rule                          no segment off          none off                    none off
routed netlist proof                twice-patched RTL       equivalent; swapped copy    the same
                                                            not equivalent
benches on the routed netlist       pass                    18 of 18 from a random      the same
                                                            start
UHD bins a cycle                    1.5                     1.908 (RTL and routed       the same
                                                            netlist)
run of 2^25 bits and more           written whole           9 of 9 unit runs on the     the same
                                                            twice-patched RTL
scan shift                          every chain             8 of 8, chains 1,505 to     the same
                                                            1,511
cells added, removed, resized       -                       438, 213, 0 (start cells);  the same
                                                            11 added cells sized in
                                                            the rounds
static IR drop                      3% per rail             0.127%                      0.142%
DRC, LVS, antenna, routing          clean                   clean                       clean
=================================== ======================= =========================== ===========================

The clock report's latest sink lies under the top-line write-data gate,
which the ECO leaves alone, and arrives 15 ps later than in release 1.3,
since new wires run beside that gate's leaf net. Two attempts to hold new
wires a track away from untouched clock wires near the new cells did not
route (run 021), and the target stays open (``signoff/pending``).

17.8 Layout
-----------

.. image:: images/uhd.png
   :width: 600

The picture shows the routed UHD layout of run 023, written by ``make
uhd-picture``: the 438 added cells in white over the cells colored by unit,
in the binarizer's front stage and beside the coder's resolve stage.

18 Release 1.6: clock pins within the SDC's clock limit
=======================================================

Release 1.6 holds every pin of the clock network of the block, its flag
ECO and its UHD ECO under the SDC's clock limit of 0.5 ns at every corner
(section 9.1), which release 1.2's base broke at 15 pins at the slow
corner. The function, the RTL, the outline, the pins and the derivative
of release 1.4 are unchanged.

18.1 Misses
-----------

Read with the kit's max rules at ss_100C_1v60, the routed base of releases
1.2 to 1.5 had 15 clock pins over 0.5 ns in both modes, on four nets: the
nets of the clkbuf_8 end buffers ahead of taps 0 and 5 (0.524 and 0.568 ns
at the tap), which stand beside the trunk stage that feeds the tap and
drive about 850 um of trunk wire each (section 7.3), and two first-level
tree nets of tap 0 (0.502 and 0.528 ns at their leaves), each loaded by an
SRAM clock copy 827 and 325 um away (section 7.1). The tree hooks size on
placement estimates, and the routed wires of these nets came out heavier.
The sign-off command's electrical check holds clock pins to the 1.0 ns of
the limits file and to Liberty's limits, not to the SDC's clock limit, and
passed them; its version 1.6d, run on a rebuild of release 1.5's base,
still held every pin to 1 ns and passed (run 026). ``make clock-slew``
stands in for it (``signoff/pending``).
The flag ECO of release 1.3 and the UHD ECO of release 1.5 kept every one
of the misses, since they leave the clock network's base cells in place.

18.2 Repair
-----------

``flow/clock_repair.tcl`` runs after detailed routing with the wires
extracted by the kit's max rules for the slow corner. Each pass takes the
drivers of every clock net with a pin over ``LYSSA_CLOCK_SLEW`` (0.45 ns),
deepest first, so that a driver nearer the root is measured with the
changes behind it in place:

- A load more than ``LYSSA_CLOCK_SPLIT`` (300 um) from a tree driver that
  has other loads moves onto a copy of the driver beside it, fed from the
  same net. The copies are routed and the wires extracted again before any
  master is chosen. Trunk and tap cells, which are under dont_touch, keep
  their loads, so that the trunk still ends at its taps.
- Each driver and copy takes the master of its own function, at least as
  strong, alone or behind one delay cell, that keeps its net under the
  target and brings the mean late arrival of its flops and SRAM pins
  nearest its value before the pass. A stronger driver brings its flops
  earlier, and the delay cell (a clkbuf_1 to clkbuf_8 or a clkdlybuf4s15,
  s25 or s50) goes in only where no master alone comes within the balance
  tolerance of 0.04 ns and it brings the mean nearer.
- Changed and added cells take free sites and decap sites nearest where
  they stood, and the decaps there are taken out.

The nets of every changed cell are routed again. Passes go on while a pin
is over the target, at most three; a driver that no master brings under
the target keeps the master of least slew and is not taken again. The
repair fails if a pin is over 0.5 ns at the end. The layout tool's
extraction reads the end buffers' wide trunk wires about 16% heavier than
the open extractor of ``make clock-slew`` (0.636 against 0.568 ns at tap 5)
and some tree nets lighter (0.475 against 0.502 ns at tap 0's leaves), so
the target keeps a margin under the limit for both readings.

On the base the first pass found 40 pins over the target on 11 nets. It
moved five SRAM clock copies onto copies of their first-level drivers,
gave the end buffers of taps 0 and 5 and of bank taps 1, 3 and 4 a buf_12
or clkbuf_16 behind a clkbuf_1 to clkbuf_8, and resized three tree drivers;
the second pass found tap 0's own clkinv_16 the strongest of its function
and left it. In all, 14 cells were added (five copies, nine delay cells),
eight cells took another master and 24 decap cells were taken out; every
driver's mean arrival stayed within 0.052 ns of its value before (run 025).
Splitting came in after a layout sized alone: there tap 0's first-level
inverter behind the 827 um copy took a clkinv_16, whose falling edge is
slower than the inv_16's, its 116 flops came 0.19 ns later, and the input
hold slack at ``syn_data[63]`` fell from +0.100 to +0.048 ns.

18.3 Check
----------

``make clock-slew`` reads a routed DEF in one open-tool session per mode,
grade and corner: func at 75 and 83 MHz and shift, each at the slow,
typical and fast corners with the kit's max, nominal and min rules. Every
pin that the timer counts in the clock network, and the clock ports, is
held to the limit of the line ``set_max_transition -clock_path LIMIT
[all_clocks]``, which the mode's SDC or a file that it sources must set
once; a missing or unreadable limit, a pin without a slew or no clock pin
at all fails the check. ``make signoff`` runs it on all four layouts.
``make clock-slew-negative`` requires it to fail on the routed base with a
copy of the 83 MHz SDC whose clock limit is 0.45 ns and with one that lacks
the line; both failed as required in run 025. On the release 1.5 base it
failed with the 15 pins of section 18.1.

18.4 Levels
-----------

The base is rebuilt by ``make`` with the repair in its routing stage; up to
detailed routing it is the release 1.2 base. The flag ECO of section 15 and
the UHD ECO of section 17 are the same scripts on the new base and on the
new flag ECO: the flag ECO is a metal-only change of release 1.6's base
layers, with the same seven spare cells and 16 nets, and its ``[frozen]``
table compares it with that base. ``make signoff`` compares the base's
routed DEF and database and the UHD ECO's start with the MD5 sums of run
025. The derivative keeps the trunk repair alone after routing and is
built bit for bit as in run 020; its worst clock pin is 0.478 ns at the
slow corner. A chip that keeps release 1.2's base layers keeps the 15
misses: the end buffers' wires already run about their Manhattan length
on the trunk's rule, and no metal-only change was tried.

18.5 Results
------------

The results of release 1.6 are set against those of release 1.5 in the
following table. Release 1.6's figures come from run 026, a clean clone of
the build files of commit 00868ff; release 1.5's clock pin figures come
from ``make clock-slew`` on its rebuilt base (run 025) and its other
figures from run 024.

=============================== ======================== ========================
Figure                          Release 1.5              Release 1.6
=============================== ======================== ========================
worst clock pin, ss, own check  0.568 ns, 15 pins over   0.472 ns, none over
worst clock pin, tt / ff        not read                 0.292 / 0.220 ns
worst clock pin, UHD ECO, ss    0.568 ns, 15 pins over   0.472 ns, none over
insertion, skew, own report     3.443, 0.634 ns          3.453, 0.645 ns
UHD insertion, skew             3.458, 0.650 ns          3.469, 0.660 ns, open
base setup 75 / 83 MHz          +0.744 / +0.231 ns       +0.734 / +0.221 ns
base hold, ff                   +0.100 ns                +0.094 ns
flag ECO setup 75 / 83 MHz      +0.741 / +0.229 ns       +0.733 / +0.221 ns
UHD setup 75 / 83 MHz           +0.739 / +0.227 ns       +0.733 / +0.221 ns
UHD hold, ff                    +0.049 ns                +0.056 ns
derated setup 75 / 83, hold     +0.753 / +0.225, +0.128  +0.747 / +0.219, +0.121
power, base, 75 / 83 MHz        95.21 / 106.22 mW        95.34 / 106.37 mW
placed cells, base              51,657                   51,678
sign-off verdict, seven levels  SIGNOFF PASS             SIGNOFF PASS
=============================== ======================== ========================

The derated figures are the base's own check. The worst clock pin of the
compact derivative, which is not rebuilt, is ``clk_trunk_2/A`` at 0.478 ns.
Power rose by 0.13 mW at 75 MHz and 0.14 mW at 83 MHz. Setup slack fell
by 10 ps and hold slack by 6 ps at the base; the repair kept each
driver's mean flop arrival within 0.052 ns of its value before (section
18.2), and every limit still holds.
