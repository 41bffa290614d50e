#!/usr/bin/env python3
"""Bit-exact reference model of Zwickau-DPA: partition datapath, reference capture and top."""

import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PRBS_PER_BAND = 273
GROUPS = 46
STREAMS = 8
PANELS = 4
REGIONS = 3
REGION_WORDS = 69

MASK16 = 0xFFFF
MASK28 = (1 << 28) - 1

ID_VALUE = 0x44504131

# top register addresses
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_REF_SEL = 0x0008
ADDR_TRK_GAIN = 0x000C
ADDR_STATUS = 0x0010
ADDR_REF_ORDER_ERRORS = 0x0014
ADDR_TRK_OVERRUNS = 0x0018
ADDR_TRK_UPDATES = 0x001C
ADDR_TRK_SKIPS = 0x0020

# partition word addresses
CB_COEF = 0x00
CB_SET0 = 0x08
CB_SET1 = 0x10
CB_MISSES = 0x18
CB_PRBS = 0x20
CB_HDR_ERRORS = 0x28
CB_STATUS = 0x29
CB_RESERVED_THRESHOLD = 0x40

RESP_OKAY = 0
RESP_SLVERR = 2


def panel_addr(panel, word):
    return 0x1000 + 0x400 * panel + 4 * word


def acc_addr(panel, bank, stream, group, half):
    return 0x8000 + 0x2000 * panel + 0x1000 * bank + 0x200 * stream + 8 * group + 4 * half


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# CORDIC constants

def cordic_stages(path=None):
    path = path or os.path.join(ROOT, 'rtl', 'common', 'dpa_pkg.sv')
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'localparam\s+int\s+CORDIC_STAGES\s*=\s*(\d+)\s*;', text)
    if not match:
        raise ValueError('CORDIC_STAGES not found in %s' % path)
    stages = int(match.group(1))
    if not 13 <= stages <= 18:
        raise ValueError('CORDIC_STAGES %d outside 13..18' % stages)
    return stages


def round_half_up(value):
    return int(math.floor(value + 0.5))


class Cordic:
    def __init__(self, stages=None):
        self.stages = stages if stages is not None else cordic_stages()
        self.angles = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18)
                       for i in range(self.stages)]
        gain = 1.0
        for i in range(self.stages):
            gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
        self.gain_correction = round_half_up(2 ** 16 / gain)

    def rotate(self, i, q, phase):
        phase &= MASK16
        quadrant = ((phase + 8192) & MASK16) >> 14
        residual = signed(phase - quadrant * 16384, 16)
        if quadrant == 0:
            x, y = i, q
        elif quadrant == 1:
            x, y = -q, i
        elif quadrant == 2:
            x, y = -i, -q
        else:
            x, y = q, -i
        z = 4 * residual
        for stage, angle in enumerate(self.angles):
            if z >= 0:
                x, y, z = x - (y >> stage), y + (x >> stage), z - angle
            else:
                x, y, z = x + (y >> stage), y - (x >> stage), z + angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
        out_i = saturate((x * self.gain_correction) >> 16, 16)
        out_q = saturate((y * self.gain_correction) >> 16, 16)
        return out_i, out_q


def ramp_phase(coef_word, k):
    phase0 = coef_word & MASK16
    slope = signed(coef_word >> 16, 16)
    return (phase0 + ((slope * k) >> 8)) & MASK16


def decompress(mantissa, exponent):
    return saturate(mantissa << exponent, 16)


# section encoding

def pack_mantissas(mantissas):
    assert len(mantissas) == 24
    value = 0
    for mantissa in mantissas:
        assert -256 <= mantissa <= 255
        value = (value << 9) | (mantissa & 0x1FF)
    return value


def unpack_mantissas(value):
    return [signed(value >> (9 * (23 - n)), 9) for n in range(24)]


def prb_bytes(exponent_byte, mantissas):
    return bytes([exponent_byte & 0xFF]) + pack_mantissas(mantissas).to_bytes(27, 'big')


def header_word(stream, slot, symbol, first, count, extra=0):
    return ((stream & 0xFF) | (slot & 0xFF) << 8 | (symbol & 0xF) << 16 |
            (first & 0x1FF) << 32 | (count & 0x1FF) << 48 | extra)


