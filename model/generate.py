#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py: test case generator
# ---------------------------------------------------------------------------

import argparse
import filecmp
import os
import sys
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoder
import tokens as tk
from cabac import SLICE_B, SLICE_I, SLICE_P
from content import SliceBuilder, style
from mn_tables import MN_I, MN_PB
from streams import Picture, Sequence, SliceHeader

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, 'tests', 'cases')
CASES = ('smoke', 'workload', 'field', 'slices', 'pcm', 'uhd_workload', 'uhd_positions',
         'uhd_widths', 'uhd_mixed', 'uhd_outside')

CHEAP = style(intra=0.0, luma=0.05, luma_intra=0.1, chroma=0.05, skip=0.6, i16=0.9, t8=0.0,
              qp_delta=0.0, noise=0.0, motion=0.2)


def seed(*parts):
    return zlib.crc32('/'.join(str(part) for part in parts).encode())


# ---------------------------------------------------------------------------
# Case structure
# ---------------------------------------------------------------------------

class SliceRecord:
    def __init__(self, camera, header, count, params, in_case, pcm_positions=()):
        self.camera = camera
        self.header = header
        self.count = count
        self.params = params
        self.in_case = in_case
        self.pcm_positions = pcm_positions
        self.words = None
        self.macroblocks = 0


class Camera:
    def __init__(self, name, sequence, pictures):
        self.name = name
        self.sequence = sequence
        self.pictures = {pps.pps_id: pps for pps in pictures}
        self.slices = []
        self.frames = 0

    @property
    def pps(self):
        return next(iter(self.pictures.values()))

    def add(self, header, count, params, in_case=True, pcm_positions=()):
        record = SliceRecord(self, header, count, params, in_case, pcm_positions)
        self.slices.append(record)
        return record


class Case:
    def __init__(self, name):
        self.name = name
        self.cameras = []
        self.order = []
        self.prepare = {}

    def camera(self, *args):
        camera = Camera(*args)
        self.cameras.append(camera)
        return camera

    def build(self):
        for camera in self.cameras:
            for index, record in enumerate(camera.slices):
                builder = SliceBuilder(record.header, record.count, record.params,
                                       seed(self.name, camera.name, index),
                                       pcm_positions=record.pcm_positions)
                record.words = builder.build()
                record.macroblocks = builder.mb_count
        self.order = [r for camera in self.cameras for r in camera.slices if r.in_case]

    def token_words(self):
        """Token words of the case with PREPARE tokens placed by policy."""
        words = []
        order = self.order
        for index, record in enumerate(order):
            policy = self.prepare.get(index, 'early' if index else 'late')
            h = record.header
            qp = token_qp(h)
            right = tk.prepare(h.slice_type, qp)
            if policy == 'late':
                words += right
            elif policy == 'repeat':
                words += tk.prepare(h.slice_type, (qp + 7) % 52) + right
            elif policy == 'mismatch':
                words += tk.prepare((h.slice_type + 1) % 3, qp)
            elif policy == 'changed':
                words += right + tk.prepare(h.slice_type, (qp + 3) % 52)
            body = record.words
            place = None
            if index + 1 < len(order):
                following = self.prepare.get(index + 1, 'early')
                if following == 'early':
                    place = 1
                    while body[place] >> 60 == tk.KIND_HEADER:
                        place += 1
                elif following == 'inside':
                    starts = []
                    offset = 0
                    for kind, word, data in tk.parse(body):
                        if kind == tk.KIND_PRED:
                            starts.append(offset)
                        offset += 1 + len(data)
                    place = starts[len(starts) // 2]
            if place is None:
                words += body
            else:
                coming = order[index + 1].header
                words += body[:place] + tk.prepare(coming.slice_type, token_qp(coming)) + body[place:]
        return words


def token_qp(header):
    """SliceQPY as the tokens carry it, which may lie above 51."""
    return getattr(header, 'token_qp', header.qp)


def frame_header(pps, slice_type, qp, frame_num, idr=False, first_mb=0, **extra):
    return SliceHeader(pps, slice_type, qp, first_mb=first_mb, frame_num=frame_num, idr=idr,
                       poc_lsb=(2 * frame_num) % 256, **extra)


def field_header(pps, slice_type, qp, frame_num, bottom, idr=False, first_mb=0, **extra):
    return SliceHeader(pps, slice_type, qp, first_mb=first_mb, frame_num=frame_num, idr=idr,
                       poc_lsb=(2 * frame_num + bottom) % 256, field_pic=True, bottom=bottom,
                       **extra)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_smoke():
    case = Case('smoke')
    sps = Sequence(120, 1, max_refs=1)
    cam = case.camera('cam0', sps, [Picture(sps)])
    lively = style(skip=0.3, luma=0.5, chroma=0.5, chroma_ac=0.5, qp_delta=0.2, split=0.3,
                   halves=0.3, intra=0.15)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 8, lively)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True, first_mb=8), 112, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 31, 1), 8, lively)
    cam.add(frame_header(cam.pps, SLICE_P, 31, 1, first_mb=8), 112, CHEAP, False)
    cam.frames = 2
    return case


