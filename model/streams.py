# ---------------------------------------------------------------------------
# streams.py: parameter sets, slice headers and byte streams
# ---------------------------------------------------------------------------

import packer
from cabac import SLICE_B, SLICE_I, BitReader, BitWriter

LOG2_MAX_FRAME_NUM = 4
LOG2_MAX_POC_LSB = 8
PROFILE_HIGH = 100
LEVEL = 40


class Sequence:
    def __init__(self, width, height, frame_mbs_only=True, mbaff=False, max_refs=4, sps_id=0,
                 level=LEVEL):
        self.width = width
        self.height = height
        self.frame_mbs_only = frame_mbs_only
        self.mbaff = mbaff
        self.max_refs = max_refs
        self.sps_id = sps_id
        self.level = level

    def rbsp(self):
        w = BitWriter()
        w.put(PROFILE_HIGH, 8)
        w.put(0, 8)
        w.put(self.level, 8)
        w.ue(self.sps_id)
        w.ue(1)
        w.ue(0)
        w.ue(0)
        w.put(0, 1)
        w.put(0, 1)
        w.ue(LOG2_MAX_FRAME_NUM - 4)
        w.ue(0)
        w.ue(LOG2_MAX_POC_LSB - 4)
        w.ue(self.max_refs)
        w.put(0, 1)
        w.ue(self.width - 1)
        units = self.height if self.frame_mbs_only else self.height // 2
        w.ue(units - 1)
        w.put(int(self.frame_mbs_only), 1)
        if not self.frame_mbs_only:
            w.put(int(self.mbaff), 1)
        w.put(1, 1)
        w.put(0, 1)
        w.put(0, 1)
        w.trailing()
        return bytes([0x67]) + w.to_bytes()


class Picture:
    def __init__(self, sequence, pps_id=0, transform_8x8=True, num_ref_l0=1, num_ref_l1=1,
                 init_qp=26):
        self.sequence = sequence
        self.pps_id = pps_id
        self.transform_8x8 = transform_8x8
        self.num_ref_l0 = num_ref_l0
        self.num_ref_l1 = num_ref_l1
        self.init_qp = init_qp

    def rbsp(self):
        w = BitWriter()
        w.ue(self.pps_id)
        w.ue(self.sequence.sps_id)
        w.put(1, 1)
        w.put(0, 1)
        w.ue(0)
        w.ue(self.num_ref_l0 - 1)
        w.ue(self.num_ref_l1 - 1)
        w.put(0, 1)
        w.put(0, 2)
        w.se(self.init_qp - 26)
        w.se(0)
        w.se(0)
        w.put(1, 1)
        w.put(0, 1)
        w.put(0, 1)
        w.put(int(self.transform_8x8), 1)
        w.put(0, 1)
        w.se(0)
        w.trailing()
        return bytes([0x68]) + w.to_bytes()


class SliceHeader:
    """Fields of one slice header; bits() gives the NAL header byte and header."""

    def __init__(self, pps, slice_type, qp, first_mb=0, frame_num=0, idr=False, idr_id=0,
                 poc_lsb=0, field_pic=False, bottom=False, nal_ref_idc=1, num_ref_l0=None,
                 num_ref_l1=None, direct_spatial=True):
        self.pps = pps
        self.slice_type = slice_type
        self.qp = qp
        self.first_mb = first_mb
        self.frame_num = frame_num
        self.idr = idr
        self.idr_id = idr_id
        self.poc_lsb = poc_lsb
        self.field_pic = field_pic
        self.bottom = bottom
        self.nal_ref_idc = nal_ref_idc
        self.num_ref_l0 = num_ref_l0 if num_ref_l0 is not None else pps.num_ref_l0
        self.num_ref_l1 = num_ref_l1 if num_ref_l1 is not None else pps.num_ref_l1
        self.direct_spatial = direct_spatial

    @property
    def mbaff(self):
        return self.pps.sequence.mbaff and not self.field_pic

    def bits(self):
        sps = self.pps.sequence
        w = BitWriter()
        w.put((self.nal_ref_idc << 5) | (5 if self.idr else 1), 8)
        w.ue(self.first_mb)
        w.ue(self.slice_type)
        w.ue(self.pps.pps_id)
        w.put(self.frame_num, LOG2_MAX_FRAME_NUM)
        if not sps.frame_mbs_only:
            w.put(int(self.field_pic), 1)
            if self.field_pic:
                w.put(int(self.bottom), 1)
        if self.idr:
            w.ue(self.idr_id)
        w.put(self.poc_lsb, LOG2_MAX_POC_LSB)
        if self.slice_type == SLICE_B:
            w.put(int(self.direct_spatial), 1)
        if self.slice_type != SLICE_I:
            override = (self.num_ref_l0 != self.pps.num_ref_l0
                        or (self.slice_type == SLICE_B and self.num_ref_l1 != self.pps.num_ref_l1))
            w.put(int(override), 1)
            if override:
                w.ue(self.num_ref_l0 - 1)
                if self.slice_type == SLICE_B:
                    w.ue(self.num_ref_l1 - 1)
            w.put(0, 1)
            if self.slice_type == SLICE_B:
                w.put(0, 1)
        if self.nal_ref_idc:
            if self.idr:
                w.put(0, 1)
                w.put(0, 1)
            else:
                w.put(0, 1)
        if self.slice_type != SLICE_I:
            w.ue(0)
        w.se(self.qp - self.pps.init_qp)
        w.ue(1)
        return w.bits


def parse_header(data, sequences, pictures):
    """Parses a slice NAL unit's header; returns (fields, bit position)."""
    r = BitReader(data)
    nal = r.get(8)
    f = {'nal_ref_idc': nal >> 5, 'idr': (nal & 31) == 5}
    f['first_mb'] = r.ue()
    slice_type = r.ue()
    f['slice_type'] = slice_type % 5
    pps = pictures[r.ue()]
    sps = pps.sequence
    f['pps'] = pps
    f['frame_num'] = r.get(LOG2_MAX_FRAME_NUM)
    f['field_pic'] = False
    if not sps.frame_mbs_only:
        f['field_pic'] = bool(r.get(1))
        if f['field_pic']:
            f['bottom'] = r.get(1)
    if f['idr']:
        r.ue()
    r.get(LOG2_MAX_POC_LSB)
    if f['slice_type'] == SLICE_B:
        r.get(1)
    f['num_ref_l0'], f['num_ref_l1'] = pps.num_ref_l0, pps.num_ref_l1
    if f['slice_type'] != SLICE_I:
        if r.get(1):
            f['num_ref_l0'] = r.ue() + 1
            if f['slice_type'] == SLICE_B:
                f['num_ref_l1'] = r.ue() + 1
        if r.get(1):
            raise ValueError('reference list modification not supported')
        if f['slice_type'] == SLICE_B and r.get(1):
            raise ValueError('reference list modification not supported')
    if f['nal_ref_idc']:
        if f['idr']:
            r.get(2)
        elif r.get(1):
            raise ValueError('adaptive marking not supported')
    if f['slice_type'] != SLICE_I and r.ue() != 0:
        raise ValueError('cabac_init_idc other than 0')
    f['qp'] = pps.init_qp + r.se()
    if r.ue() != 1:
        raise ValueError('deblocking filter expected off')
    f['mbaff'] = sps.mbaff and not f['field_pic']
    f['width'] = sps.width
    return f, r.pos


def byte_stream(nal_units):
    """Annex B byte stream from NAL units given as unescaped bytes."""
    out = bytearray()
    for nal in nal_units:
        out += packer.START_CODE + packer.escape(nal)
    return bytes(out)