def payload_beats(payload):
    padded = payload + bytes((-len(payload)) % 8)
    return [int.from_bytes(padded[n:n + 8], 'little') for n in range(0, len(padded), 8)]


def section_beats(header, prb_list, beat_count=None):
    """Beats (data, last) of one section; beat_count moves last for length errors."""
    payload = b''.join(prb_bytes(exp_byte, mants) for exp_byte, mants in prb_list)
    beats = [header] + payload_beats(payload)
    if beat_count is not None:
        if beat_count < len(beats):
            beats = beats[:beat_count]
        else:
            beats = beats + [0] * (beat_count - len(beats))
    return [(data, n == len(beats) - 1) for n, data in enumerate(beats)]


def parse_header(beat):
    hdr = {
        'stream': beat & 0x7,
        'high_bits': (beat >> 3) & 0x1F,
        'slot': (beat >> 8) & 0xFF,
        'symbol': (beat >> 16) & 0xF,
        'first': (beat >> 32) & 0x1FF,
        'count': (beat >> 48) & 0x1FF,
    }
    hdr['ok'] = (hdr['high_bits'] == 0 and hdr['symbol'] <= 13 and hdr['count'] >= 1 and
                 hdr['first'] + hdr['count'] <= PRBS_PER_BAND)
    return hdr