WORKLOAD_I = style(i16=0.25, luma_intra=0.8, block=0.7, coeffs=2.0, chroma=0.6, t8=0.5,
                   chroma_ac=0.4)
WORKLOAD_P = style(skip=0.28, intra=0.03, luma=0.45, block=0.55, coeffs=1.4, chroma=0.25,
                   split=0.12, halves=0.2, t8=0.5, noise=0.5, field=0.5)
WORKLOAD_B = style(skip=0.32, intra=0.015, luma=0.35, block=0.5, coeffs=1.1, chroma=0.15,
                   split=0.1, halves=0.15, direct=0.3, t8=0.5, noise=0.4, field=0.5)


def case_workload():
    case = Case('workload')
    frame = Sequence(120, 4, max_refs=2)
    mbaff = Sequence(120, 4, frame_mbs_only=False, mbaff=True, max_refs=2)

    cam = case.camera('cam0', frame, [Picture(frame)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 240, WORKLOAD_I)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True, first_mb=240), 240, WORKLOAD_I)
    cam.frames = 1

    cam = case.camera('cam1', mbaff, [Picture(mbaff, num_ref_l0=2)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 240, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 1), 240, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 31, 2), 240, WORKLOAD_P)
    cam.frames = 3

    cam = case.camera('cam2', frame, [Picture(frame, num_ref_l0=2, num_ref_l1=2)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 480, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 30, 1, num_ref_l0=1), 480, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_B, 33, 2), 300, WORKLOAD_B)
    cam.add(frame_header(cam.pps, SLICE_B, 33, 2, first_mb=300), 180, WORKLOAD_B)
    cam.frames = 3

    cam = case.camera('cam3', mbaff, [Picture(mbaff, num_ref_l0=2, num_ref_l1=1)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 240, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 30, 1, num_ref_l0=1), 240, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_B, 33, 2), 240, WORKLOAD_B)
    cam.frames = 3
    return case


def case_field():
    case = Case('field')
    sps = Sequence(16, 4, frame_mbs_only=False, mbaff=False, max_refs=2)
    cam = case.camera('cam0', sps, [Picture(sps, num_ref_l0=2, num_ref_l1=2)])
    busy = style(skip=0.25, intra=0.1, luma=0.4, chroma=0.4, chroma_ac=0.4, t8=0.5, split=0.25,
                 halves=0.3, sub_small=0.5, qp_delta=0.1, big=0.05, ref1=0.4, mvd_wide=0.02)
    pcm = busy.copy()
    pcm['pcm'] = 0.08
    # dense intra 8x8 blocks reach the last scan positions
    dense = style(skip=0.0, intra=1.0, i16=0.0, t8=1.0, luma_intra=1.0, block=1.0, coeffs=60.0,
                  chroma=0.6, chroma_ac=0.6)
    cam.add(field_header(cam.pps, SLICE_I, 28, 0, 0, idr=True), 32, pcm)
    cam.add(field_header(cam.pps, SLICE_P, 29, 0, 1, num_ref_l0=1), 32, pcm)
    cam.add(field_header(cam.pps, SLICE_P, 30, 1, 0), 32, pcm)
    cam.add(field_header(cam.pps, SLICE_B, 31, 1, 1), 32, busy)
    cam.add(field_header(cam.pps, SLICE_B, 32, 2, 0), 16, busy)
    cam.add(field_header(cam.pps, SLICE_I, 27, 2, 0, first_mb=16), 16, dense)
    # short 8x8 blocks with a level at scan position 57, whose maps then reach
    # the last slot of the input stage's element queue
    late = busy.copy()
    late['late8'] = 1.0
    cam.add(field_header(cam.pps, SLICE_B, 33, 2, 1), 32, late)
    cam.frames = 3
    return case


