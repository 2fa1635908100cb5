# ---------------------------------------------------------------------------
# encoder.py: token stream to slice data stream
# ---------------------------------------------------------------------------

import cabac
import packer
import tokens as tk
from cabac import (ITEM_ALIGN, ITEM_END, ITEM_INIT, ITEM_PREPARE, ITEM_RAW,
                   ITEM_SLICE, SLICE_I)
from syntax import MbInfo, SliceCoder, blk4_position
from tables import FIELD_4X4, FIELD_8X8, ZIGZAG_4X4_INV, ZIGZAG_8X8_INV


def to_coding_order(cat, levels, field):
    """Token levels (zigzag positions) in the order residual_block() codes them."""
    if not field or cat == 3:
        return list(levels)
    if cat in (0, 2):
        return [levels[ZIGZAG_4X4_INV[FIELD_4X4[j]]] for j in range(16)]
    if cat in (1, 4):
        return [levels[ZIGZAG_4X4_INV[FIELD_4X4[j + 1]] - 1] for j in range(15)]
    return [levels[ZIGZAG_8X8_INV[FIELD_8X8[j]]] for j in range(64)]


def from_coding_order(cat, coded, field):
    if not field or cat == 3:
        return list(coded)
    out = [0] * len(coded)
    if cat in (0, 2):
        for j in range(16):
            out[ZIGZAG_4X4_INV[FIELD_4X4[j]]] = coded[j]
    elif cat in (1, 4):
        for j in range(15):
            out[ZIGZAG_4X4_INV[FIELD_4X4[j + 1]] - 1] = coded[j]
    else:
        for j in range(64):
            out[ZIGZAG_8X8_INV[FIELD_8X8[j]]] = coded[j]
    return out


def set_cbf(cur, cat, icbcr, index, coded):
    if cat == 0:
        cur.cbf_dc = coded
    elif cat in (1, 2):
        cur.cbf_luma[index] = coded
    elif cat == 3:
        cur.cbf_cdc[icbcr] = coded
    elif cat == 4:
        cur.cbf_cac[icbcr][index] = coded


class Result:
    def __init__(self):
        self.packets = []
        self.words = []
        self.trace = []
        self.counts = [0, 0, 0]
        self.macroblocks = 0
        self.token_words = 0


class SliceState:
    def __init__(self, word, result):
        self.slice_type = tk.field(word, 57, 56)
        self.qp = tk.field(word, 53, 48)
        self.mbaff = bool(tk.field(word, 47, 47))
        self.field_pic = bool(tk.field(word, 46, 46))
        self.width = tk.field(word, 39, 32) + 1
        first = tk.field(word, 30, 16)
        self.addr = first * (2 if self.mbaff else 1)
        self.writer = cabac.BitWriter()
        self.engine = cabac.Encoder(self.writer, result.trace, result.counts)
        self.engine.start(self.slice_type, self.qp)
        self.coder = SliceCoder(self.engine, self.slice_type, self.width, self.mbaff,
                                self.field_pic)
        self.started = False
        self.cur = None
        self.prev = None


def encode(words):
    """Codes a token word list; returns a Result."""
    result = Result()
    result.token_words = len(words)
    trace = result.trace
    state = None
    for kind, word, data in tk.parse(words):
        if kind == tk.KIND_PREPARE:
            trace.append((ITEM_PREPARE, (tk.field(word, 57, 56) << 8) | tk.field(word, 53, 48), 0))
        elif kind == tk.KIND_SLICE:
            state = SliceState(word, result)
            trace.append((ITEM_SLICE, (state.slice_type << 8) | state.qp, 0))
        elif kind == tk.KIND_HEADER:
            count = tk.field(word, 53, 48)
            bits = [(word >> (47 - i)) & 1 for i in range(count)]
            state.writer.put_bits(bits)
            trace.append((ITEM_RAW, count, tk.field(word, 47, 0) << 16))
        elif kind == tk.KIND_MB:
            code_mb(state, word, data, trace)
            result.macroblocks += 1
        elif kind == tk.KIND_PRED:
            code_pred(state, word)
        elif kind == tk.KIND_TAIL:
            code_tail(state, word)
        elif kind == tk.KIND_BLOCK:
            code_block(state, word, data)
        elif kind == tk.KIND_END:
            state.coder.end_of_slice(1)
            state.writer.align(0)
            trace.append((ITEM_ALIGN, 0, 0))
            trace.append((ITEM_END, 0, 0))
            packet = packer.START_CODE + packer.escape(state.writer.to_bytes())
            result.packets.append(packet)
            result.words.extend(packer.stream_words(packet))
            state = None
    return result