class SectionParser:
    """Header checks, alignment after reset and PRB assembly, shared by ingress and capture."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.state = 'header'
        self.header = None
        self.buffer = b''
        self.prb_index = 0
        self.beats_left = 0

    def feed(self, data, last):
        """Returns a list of events: ('header', hdr), ('prb', hdr, prb, exp, mant), ('error',)."""
        events = []
        if not self.aligned:
            if last:
                self.aligned = True
            return events
        if self.state == 'discard':
            if last:
                self.state = 'header'
            return events
        if self.state == 'header':
            hdr = parse_header(data)
            if not hdr['ok']:
                events.append(('error',))
                if not last:
                    self.state = 'discard'
                return events
            self.header = hdr
            self.buffer = b''
            self.prb_index = 0
            self.beats_left = (28 * hdr['count'] + 7) // 8
            events.append(('header', hdr))
            if last:
                events.append(('error',))
                return events
            self.state = 'payload'
            return events
        if self.state == 'late':
            if last:
                self.state = 'header'
                events.append(('error',))
            return events
        # payload beat
        hdr = self.header
        self.beats_left -= 1
        self.buffer += data.to_bytes(8, 'little')
        while len(self.buffer) >= 28 and self.prb_index < hdr['count']:
            raw = self.buffer[:28]
            self.buffer = self.buffer[28:]
            mant = int.from_bytes(raw[1:], 'big')
            events.append(('prb', hdr, hdr['first'] + self.prb_index, raw[0] & 0xF, mant))
            self.prb_index += 1
        if last:
            if self.beats_left != 0:
                events.append(('error',))
            self.state = 'header'
        elif self.beats_left == 0:
            # last is missing here: the section runs on to the late last and counts once
            self.state = 'late'
        return events


# partition

class Partition:
    def __init__(self, index, cordic):
        self.index = index
        self.cordic = cordic
        self.reset()

    def reset(self):
        self.parser = SectionParser()
        self.seen = [False] * STREAMS
        self.slot = [0] * STREAMS
        self.parity = [0] * STREAMS
        self.open_next = [False] * STREAMS
        self.pending = [0] * STREAMS
        self.sets = [[0] * STREAMS, [0] * STREAMS]
        self.masks = [[0] * STREAMS, [0] * STREAMS]
        self.sums = {}
        self.misses = [0] * STREAMS
        self.prbs = [0] * STREAMS
        self.hdr_errors = 0
        self.events = []

    @property
    def aligned(self):
        return self.parser.aligned

    def feed(self, data, last, fetch):
        """One beat at the partition. fetch(slot, symbol, prb) -> (hit, mant)."""
        outputs = []
        for event in self.parser.feed(data, last):
            if event[0] == 'error':
                self.hdr_errors = min(MASK16, self.hdr_errors + 1)
            elif event[0] == 'header':
                self.header(event[1])
            else:
                _, hdr, prb, exponent, mant = event
                outputs.append(self.prb(hdr, prb, exponent, mant, fetch))
        return outputs

    def header(self, hdr):
        stream = hdr['stream']
        if not self.seen[stream]:
            self.seen[stream] = True
            self.slot[stream] = hdr['slot']
            self.parity[stream] = 0
            self.open_next[stream] = True
        elif hdr['slot'] != self.slot[stream]:
            old_bank = self.parity[stream]
            self.events.append({'panel': self.index, 'stream': stream, 'bank': old_bank,
                                'slot': self.slot[stream],
                                'groups': bin(self.masks[old_bank][stream]).count('1')})
            self.parity[stream] ^= 1
            self.slot[stream] = hdr['slot']
            self.open_next[stream] = True

    def prb(self, hdr, prb, exponent, mant, fetch):
        stream = hdr['stream']
        parity = self.parity[stream]
        slot_open = self.open_next[stream]
        self.open_next[stream] = False
        if slot_open:
            self.sets[parity][stream] = self.pending[stream]
            self.masks[parity][stream] = 0
        coef = self.sets[parity][stream]
        hit, ref_mant = fetch(hdr['slot'], hdr['symbol'], prb)
        mants = unpack_mantissas(mant)
        refs = unpack_mantissas(ref_mant) if hit else [0] * 24
        samples = []
        sum_re = 0
        sum_im = 0
        for sc in range(12):
            i_in = decompress(mants[2 * sc], exponent)
            q_in = decompress(mants[2 * sc + 1], exponent)
            phase = ramp_phase(coef, 12 * prb + sc)
            i_out, q_out = self.cordic.rotate(i_in, q_in, phase)
            samples.append(((q_out & MASK16) << 16) | (i_out & MASK16))
            ti = i_out >> 8
            tq = q_out >> 8
            ri = refs[2 * sc]
            rq = refs[2 * sc + 1]
            sum_re += ti * ri + tq * rq
            sum_im += tq * ri - ti * rq
        if hit:
            group = prb // 6
            key = (parity, stream, group)
            bit = 1 << group
            if self.masks[parity][stream] & bit:
                old_re, old_im = self.sums[key]
                self.sums[key] = ((old_re + sum_re) & MASK28, (old_im + sum_im) & MASK28)
            else:
                self.sums[key] = (sum_re & MASK28, sum_im & MASK28)
                self.masks[parity][stream] |= bit
            self.prbs[stream] = (self.prbs[stream] + 1) & MASK16
        else:
            self.misses[stream] = min(MASK16, self.misses[stream] + 1)
        tag = (hdr['slot'] << 16) | (hdr['symbol'] << 12) | (stream << 9) | prb
        return {'tag': tag, 'samples': samples, 'hit': hit, 'stream': stream,
                'slot': hdr['slot'], 'symbol': hdr['symbol'], 'prb': prb}

    def acc_word(self, bank, stream, group):
        if not (self.masks[bank][stream] >> group) & 1:
            return 0
        re_sum, im_sum = self.sums[(bank, stream, group)]
        return (im_sum << 28) | re_sum

    def cb_read(self, word):
        if CB_COEF <= word < CB_COEF + 8:
            return self.pending[word - CB_COEF]
        if CB_SET0 <= word < CB_SET0 + 8:
            return self.sets[0][word - CB_SET0]
        if CB_SET1 <= word < CB_SET1 + 8:
            return self.sets[1][word - CB_SET1]
        if CB_MISSES <= word < CB_MISSES + 8:
            return self.misses[word - CB_MISSES]
        if CB_PRBS <= word < CB_PRBS + 8:
            return self.prbs[word - CB_PRBS]
        if word == CB_HDR_ERRORS:
            return self.hdr_errors
        if word == CB_STATUS:
            return 1 if self.aligned else 0
        return 0

    def cb_write(self, word, value):
        if CB_COEF <= word < CB_COEF + 8:
            self.pending[word - CB_COEF] = value & 0xFFFFFFFF


# reference capture and store

class RefCapture:
    def __init__(self):
        self.reset()

    def reset(self):
        self.parser = SectionParser()
        self.active_panel = 0
        self.active_stream = 0
        self.pending_sel = None
        self.phase = 'capture'
        self.first_slot = None
        self.old_slot = None
        self.region_table = [None] * REGIONS
        self.next_region = 0
        self.store = {}
        self.order_errors = 0
        self.last_key = None
        self.current_region = None
        self.listener = None

    @property
    def active(self):
        return self.phase == 'capture'

    def select(self, panel, stream):
        if (panel, stream) == (self.active_panel, self.active_stream):
            self.pending_sel = None
        else:
            self.pending_sel = (panel, stream)

    def feed(self, panel, data, last):
        if panel != self.active_panel:
            return
        if self.phase == 'discard':
            if last:
                self.phase = 'wait_first'
                self.parser.state = 'header'
            return
        for event in self.parser.feed(data, last):
            if event[0] == 'header':
                self.header(event[1])
                if self.phase == 'discard':
                    if last and panel == self.active_panel:
                        self.phase = 'wait_first'
                        self.parser.state = 'header'
                    return
            elif event[0] == 'prb':
                _, hdr, prb, exponent, mant = event
                if self.current_region is not None and hdr['stream'] == self.active_stream:
                    word = self.current_region * REGION_WORDS + prb // 4
                    self.store[(prb % 4, word)] = ((hdr['slot'], hdr['symbol'], prb), mant)
                    if self.listener is not None:
                        self.listener(hdr['slot'], hdr['symbol'], prb)

    def header(self, hdr):
        stream = hdr['stream']
        key = (hdr['slot'], hdr['symbol'])
        if self.phase == 'capture' and key != self.last_key:
            if stream != self.active_stream:
                self.order_errors = min(MASK16, self.order_errors + 1)
        self.last_key = key
        self.current_region = None
        if stream != self.active_stream:
            return
        if self.phase == 'capture':
            if self.pending_sel is not None and self.old_slot is not None and \
                    hdr['slot'] != self.old_slot:
                self.active_panel, self.active_stream = self.pending_sel
                self.pending_sel = None
                self.phase = 'discard'
                self.first_slot = None
                self.parser.state = 'discard'
                self.last_key = None
                return
            self.old_slot = hdr['slot']
            self.allocate(key)
        elif self.phase == 'wait_first':
            if self.first_slot is None:
                self.first_slot = hdr['slot']
                return
            if hdr['slot'] == self.first_slot:
                return
            self.phase = 'capture'
            self.old_slot = hdr['slot']
            self.allocate(key)

    def allocate(self, key):
        for region, entry in enumerate(self.region_table):
            if entry == key:
                self.current_region = region
                return
        region = self.next_region
        self.next_region = (self.next_region + 1) % REGIONS
        self.region_table[region] = key
        self.current_region = region

    def fetch(self, slot, symbol, prb):
        for region, entry in enumerate(self.region_table):
            if entry == (slot, symbol):
                word = self.store.get((prb % 4, region * REGION_WORDS + prb // 4))
                if word is not None and word[0] == (slot, symbol, prb):
                    return True, word[1]
                return False, 0
        return False, 0


# top

def load_tracker():
    import tracker
    return tracker


def tracker_groups(words):
    return [(signed(word, 28), signed(word >> 28, 28)) for word in words]


class Top:
    def __init__(self, tracker=None, stages=None):
        self.cordic = Cordic(stages)
        self.tracker = tracker if tracker is not None else load_tracker()
        self.partitions = [Partition(j, self.cordic) for j in range(PANELS)]
        self.capture = RefCapture()
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.capture.reset()
        self.ctrl = 0
        self.ref_sel = 0
        self.trk_gain = self.tracker.GAIN_RESET_VALUE
        self.loop_words = [0] * (PANELS * STREAMS)
        self.loop_valid = 0
        self.queue = []
        self.allow_overrun = False
        self.overruns = 0
        self.updates = 0
        self.skips = 0
        self.tracker_log = []

    # beats

    def feed(self, panel, data, last, fetch_listener=None):
        self.capture.feed(panel, data, last)
        partition = self.partitions[panel]
        before = len(partition.events)
        fetch = self.capture.fetch
        if fetch_listener is not None:
            def fetch(slot, symbol, prb):
                hit, mant = self.capture.fetch(slot, symbol, prb)
                fetch_listener(panel, slot, symbol, prb, hit)
                return hit, mant
        outputs = partition.feed(data, last, fetch)
        for event in partition.events[before:]:
            self.slot_event(event)
        return outputs

    def slot_event(self, event):
        if not self.ctrl & 1:
            event['ignored'] = True
            return
        for queued in self.queue:
            if (queued['panel'], queued['stream']) == (event['panel'], event['stream']):
                if not self.allow_overrun:
                    raise RuntimeError('slot event for panel %d stream %d before the tracker '
                                       'finished the previous one' % (event['panel'], event['stream']))
                # the older estimate is dropped and the new event is processed
                self.queue.remove(queued)
                self.overruns = (self.overruns + 1) & MASK16
                break
        self.queue.append(event)

    def run_tracker(self):
        """Process every queued slot event, as the tracker does before it goes idle."""
        for event in self.queue:
            panel, stream = event['panel'], event['stream']
            partition = self.partitions[panel]
            groups = [partition.acc_word(event['bank'], stream, group) for group in range(GROUPS)]
            index = panel * STREAMS + stream
            valid = bool((self.loop_valid >> index) & 1)
            coef = partition.pending[stream]
            result, new_coef, new_loop = self.tracker.update(
                tracker_groups(groups), self.trk_gain, self.loop_words[index], valid, coef)
            entry = dict(event, result=result, coef_before=coef, coef_after=new_coef,
                         loop_before=self.loop_words[index], loop_after=new_loop,
                         loop_valid=valid, groups_words=groups)
            self.tracker_log.append(entry)
            if result == 'updated':
                partition.pending[stream] = new_coef & 0xFFFFFFFF
                self.loop_words[index] = new_loop
                self.loop_valid |= 1 << index
                self.updates = (self.updates + 1) & MASK16
            else:
                self.skips = (self.skips + 1) & MASK16
        self.queue = []

    # registers

    def status(self):
        busy = 1 if self.queue else 0
        value = busy | 1 << 1
        if self.capture.active:
            value |= 1 << 2
        value |= self.capture.active_panel << 4 | self.capture.active_stream << 6
        return value

    def read(self, addr):
        """(resp, data) of an AXI read."""
        addr &= 0xFFFC
        if addr == ADDR_ID:
            return RESP_OKAY, ID_VALUE
        if addr == ADDR_CTRL:
            return RESP_OKAY, self.ctrl
        if addr == ADDR_REF_SEL:
            return RESP_OKAY, self.ref_sel
        if addr == ADDR_TRK_GAIN:
            return RESP_OKAY, self.trk_gain
        if addr == ADDR_STATUS:
            return RESP_OKAY, self.status()
        if addr == ADDR_REF_ORDER_ERRORS:
            return RESP_OKAY, self.capture.order_errors
        if addr == ADDR_TRK_OVERRUNS:
            return RESP_OKAY, self.overruns
        if addr == ADDR_TRK_UPDATES:
            return RESP_OKAY, self.updates
        if addr == ADDR_TRK_SKIPS:
            return RESP_OKAY, self.skips
        if 0x1000 <= addr < 0x2000:
            panel = (addr - 0x1000) // 0x400
            word = ((addr - 0x1000) % 0x400) // 4
            return RESP_OKAY, self.partitions[panel].cb_read(word)
        if addr >= 0x8000:
            offset = addr - 0x8000
            panel = offset // 0x2000
            bank = (offset // 0x1000) % 2
            stream = (offset // 0x200) % 8
            group = (offset % 0x200) // 8
            half = (offset // 4) % 2
            if group >= GROUPS:
                return RESP_SLVERR, 0
            word = self.partitions[panel].acc_word(bank, stream, group)
            return RESP_OKAY, (word >> (32 * half)) & 0xFFFFFFFF
        return RESP_SLVERR, 0

    def write(self, addr, data, strb=0xF):
        addr &= 0xFFFC
        mapped = addr <= ADDR_TRK_SKIPS or 0x1000 <= addr < 0x2000 or \
            (addr >= 0x8000 and ((addr - 0x8000) % 0x200) // 8 < GROUPS)
        if not mapped:
            return RESP_SLVERR
        if strb != 0xF:
            return RESP_SLVERR
        if addr == ADDR_CTRL:
            self.ctrl = data & 1
        elif addr == ADDR_REF_SEL:
            self.ref_sel = data & 0x1F
            self.capture.select(data & 3, (data >> 2) & 7)
        elif addr == ADDR_TRK_GAIN:
            self.trk_gain = data & 0xFFFFFFFF
        elif 0x1000 <= addr < 0x2000:
            panel = (addr - 0x1000) // 0x400
            word = ((addr - 0x1000) % 0x400) // 4
            self.partitions[panel].cb_write(word, data)
        return RESP_OKAY