def case_slices():
    case = Case('slices')
    frame = Sequence(20, 4, max_refs=2)
    cam = case.camera('cam0', frame, [Picture(frame, num_ref_l0=2, num_ref_l1=2),
                                      Picture(frame, pps_id=1, transform_8x8=False)])
    busy = style(skip=0.3, intra=0.1, luma=0.4, chroma=0.3, chroma_ac=0.4, qp_delta=0.15,
                 qp_wide=0.3, split=0.2, halves=0.3, big=0.05, mvd_wide=0.03)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 80, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 30, 1, num_ref_l0=1), 80, CHEAP, False)
    plan = [(SLICE_P, 24, 2), (SLICE_P, 40, 2), (SLICE_B, 30, 2), (SLICE_I, 22, 2),
            (SLICE_B, 35, 2), (SLICE_P, 18, 2), (SLICE_I, 45, 2), (SLICE_B, 27, 2),
            (SLICE_P, 33, 3), (SLICE_B, 12, 3), (SLICE_I, 30, 3), (SLICE_P, 51, 3),
            (SLICE_B, 0, 3), (SLICE_P, 26, 3)]
    sizes = [3, 5, 4, 7, 6, 2, 8, 45, 4, 6, 3, 9, 7, 51]
    first = 0
    for (slice_type, qp, frame_num), size in zip(plan, sizes):
        pps = cam.pictures[frame_num - 2]
        header = frame_header(pps, slice_type, qp, frame_num, first_mb=first,
                              num_ref_l0=2, num_ref_l1=2)
        # a token QP above 51 initializes the contexts as 51 does
        if qp == 51:
            header.token_qp = 56
        cam.add(header, size, busy)
        first = (first + size) % 80
    cam.frames = 4

    mbaff = Sequence(12, 4, frame_mbs_only=False, mbaff=True, max_refs=2, sps_id=1)
    cam = case.camera('cam1', mbaff, [Picture(mbaff, pps_id=2, num_ref_l0=1, num_ref_l1=1)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 24, CHEAP, False)
    plan = [(SLICE_P, 28, 3), (SLICE_B, 34, 2), (SLICE_I, 25, 4), (SLICE_P, 38, 2),
            (SLICE_B, 30, 5), (SLICE_P, 20, 3), (SLICE_B, 26, 5)]
    first = 0
    for slice_type, qp, size in plan:
        cam.add(frame_header(cam.pps, slice_type, qp, 1, first_mb=first), size, busy)
        first += size
    cam.frames = 2
    case.prepare = {0: 'late', 2: 'late', 3: 'none', 4: 'inside', 5: 'repeat', 7: 'mismatch',
                    8: 'late', 10: 'changed', 11: 'inside', 12: 'none', 15: 'repeat',
                    17: 'mismatch', 18: 'inside', 19: 'late'}
    return case


def case_pcm():
    case = Case('pcm')
    sps = Sequence(8, 2, max_refs=1)
    cam = case.camera('cam0', sps, [Picture(sps)])
    mixed = style(skip=0.3, luma=0.4, chroma=0.3, pcm_zeros=0.5)
    cam.add(frame_header(cam.pps, SLICE_I, 26, 0, idr=True), 16, mixed,
            pcm_positions=(0, 1, 2, 5, 9, 15))
    cam.add(frame_header(cam.pps, SLICE_P, 28, 1), 10, mixed, pcm_positions=(0, 3, 4, 9))
    cam.add(frame_header(cam.pps, SLICE_P, 28, 1, first_mb=10), 6, mixed,
            pcm_positions=(1, 5))
    cam.frames = 2

    mbaff = Sequence(6, 4, frame_mbs_only=False, mbaff=True, max_refs=1, sps_id=1)
    cam = case.camera('cam1', mbaff, [Picture(mbaff, pps_id=1)])
    cam.add(frame_header(cam.pps, SLICE_I, 24, 0, idr=True), 12, mixed,
            pcm_positions=(0, 3, 4, 10, 23))
    cam.add(frame_header(cam.pps, SLICE_P, 30, 1), 12, mixed, pcm_positions=(2, 7, 8, 20))
    cam.frames = 2
    return case


# ---------------------------------------------------------------------------
# UHD cases
# ---------------------------------------------------------------------------

LEVEL_UHD = 51

SKIPPED = style(skip=1.0)

EDGES = style(skip=0.3, intra=0.15, luma=0.35, luma_intra=0.35, block=0.4, coeffs=0.8,
              chroma=0.3, chroma_ac=0.3, qp_delta=0.2, split=0.25, halves=0.3, t8=0.5,
              big=0.01, mvd_wide=0.03)


def add_picture(cam, header, units, parts, fill):
    """Adds one picture's slices in address order; the gaps between parts become fill slices
    that stay out of the case, so that every picture decodes whole."""
    position = 0
    for first, count, params in sorted(parts, key=lambda part: part[0]):
        if first > position:
            cam.add(header(position), first - position, fill, False)
        cam.add(header(first), count, params)
        position = first + count
    if position < units:
        cam.add(header(position), units - position, fill, False)
    cam.frames += 1


def intra_picture(cam, qp, parts, units):
    add_picture(cam, lambda first: frame_header(cam.pps, SLICE_I, qp, 0, idr=True,
                                                first_mb=first), units, parts, CHEAP)


def inter_picture(cam, slice_type, qp, frame_num, parts, units, **extra):
    add_picture(cam, lambda first: frame_header(cam.pps, slice_type, qp, frame_num,
                                                first_mb=first, **extra), units, parts, SKIPPED)


def case_uhd_workload():
    case = Case('uhd_workload')
    sps = Sequence(240, 2, max_refs=2, level=LEVEL_UHD)
    cam = case.camera('cam0', sps, [Picture(sps, num_ref_l0=2, num_ref_l1=2)])
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True), 240, WORKLOAD_I)
    cam.add(frame_header(cam.pps, SLICE_I, 30, 0, idr=True, first_mb=240), 240, CHEAP, False)
    cam.add(frame_header(cam.pps, SLICE_P, 31, 1, num_ref_l0=1), 480, WORKLOAD_P)
    cam.add(frame_header(cam.pps, SLICE_B, 33, 2), 300, WORKLOAD_B)
    cam.add(frame_header(cam.pps, SLICE_B, 33, 2, first_mb=300), 180, WORKLOAD_B)
    cam.frames = 3
    return case