def code_mb(state, word, data, trace):
    coder = state.coder
    skip = tk.field(word, 59, 59)
    field = bool(tk.field(word, 58, 58))
    mb_type = tk.field(word, 57, 52)
    addr = state.addr
    top = addr % 2 == 0
    if not state.started:
        state.writer.align(1)
        trace.append((ITEM_ALIGN, 0, 1))
        state.started = True
    elif not state.mbaff or top:
        coder.end_of_slice(0)
    state.addr += 1

    cur = MbInfo(addr, state.field_pic)
    above = coder.mbs.get(addr - 1) if state.mbaff and not top else None

    # The pair's own flag is not known while its skip flags are coded, so the
    # flag inferred from the neighboring pairs selects their contexts (7.4.4).
    if state.mbaff:
        if top or above.skip:
            cur.field = coder.inferred_field(addr)
        else:
            cur.field = above.field
    coder.mbs[addr] = cur
    state.prev, state.cur = state.cur, cur

    if state.slice_type != SLICE_I:
        coder.skip_flag(cur, skip)

    if skip:
        cur.skip = True
        if state.mbaff and not top and above.skip and field != cur.field:
            raise ValueError('MB %d: field bit differs from the inferred flag' % addr)
        return

    if state.mbaff and (top or above.skip):
        coder.field_flag(cur, int(field))
        cur.field = field
        if not top:
            above.field = field
    coder.mb_type(cur, mb_type)
    cur.set_type(state.slice_type, mb_type)
    if cur.pcm:
        state.writer.align(0)
        trace.append((ITEM_ALIGN, 0, 0))
        for value in data:
            state.writer.put(value, 64)
            trace.append((ITEM_RAW, 64, value))
        state.engine.reset()
        trace.append((ITEM_INIT, 0, 0))
        return
    if (state.slice_type == cabac.SLICE_P and mb_type == 3) or \
       (state.slice_type == cabac.SLICE_B and mb_type == 22):
        for index in range(4):
            coder.sub_type(tk.field(word, 51 - 4 * index, 48 - 4 * index))
    if cur.inxn and tk.field(word, 34, 34):
        cur.t8 = coder.transform_flag(cur, tk.field(word, 35, 35))


def code_pred(state, word):
    coder, cur = state.coder, state.cur
    element = tk.field(word, 59, 56)
    value = tk.field(word, 15, 0)
    block = tk.field(word, 55, 52)
    x, y = blk4_position(block)
    if element in (tk.ELEM_INTRA4, tk.ELEM_INTRA8):
        prev = (value >> 3) & 1
        coder.intra_mode(prev, value & 7)
    elif element == tk.ELEM_CHROMA:
        cur.chroma_mode = coder.chroma_mode(cur, value & 3)
    elif element in (tk.ELEM_REF0, tk.ELEM_REF1):
        lst = element - tk.ELEM_REF0
        ref = value & 0x3F
        coder.ref_idx(cur, lst, x, y, ref)
        mask = tk.field(word, 51, 48)
        for b8 in range(4):
            if (mask >> b8) & 1:
                cur.ref[lst][b8] = ref
    else:
        lst = element - tk.ELEM_MVD0
        comp = tk.field(word, 31, 31)
        mvd = tk.signed(value, 16)
        coder.mvd(cur, lst, comp, x, y, mvd)
        mask = tk.field(word, 47, 32)
        for b4 in range(16):
            if (mask >> b4) & 1:
                cur.mvd[lst][b4][comp] = mvd


def code_tail(state, word):
    coder, cur = state.coder, state.cur
    cbp = tk.field(word, 33, 28)
    if not cur.i16:
        coder.cbp(cur, cbp)
        cur.cbp_luma, cur.cbp_chroma = cbp & 15, cbp >> 4
    if tk.field(word, 34, 34):
        cur.t8 = coder.transform_flag(cur, tk.field(word, 35, 35))
    if cur.t8:
        for b4 in range(16):
            cur.cbf_luma[b4] = (cur.cbp_luma >> (b4 >> 2)) & 1
    if cur.cbp_luma or cur.cbp_chroma or cur.i16:
        cur.qp_delta = coder.qp_delta(state.prev, tk.signed(tk.field(word, 26, 20), 7))


def code_block(state, word, data):
    coder, cur = state.coder, state.cur
    cat = tk.field(word, 59, 56)
    icbcr = tk.field(word, 55, 55)
    index = tk.field(word, 54, 51)
    levels = tk.block_levels(word, data)
    coded = to_coding_order(cat, levels, cur.field)
    coder.residual_block(cur, cat, icbcr, index, coded)
    set_cbf(cur, cat, icbcr, index, int(any(levels)))