def case_uhd_positions():
    case = Case('uhd_positions')
    sps = Sequence(240, 135, max_refs=1, level=LEVEL_UHD)
    cam = case.camera('cam0', sps, [Picture(sps)])
    units = 240 * 135
    # Every slice starts past 8159. All but the one at the last macroblock
    # cross a row boundary, so that the units at columns 119 to 121, 127 to
    # 129 and 238 to 239 have a unit above.
    intra_picture(cam, 29, [(34 * 240 + 119, 243, EDGES), (70 * 240 + 127, 243, EDGES),
                            (units - 1, 1, EDGES)], units)
    inter_picture(cam, SLICE_P, 31, 1, [(34 * 240, 250, EDGES), (83 * 240 + 119, 243, EDGES),
                                        (units - 242, 242, EDGES)], units)
    return case


def case_uhd_widths():
    case = Case('uhd_widths')
    # width, height, first unit and count of the I slice and of the P slice
    plan = [(1, 16, 0, 8, 0, 16), (120, 2, 110, 130, 100, 140), (121, 2, 110, 132, 99, 143),
            (128, 2, 118, 138, 120, 136)]
    for index, (width, height, first_i, count_i, first_p, count_p) in enumerate(plan):
        sps = Sequence(width, height, max_refs=1, sps_id=index)
        cam = case.camera('width%d' % width, sps, [Picture(sps, pps_id=index)])
        units = width * height
        intra_picture(cam, 28 + index, [(first_i, count_i, EDGES)], units)
        inter_picture(cam, SLICE_P, 30 + index, 1, [(first_p, count_p, EDGES)], units)
    return case


def case_uhd_mixed():
    case = Case('uhd_mixed')
    frame = Sequence(240, 2, max_refs=1, level=LEVEL_UHD)
    mbaff = Sequence(120, 4, frame_mbs_only=False, mbaff=True, max_refs=1, sps_id=1)
    fields = Sequence(120, 4, frame_mbs_only=False, max_refs=1, sps_id=2)

    # frame to MBAFF and back
    cam = case.camera('frame0', frame, [Picture(frame)])
    intra_picture(cam, 30, [(120, 251, EDGES)], 480)
    cam = case.camera('mbaff0', mbaff, [Picture(mbaff, pps_id=1)])
    intra_picture(cam, 29, [(100, 130, EDGES)], 240)
    inter_picture(cam, SLICE_P, 31, 1, [(0, 20, EDGES), (20, 121, EDGES)], 240)
    cam = case.camera('frame1', frame, [Picture(frame)])
    intra_picture(cam, 28, [(0, 6, EDGES), (6, 242, EDGES)], 480)
    inter_picture(cam, SLICE_P, 32, 1, [(130, 250, EDGES)], 480)

    # frame to field and back
    cam = case.camera('field0', fields, [Picture(fields, pps_id=2)])
    cam.add(field_header(cam.pps, SLICE_I, 30, 0, 0, idr=True), 99, CHEAP, False)
    cam.add(field_header(cam.pps, SLICE_I, 30, 0, 0, idr=True, first_mb=99), 141, EDGES)
    cam.add(field_header(cam.pps, SLICE_P, 30, 0, 1, num_ref_l0=1), 240, SKIPPED, False)
    cam.frames = 1
    cam = case.camera('frame2', frame, [Picture(frame)])
    intra_picture(cam, 27, [(61, 243, EDGES)], 480)
    return case


def case_uhd_outside():
    case = Case('uhd_outside')
    frame = Sequence(240, 2, max_refs=1, level=LEVEL_UHD)
    wide = Sequence(200, 4, frame_mbs_only=False, mbaff=True, max_refs=1, sps_id=1)
    mbaff = Sequence(120, 4, frame_mbs_only=False, mbaff=True, max_refs=1, sps_id=2)
    wide_fields = Sequence(200, 4, frame_mbs_only=False, max_refs=1, sps_id=3)

    cam = case.camera('frame0', frame, [Picture(frame)])
    intra_picture(cam, 30, [(100, 200, EDGES)], 480)

    # Pictures 200 wide with MBAFF or fields lie outside the interface. Each
    # slice covers more than one row of units, so that the second row reads
    # the records that columns 128 and above overwrote.
    cam = case.camera('wide0', wide, [Picture(wide, pps_id=1)])
    intra_picture(cam, 29, [(0, 240, EDGES)], 400)
    cam = case.camera('mbaff0', mbaff, [Picture(mbaff, pps_id=2)])
    intra_picture(cam, 31, [(100, 130, EDGES)], 240)
    cam = case.camera('frame1', frame, [Picture(frame)])
    intra_picture(cam, 28, [(110, 250, EDGES)], 480)

    cam = case.camera('wide1', wide_fields, [Picture(wide_fields, pps_id=3)])
    cam.add(field_header(cam.pps, SLICE_I, 30, 0, 0, idr=True), 250, EDGES)
    cam.add(field_header(cam.pps, SLICE_I, 30, 0, 0, idr=True, first_mb=250), 150, CHEAP, False)
    cam.add(field_header(cam.pps, SLICE_P, 30, 0, 1, num_ref_l0=1), 400, SKIPPED, False)
    cam.frames = 1
    cam = case.camera('frame2', frame, [Picture(frame)])
    intra_picture(cam, 27, [(0, 245, EDGES)], 480)
    return case


BUILDERS = {'smoke': case_smoke, 'workload': case_workload, 'field': case_field,
            'slices': case_slices, 'pcm': case_pcm, 'uhd_workload': case_uhd_workload,
            'uhd_positions': case_uhd_positions, 'uhd_widths': case_uhd_widths,
            'uhd_mixed': case_uhd_mixed, 'uhd_outside': case_uhd_outside}


def build_case(name):
    case = BUILDERS[name]()
    case.build()
    return case


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def mn_words():
    words = []
    for table in (MN_I, MN_PB):
        for index in range(0, 1024, 2):
            (m0, n0), (m1, n1) = table[index], table[index + 1]
            words.append((m0 & 255) | ((n0 & 255) << 8) | ((m1 & 255) << 16) | ((n1 & 255) << 24))
    return words


def banner(name, what):
    return ['// %s: %s, generated by model/generate.py' % (name, what)]


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_case(case, folder):
    words = case.token_words()
    result = encoder.encode(words)
    name = case.name
    write_lines(os.path.join(folder, name + '.tok'),
                banner(name + '.tok', 'token words') + ['%016x' % w for w in words])
    write_lines(os.path.join(folder, name + '.out'),
                banner(name + '.out', 'stream words, tlast tkeep tdata')
                + ['%010x' % ((last << 36) | (keep << 32) | data) for data, keep, last in result.words])
    write_lines(os.path.join(folder, name + '.mn'),
                banner(name + '.mn', 'm,n tables, I then P/B') + ['%08x' % w for w in mn_words()])
    total_bytes = sum(len(p) for p in result.packets)
    info = [len(words), len(result.words)] + result.counts + [len(result.packets), total_bytes,
                                                              result.macroblocks]
    write_lines(os.path.join(folder, name + '.info'),
                banner(name + '.info', 'tokens, words, regular, bypass, terminate, slices, '
                       'bytes, macroblocks') + ['%08x' % v for v in info])
    write_lines(os.path.join(folder, name + '.bins'),
                banner(name + '.bins', 'bin trace, kind argument data')
                + ['%x%03x%016x' % item for item in result.trace])
    return words, result


# ---------------------------------------------------------------------------
# Workload figures
# ---------------------------------------------------------------------------

def coding_cycles(trace, bypass_bins):
    """Cycles at up to two regular bins, then bypass bins or one terminate."""
    cycles = 0
    regular = bypass = 0
    terminate = False
    for kind, _, _ in trace:
        if kind > 2:
            continue
        if kind == 0:
            if bypass or terminate or regular == 2:
                cycles += 1
                regular = bypass = 0
                terminate = False
            regular += 1
        elif kind == 1:
            if terminate or bypass == bypass_bins:
                cycles += 1
                regular = bypass = 0
                terminate = False
            bypass += 1
        else:
            if terminate or bypass:
                cycles += 1
                regular = bypass = 0
            terminate = True
    if regular or bypass or terminate:
        cycles += 1
    return cycles


def report(case, words, result):
    mbs = result.macroblocks
    bins = sum(result.counts)
    payload = sum(len(p) for p in result.packets) * 8
    print('%s: %d macroblocks, %d slices, %d bytes' % (case.name, mbs, len(result.packets),
                                                       payload // 8))
    print('  bits per macroblock       %.1f' % (payload / mbs))
    print('  bins per macroblock       %.1f' % (bins / mbs))
    print('  bin mix                   regular %.1f%%, bypass %.1f%%, terminate %.1f%%'
          % tuple(100.0 * c / bins for c in result.counts))
    print('  input words per macroblock %.1f' % (len(words) / mbs))
    for width in (2, 4, 8):
        cycles = coding_cycles(result.trace, width)
        print('  BYPASS_BINS=%d             %.3f bins per cycle (%d cycles)'
              % (width, bins / cycles, cycles))


def generate(folder, names, quiet=False):
    os.makedirs(folder, exist_ok=True)
    for name in names:
        case = build_case(name)
        words, result = write_case(case, folder)
        if not quiet:
            if name in ('workload', 'uhd_workload'):
                report(case, words, result)
            else:
                print('%s: %d tokens, %d stream words, %d macroblocks'
                      % (name, len(words), len(result.words), result.macroblocks))


def main():
    parser = argparse.ArgumentParser(description='Writes the test cases.')
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and compare')
    parser.add_argument('--out', default=CASE_DIR)
    parser.add_argument('cases', nargs='*', default=list(CASES))
    args = parser.parse_args()
    if not args.check:
        generate(args.out, args.cases)
        return 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        generate(folder, args.cases, quiet=True)
        for name in args.cases:
            for ext in ('tok', 'out', 'mn', 'info', 'bins'):
                fresh = os.path.join(folder, '%s.%s' % (name, ext))
                kept = os.path.join(CASE_DIR, '%s.%s' % (name, ext))
                same = os.path.exists(kept) and filecmp.cmp(fresh, kept, shallow=False)
                print('%-5s %s.%s' % ('ok' if same else 'DIFF', name, ext))
                failed += not same
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
