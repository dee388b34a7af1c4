#!/usr/bin/env python3
# Directed cases for the front-end control bench, with the transactions they must give
# Usage: frontctl_cases.py OUTPUT_DIR

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import sre_model as model

FREE, FILLING, FULL, IN_USE = 0, 1, 2, 3
IDLE, UP, WAIT_DOWN, DOWN = 0, 1, 2, 3
BEATS = 512
JOB_DEPTH = 4
ORDER_DEPTH = 32
ORDER_RUN = 256
MASK32 = 0xFFFFFFFF

# The bench's mixer reads a peak's 1,024 words in the cycles after the pop, gets the
# last one two cycles later, and releases the buffer in the cycle after that.
PEAK_BUSY = 1027
FRAME_END_BUSY = 1

# operation codes, as in the bench; a line of cases.txt is a code and eight hex fields
OP_CHIRP = 1
OP_PACKET = 2
OP_JOB_HOLD = 3
OP_ORDER_HOLD = 4
OP_RESET = 5
OP_CHECK_DROPPED = 6
OP_CHECK_BUFFER = 7
OP_JOB = 8
OP_ORDER = 9
OP_END = 10
OP_CHECK_READY = 11

# references for the time of an operation
REF_ABS = 0
REF_CHIRP_END = 1
REF_ACCEPT = 2
REF_POP = 3
REF_CHIRP_START = 4


def frame_end_packet(tag):
    return 1 << 29 | (tag & 15) << 25


def reserved_packet(kind, value):
    return kind << 29 | (value & 0x1FFFFFFF)


def config_word(cfg):
    # config_t: nco_offset, thresh1, thresh2, range_scale
    return ((cfg['nco_offset'] & 0xFFF) << 40 | cfg['thresh1'] << 28
            | cfg['thresh2'] << 16 | cfg['range_scale'])


def kept(frame, number):
    # a FRAME packet keeps the frames from 8 to 1 below its number
    return (number - frame - 1) & MASK32 < 8


def job_word(frame_end, last, tag, buffer, up_bin, down_bin, cfg):
    # peak_job_t: frame_end, last, tag, buffer, up_bin, down_bin, cfg
    return (frame_end << 78 | last << 77 | tag << 73 | buffer << 72
            | up_bin << 62 | down_bin << 52 | config_word(cfg))


class Timeline:
    """Operations of the bench, each timed from a reference event."""

    def __init__(self):
        self.chirps = []
        self.packets = []
        self.events = []
        self.seed = 0x0100
        self.end = None

    def chirp(self, direction, beats, start=True, gap=0, ref=(REF_CHIRP_END, -1), delay=0):
        self.seed += 0x0101
        if ref == (REF_CHIRP_END, -1):
            ref = (REF_CHIRP_END, len(self.chirps) - 1) if self.chirps else (REF_ABS, 0)
        self.chirps.append({'ref': ref, 'delay': delay, 'start': int(start), 'dir': direction,
                            'beats': beats, 'seed': self.seed & 0xFFFF, 'gap': gap})
        return len(self.chirps) - 1

    def frame(self, delay=8, up_beats=BEATS, down_beats=BEATS, ref=(REF_CHIRP_END, -1)):
        up = self.chirp(0, up_beats, ref=ref, delay=delay)
        down = self.chirp(1, down_beats, delay=4)
        return up, down

    def packet(self, word, ref=(REF_ABS, 0), delay=0):
        self.packets.append({'ref': ref, 'delay': delay, 'word': word})
        return len(self.packets) - 1

    def event(self, code, ref, delay, *fields):
        self.events.append({'code': code, 'ref': ref, 'delay': delay, 'fields': list(fields)})

    def last_chirp(self):
        return (REF_CHIRP_END, len(self.chirps) - 1)

    def last_packet(self):
        return (REF_ACCEPT, len(self.packets) - 1)


class Reference:
    """Cycle-level reference of capture, peak_in and the bench's own stubs."""

    def __init__(self, timeline):
        self.timeline = timeline
        self.chirp_start = {}
        self.chirp_end = {}
        self.accept = {}
        self.pop = {}
        self.jobs = []
        self.orders = []
        self.drops = []
        self.memory = {}
        self.buffer_frame = [None, None]
        self.compute_reset()
        self.chirp_next = 0
        self.chirp_beat = 0
        self.chirp_cycle = None
        self.packet_next = 0
        self.mixer_busy_until = 0
        self.mixer_release = None
        self.pops = 0

    def compute_reset(self):
        self.beat = None
        self.state = IDLE
        self.current = 0
        self.count = 0
        self.synced_capture = False
        self.next_frame = None
        self.dropped = 0
        self.buffer_state = [FREE, FREE]
        self.orphan = [False, False]
        self.left_behind = [False, False]
        self.closed = [False, False]
        self.packet_valid = False
        self.packet_word = None
        self.pk_ready = False
        self.synced = False
        self.expected = None
        self.cfg = model.default_config()
        self.frame_set = None
        self.bind = None
        self.job_queue = []
        self.order_queue = []

    def resolve(self, ref):
        kind, index = ref
        table = {REF_ABS: {0: 0}, REF_CHIRP_END: self.chirp_end, REF_ACCEPT: self.accept,
                 REF_POP: self.pop, REF_CHIRP_START: self.chirp_start}[kind]
        return table.get(index)

    def due(self, item, cycle, after):
        base = self.resolve(item['ref'])
        return base is not None and cycle >= base + item['delay'] and cycle >= after

    # capture thread of the bench: one chirp after another
    def capture_pins(self, cycle):
        chirps = self.timeline.chirps
        if self.chirp_next >= len(chirps):
            return None
        chirp = chirps[self.chirp_next]
        if self.chirp_cycle is None:
            after = self.chirp_end.get(self.chirp_next - 1, 0)
            if not self.due(chirp, cycle, after):
                return None
            self.chirp_cycle = 0
            self.chirp_start[self.chirp_next] = cycle
        slot = self.chirp_cycle
        self.chirp_cycle += 1
        gap = chirp['gap']
        if gap and slot % (gap + 1) == gap:
            return None
        beat = self.chirp_beat
        self.chirp_beat += 1
        pins = {'start': chirp['start'] and beat == 0, 'dir': chirp['dir'],
                'seed': chirp['seed'], 'beat': beat}
        if self.chirp_beat == chirp['beats']:
            self.chirp_end[self.chirp_next] = cycle + 1
            self.chirp_next += 1
            self.chirp_beat = 0
            self.chirp_cycle = None
        return pins

    def run(self):
        timeline = self.timeline
        job_hold_until = -1
        order_hold_until = -1
        reset_until = -1
        fired = set()
        cycle = 0
        while True:
            # timeline events of this cycle
            for n, event in enumerate(timeline.events):
                if n in fired:
                    continue
                base = self.resolve(event['ref'])
                if base is None or cycle < base + event['delay']:
                    continue
                fired.add(n)
                code = event['code']
                fields = event['fields']
                if code == OP_JOB_HOLD:
                    job_hold_until = cycle + fields[0]
                elif code == OP_ORDER_HOLD:
                    order_hold_until = cycle + fields[0]
                elif code == OP_RESET:
                    reset_until = cycle + fields[0]
                elif code == OP_CHECK_DROPPED:
                    assert self.dropped == fields[0], (cycle, self.dropped, fields)
                elif code == OP_CHECK_BUFFER:
                    buffer, state, frame = fields
                    assert self.buffer_state[buffer] == state, (cycle, self.buffer_state, fields)
                    if state != FREE:
                        assert self.buffer_frame[buffer] == frame, (cycle, self.buffer_frame, fields)
                elif code == OP_CHECK_READY:
                    assert int(self.pk_ready) == fields[0], (cycle, self.pk_ready, fields)
                elif code == OP_END:
                    timeline.end = cycle
                    return
            rst = cycle < reset_until
            self.step(cycle, rst, cycle >= job_hold_until, cycle >= order_hold_until)
            cycle += 1
            if cycle > 2000000:
                raise RuntimeError('timeline does not end')

    def step(self, cycle, rst, job_free, order_free):
        pins = self.capture_pins(cycle)

        # peak driver
        presented = None
        if self.packet_next < len(self.timeline.packets):
            packet = self.timeline.packets[self.packet_next]
            after = self.accept.get(self.packet_next - 1, -1) + 1
            if self.due(packet, cycle, after):
                presented = packet['word']

        # mixer stub
        release = None
        if self.mixer_release is not None and cycle == self.mixer_release[0]:
            release = self.mixer_release[1]
            self.mixer_release = None
        job_ready = job_free and not rst and cycle >= self.mixer_busy_until
        order_ready = order_free and not rst

        # outputs as seen in this cycle
        job_pop = job_ready and bool(self.job_queue)
        order_pop = order_ready and bool(self.order_queue)
        accepted = presented is not None and self.pk_ready

        if accepted:
            self.accept[self.packet_next] = cycle
            self.packet_next += 1
        if job_pop:
            job = self.job_queue[0]
            self.pop[self.pops] = cycle
            self.pops += 1
            # the bench reads only a buffer that is still held when the job is popped
            skip = int(self.buffer_state[job['buffer']] not in (FULL, IN_USE))
            seeds = [0, 0] if job['frame_end'] or skip else self.buffer_seeds(job)
            self.jobs.append(dict(job, pop=cycle, seeds=seeds, skip=skip))
            busy = FRAME_END_BUSY if job['frame_end'] or skip else PEAK_BUSY
            self.mixer_busy_until = cycle + busy
            if job['last']:
                self.mixer_release = (cycle + busy, job['buffer'])
        if order_pop:
            self.orders.append(self.order_queue[0]['records'][0])

        if rst:
            self.compute_reset()
            self.mixer_busy_until = 0
            self.mixer_release = None
            return

        state = list(self.buffer_state)
        frames = list(self.buffer_frame)
        orphans = list(self.orphan)
        self.capture_step(cycle, release)
        self.peak_step(cycle, state, frames, orphans, accepted, presented, job_pop, order_pop)
        self.beat = pins

    def write(self, direction, beat):
        index = 4 * self.current + 2 * direction + (beat >> 8)
        self.memory[(index, beat & 255)] = (self.beat['seed'], self.beat['beat'])

    def buffer_seeds(self, job):
        # a bound buffer must hold one whole chirp in each direction
        seeds = []
        for direction in (0, 1):
            found = set()
            for beat in range(BEATS):
                index = 4 * job['buffer'] + 2 * direction + (beat >> 8)
                seed, written = self.memory[(index, beat & 255)]
                assert written == beat, (job, direction, beat, written)
                found.add(seed)
            assert len(found) == 1, (job, direction, found)
            seeds.append(found.pop())
        return seeds

    def start_frame(self, cycle, frame_set):
        number = self.next_frame
        self.next_frame = (number + 1) & MASK32
        free = [b for b in (0, 1) if self.buffer_state[b] == FREE]
        if not free:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.drops.append((cycle, number))
            self.state = IDLE
            return
        self.current = free[0]
        self.buffer_state[self.current] = FILLING
        self.buffer_frame[self.current] = number
        self.orphan[self.current] = frame_set is not None and not kept(number, frame_set)
        self.state = UP
        self.count = 0
        self.write(0, 0)
        self.count = 1

    def capture_step(self, cycle, release):
        old_state = list(self.buffer_state)
        old_frame = list(self.buffer_frame)
        touched = [False, False]
        claimed = None
        beat = self.beat

        # capture's own transitions, on the beat in the input register
        if beat is not None:
            before = self.current
            if beat['start'] and beat['dir'] == 0:
                if self.state != IDLE:
                    self.buffer_state[self.current] = FREE
                    touched[before] = True
                    self.state = IDLE
                if self.synced_capture:
                    self.start_frame(cycle, self.frame_set)
                    if self.state == UP:
                        touched[self.current] = True
                        claimed = self.current
            elif beat['start']:
                if self.state == WAIT_DOWN:
                    self.state = DOWN
                    self.write(1, 0)
                    self.count = 1
                elif self.state in (UP, DOWN):
                    self.buffer_state[self.current] = FREE
                    touched[self.current] = True
                    self.state = IDLE
            elif self.state in (UP, DOWN):
                self.write(int(self.state == DOWN), self.count)
                self.count += 1
                if self.count == BEATS:
                    if self.state == UP:
                        self.state = WAIT_DOWN
                    else:
                        self.buffer_state[self.current] = FULL
                        touched[self.current] = True
                        self.state = IDLE

        # the mixer's release and peak_in's bind, on buffers that capture left alone
        for b in (0, 1):
            if touched[b]:
                continue
            if release == b and old_state[b] in (FULL, IN_USE):
                self.buffer_state[b] = FREE
            elif self.bind == b and old_state[b] == FULL:
                self.buffer_state[b] = IN_USE

        # a FRAME packet orphans the other frames held or being captured outside its window
        if self.frame_set is not None:
            for b in (0, 1):
                if b != claimed and old_state[b] != FREE and not kept(old_frame[b], self.frame_set):
                    self.orphan[b] = True
            self.next_frame = self.frame_set
            self.synced_capture = True

    def behind(self, frame):
        # more than 8 below the expected frame, as 32-bit serial numbers
        if self.expected is None or frame is None:
            return False
        distance = (self.expected - frame) & MASK32
        return 8 < distance < 1 << 31

    def peak_step(self, cycle, state, frames, orphans, accepted, presented, job_pop, order_pop):
        self.frame_set = None
        self.bind = None
        waiting = False
        job_push = None
        order_push = None

        # held buffers that no record can close any more
        # The distance to the expected frame is registered, so a buffer that a record
        # leaves behind is stranded from the second cycle after the record is decided.
        for b in (0, 1):
            if state[b] == FREE:
                self.closed[b] = False
        stranded = [b for b in (0, 1) if state[b] in (FULL, IN_USE) and not self.closed[b]
                    and (orphans[b] or self.left_behind[b])]
        self.left_behind = [self.behind(frames[b]) for b in (0, 1)]
        close = None
        if stranded and not self.packet_valid and not self.pk_ready and len(self.job_queue) < JOB_DEPTH:
            close = stranded[0]
            job_push = {'frame_end': 1, 'last': 1, 'tag': 0, 'buffer': close, 'up_bin': 0, 'down_bin': 0,
                        'cfg': dict(self.cfg), 'frame': frames[close], 'close': 1}
            self.closed[close] = True

        if self.packet_valid:
            word = self.packet_word
            kind = word >> 29
            tag = word >> 25 & 15
            last = word >> 24 & 1
            if kind in (0, 1) and self.synced:
                d = (tag - self.expected) & 15
                frame = (self.expected + d - (16 if d >= 8 else 0)) & MASK32
                filling = any(state[b] == FILLING and frames[b] == frame and not orphans[b]
                              for b in (0, 1))
                held = [b for b in (0, 1) if state[b] in (FULL, IN_USE) and frames[b] == frame
                        and not orphans[b] and not self.closed[b]]
                if filling:
                    waiting = True
                else:
                    if held:
                        job_push = {'frame_end': int(kind == 1), 'last': int(last or kind == 1),
                                    'tag': tag, 'buffer': held[0],
                                    'up_bin': word & 0x3FF, 'down_bin': word >> 10 & 0x3FF,
                                    'cfg': dict(self.cfg), 'frame': frame}
                        if kind == 0:
                            self.bind = held[0]
                        if kind == 1 or last:
                            self.closed[held[0]] = True
                    if kind == 0:
                        order_push = {'lost': int(not held), 'tag': tag, 'frame': frame}
                    if (kind == 1 or last) and d < 8:
                        self.expected = (frame + 1) & MASK32
            elif kind == 0:
                order_push = {'lost': 1, 'tag': tag, 'frame': None}
            elif kind == 2:
                self.cfg['thresh2'] = word >> 12 & 0xFFF
                self.cfg['thresh1'] = word & 0xFFF
            elif kind == 3:
                self.cfg['range_scale'] = word & 0xFFFF
            elif kind == 4:
                self.cfg['nco_offset'] = model.signed(word, 12)
            elif kind == 5:
                self.expected = word & 0xFFFF
                self.synced = True
                self.frame_set = self.expected

        if job_pop:
            self.job_queue.pop(0)
        if job_push:
            self.job_queue.append(job_push)

        # record-order queue: pairing takes one record at a time, and a lost peak joins
        # a lost entry of its tag at the tail, unless that entry left in this cycle
        if order_pop:
            head = self.order_queue[0]
            head['records'].pop(0)
            if not head['records']:
                self.order_queue.pop(0)
        if order_push:
            tail = self.order_queue[-1] if self.order_queue else None
            if (order_push['lost'] and tail is not None and tail['lost']
                    and tail['tag'] == order_push['tag'] and len(tail['records']) < ORDER_RUN):
                tail['records'].append(order_push)
            else:
                self.order_queue.append({'lost': order_push['lost'], 'tag': order_push['tag'],
                                         'records': [order_push]})

        # A cycle with a stranded buffer and no close keeps pk_ready low in the next one.
        # A close lets it rise even while the other buffer still waits for its own.
        self.packet_valid = accepted or waiting
        if accepted:
            self.packet_word = presented
        self.pk_ready = (not self.packet_valid and len(self.job_queue) < JOB_DEPTH
                         and len(self.order_queue) < ORDER_DEPTH
                         and not (stranded and close is None))


def build():
    t = Timeline()
    last_chirp = lambda: (REF_CHIRP_END, len(t.chirps) - 1)
    last_packet = lambda: (REF_ACCEPT, len(t.packets) - 1)

    # power-up reset, then unsynchronized traffic
    t.event(OP_RESET, (REF_ABS, 0), 0, 4)
    t.event(OP_CHECK_READY, (REF_ABS, 0), 4, 0)
    t.event(OP_CHECK_READY, (REF_ABS, 0), 5, 1)
    t.chirp(0, BEATS, ref=(REF_ABS, 0), delay=20)
    t.chirp(1, BEATS, delay=2)
    t.packet(model.thresh_packet(0x123, 0x456), (REF_ABS, 0), 30)
    t.packet(model.peak_packet(3, 0, 11, 12), last_packet(), 2)
    t.packet(frame_end_packet(3), last_packet(), 2)
    t.packet(model.peak_packet(4, 1, 13, 14), last_packet(), 2)
    t.packet(reserved_packet(6, 0x1234567), last_packet(), 2)
    t.packet(reserved_packet(7, 0x7654321), last_packet(), 2)
    t.event(OP_CHECK_BUFFER, last_chirp(), 4, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, last_chirp(), 4, 1, FREE, 0)
    t.event(OP_CHECK_DROPPED, last_chirp(), 4, 0)

    # FRAME packet, then an up chirp exactly four cycles after its acceptance
    t.packet(model.range_packet(0x2345), last_chirp(), 20)
    t.packet(model.nco_packet(-5), last_packet(), 2)
    frame_packet = t.packet(model.frame_packet(100), last_packet(), 2)
    t.frame(ref=(REF_ACCEPT, frame_packet), delay=4)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, frame_packet), 8, 0, FILLING, 100)
    t.event(OP_CHECK_BUFFER, last_chirp(), 3, 0, FULL, 100)

    # several peaks of one frame, with a configuration change between them
    t.packet(model.peak_packet(100, 0, 21, 22), last_chirp(), 10)
    t.packet(model.thresh_packet(0x0F0, 0x0E0), last_packet(), 1)
    t.packet(model.peak_packet(100, 0, 23, 24), last_packet(), 1)
    t.packet(model.peak_packet(100, 1, 25, 26), last_packet(), 1)

    # frame 101 in buffer 1, closed by a frame-end record
    t.frame(delay=30)
    t.packet(frame_end_packet(101), last_chirp(), 5)

    # a peak that arrives while its down chirp is still being captured
    up, down = t.frame(delay=2600)
    waiting = t.packet(model.peak_packet(102, 1, 31, 32), (REF_CHIRP_START, down), 100)
    t.event(OP_CHECK_READY, (REF_ACCEPT, waiting), 50, 0)
    t.event(OP_CHECK_READY, (REF_CHIRP_END, down), 5, 1)

    # both buffers busy: frame 105 is dropped and its records are lost
    t.event(OP_JOB_HOLD, last_chirp(), 2990, 7000)
    t.frame(delay=3000)
    t.frame(delay=10)
    t.frame(delay=10)
    t.event(OP_CHECK_DROPPED, last_chirp(), 3, 1)
    t.packet(model.peak_packet(103, 0, 41, 42), last_chirp(), 10)
    t.packet(model.peak_packet(103, 0, 43, 44), last_packet(), 1)
    t.packet(model.peak_packet(103, 0, 45, 46), last_packet(), 1)
    t.packet(model.peak_packet(103, 1, 47, 48), last_packet(), 1)
    blocked = t.packet(frame_end_packet(104), last_packet(), 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, blocked - 1), 30, 0)
    t.packet(model.peak_packet(105, 1, 49, 50), last_packet(), 1)
    t.packet(frame_end_packet(105), last_packet(), 1)

    # an up start one cycle before a release is dropped, one at the release claims
    race = t.chirp(0, 1, ref=(REF_POP, 8), delay=PEAK_BUSY - 1)
    t.chirp(0, BEATS, delay=0)
    t.chirp(1, BEATS, delay=3)
    t.packet(frame_end_packet(106), last_chirp(), 10)
    t.packet(model.peak_packet(107, 1, 51, 52), last_packet(), 1)
    t.event(OP_CHECK_DROPPED, (REF_CHIRP_START, race + 1), 3, 2)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, race + 1), 3, 0, FILLING, 107)

    # short chirps, a down chirp without its up chirp, cap_start in mid-chirp
    t.frame(delay=3000, up_beats=300)
    t.packet(model.peak_packet(108, 1, 61, 62), last_chirp(), 10)
    t.frame(delay=10, down_beats=200)
    t.chirp(0, 1, delay=0)
    t.chirp(1, BEATS, delay=5)
    t.packet(model.peak_packet(109, 1, 63, 64), last_chirp(), 10)
    t.packet(frame_end_packet(110), last_packet(), 1)
    t.event(OP_CHECK_BUFFER, last_chirp(), 3, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, last_chirp(), 3, 1, FREE, 0)

    # down chirp first
    t.chirp(1, BEATS, delay=10)
    t.frame(delay=10)
    t.packet(model.peak_packet(111, 1, 65, 66), last_chirp(), 10)

    # start in mid-chirp
    t.chirp(0, 200, delay=3000)
    t.frame(delay=0)
    t.packet(model.peak_packet(112, 1, 67, 68), last_chirp(), 10)
    t.packet(model.peak_packet(113, 1, 69, 70), last_packet(), 1)
    t.frame(delay=3000, down_beats=100)
    t.chirp(1, BEATS, delay=0)
    t.packet(frame_end_packet(114), last_chirp(), 10)

    # long chirp
    t.frame(delay=3000, up_beats=600, down_beats=530)
    t.chirp(0, 0x20, start=False, delay=0)
    t.packet(model.peak_packet(115, 1, 71, 72), last_chirp(), 10)

    # beat gaps
    t.chirp(0, BEATS, gap=3, delay=3000)
    t.chirp(1, BEATS, gap=1, delay=0)
    t.packet(model.peak_packet(116, 1, 73, 74), last_chirp(), 10)

    # The nine lost peaks of frame 119 share one order entry, so none of them waits at
    # the port while the frame numbers move on by sixteen. The frame-ends of 120 to 134
    # follow at once, the peak of 135 comes before its frame and is lost, and a frame-end
    # of 135 frees its buffer after capture.
    t.frame(delay=3000)
    t.frame(delay=10)
    start = len(t.chirps) - 1
    t.event(OP_JOB_HOLD, last_chirp(), 0, 200)
    t.packet(frame_end_packet(117), last_chirp(), 5)
    t.packet(frame_end_packet(118), last_packet(), 1)
    t.event(OP_ORDER_HOLD, last_packet(), 4, 5000)
    for n in range(8):
        t.packet(model.peak_packet(119, 0, 80 + n, 90 + n), last_packet(), 1)
    wrapped = t.packet(model.peak_packet(119, 1, 99, 98), last_packet(), 1)
    for n in range(16):
        t.chirp(0, 1, ref=(REF_CHIRP_END, start), delay=20 + 4 * n)
    t.frame(delay=220)
    t.event(OP_CHECK_BUFFER, last_chirp(), 3, 0, FULL, 135)
    t.event(OP_ORDER_HOLD, last_chirp(), 5, 0)
    for n in range(120, 135):
        t.packet(frame_end_packet(n), (REF_ACCEPT, wrapped), 2 if n == 120 else 0)
    t.packet(model.peak_packet(135, 1, 100, 101), last_packet(), 1)
    t.event(OP_CHECK_DROPPED, last_chirp(), 3, 18)
    t.packet(frame_end_packet(135), last_chirp(), 10)

    # compute reset with a frame half captured and peaks queued
    t.frame(delay=3000)
    t.event(OP_JOB_HOLD, last_chirp(), 0, 3000)
    t.packet(model.peak_packet(136, 0, 110, 111), last_chirp(), 5)
    t.packet(model.peak_packet(136, 1, 112, 113), last_packet(), 1)
    up, down = t.frame(delay=10)
    t.event(OP_RESET, (REF_CHIRP_START, down), 100, 4)
    t.event(OP_CHECK_READY, (REF_CHIRP_START, down), 104, 0)
    t.event(OP_CHECK_READY, (REF_CHIRP_START, down), 105, 1)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, down), 105, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, down), 105, 1, FREE, 0)
    t.event(OP_CHECK_DROPPED, (REF_CHIRP_START, down), 105, 0)
    t.packet(model.peak_packet(137, 1, 114, 115), (REF_CHIRP_START, down), 104)
    t.packet(frame_end_packet(137), last_packet(), 0)
    t.frame(delay=10)
    t.packet(model.peak_packet(138, 1, 116, 117), last_chirp(), 10)
    resync = t.packet(model.frame_packet(0xFFFE), last_packet(), 1)
    t.frame(ref=(REF_ACCEPT, resync), delay=40)
    t.packet(model.peak_packet(0xE, 1, 118, 119), last_chirp(), 10)

    # frame 0xFFFF, with new settings between its two peaks, then 0x10000
    t.frame(delay=3000)
    t.packet(model.peak_packet(0xF, 0, 120, 121), last_chirp(), 10)
    t.packet(model.nco_packet(0x7FF), last_packet(), 1)
    t.packet(model.range_packet(0xFFFF), last_packet(), 1)
    t.packet(model.peak_packet(0xF, 1, 122, 123), last_packet(), 1)
    t.frame(delay=3000)
    t.packet(model.peak_packet(0x0, 1, 124, 125), last_chirp(), 10)

    # a FRAME packet that repeats the next number moves the expected frame into the
    # next group of sixteen, and the peaks right behind it still find frame 0x2F
    t.packet(model.frame_packet(0x002F), last_chirp(), 10)
    t.frame(delay=3000)
    t.packet(model.frame_packet(0x0030), last_chirp(), 10)
    t.packet(model.peak_packet(0xF, 0, 126, 127), last_packet(), 0)
    t.packet(model.peak_packet(0xF, 1, 128, 129), last_packet(), 0)

    # a stray peak of 0x2F, decided in the cycle of the release, is lost because the
    # closing peak before it closed the buffer, and 0x30 finds buffer 0 free
    t.packet(model.peak_packet(0xF, 0, 132, 133), (REF_POP, 23), PEAK_BUSY - 1)
    t.frame(delay=3000)
    t.packet(model.peak_packet(0x0, 1, 130, 131), last_chirp(), 10)

    # an older closing record leaves the expected number alone, so a peak of 0x32
    # right behind it still binds
    t.frame(delay=3000)
    t.frame(delay=10)
    t.packet(model.peak_packet(0x9, 1, 134, 135), last_chirp(), 10)
    t.packet(model.peak_packet(0x2, 0, 136, 137), last_packet(), 0)

    # 0x31 and 0x32 stay held, so every later frame is dropped and the count saturates
    t.chirp(0, 1, delay=1200)
    for n in range(0xFFFF + 4):
        t.chirp(0, 1, delay=0)
        if n == 0xFFFE:
            t.event(OP_CHECK_DROPPED, last_chirp(), 2, 0xFFFF)
    t.event(OP_CHECK_DROPPED, last_chirp(), 2, 0xFFFF)
    t.event(OP_CHECK_BUFFER, last_chirp(), 2, 0, FULL, 0x31)
    t.event(OP_CHECK_BUFFER, last_chirp(), 2, 1, IN_USE, 0x32)

    frame_far_ahead(t)
    frame_keeps_window(t)
    left_behind(t)
    in_use_left_behind(t)
    frame_backwards(t)
    frame_meets_capture(t)
    closed_by_frame_end(t)
    same_tag_run(t)
    run_limit(t)
    alternating_fill(t)
    t.event(OP_END, t.last_packet(), 3000)
    return t


def frame_far_ahead(t):
    # A FRAME packet far ahead orphans both held frames, 0x31 and 0x32. The block queues
    # a frame-end for each, buffer 0 first, and frames 0x500 and 0x501 take the buffers.
    far = t.packet(model.frame_packet(0x500), t.last_chirp(), 100)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, far), 3, 0, FULL, 0x31)
    t.frame(ref=(REF_ACCEPT, far), delay=40)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 3, 0, FULL, 0x500)
    t.frame(delay=10)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 3, 1, FULL, 0x501)

    # A FRAME packet that repeats 0x500 orphans both held frames without leaving them
    # behind. They are marked 3 cycles after the packet is taken. pk_ready is low in the
    # next cycle, in which the close of buffer 0 is queued, and high in the cycle after,
    # although buffer 1 still waits. It is low again for the close of buffer 1, 6 cycles
    # after the packet is taken, and then stays high.
    again = t.packet(model.frame_packet(0x500), t.last_chirp(), 20)
    t.event(OP_CHECK_READY, (REF_ACCEPT, again), 4, 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, again), 5, 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, again), 6, 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, again), 7, 1)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, again), 30, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, again), 30, 1, FREE, 0)
    t.frame(ref=(REF_ACCEPT, again), delay=40)
    t.frame(delay=10)


def frame_keeps_window(t):
    # A FRAME packet keeps the frames from 8 to 1 below its number. With 0x500 and 0x501
    # held, 0x509 orphans 0x500 and keeps 0x501, which a peak still binds at 8 below the
    # expected frame. With 0x509 and 0x50A held, 0x50A keeps 0x509 and orphans 0x50A,
    # so a peak of 0x50A right behind the packet is lost.
    t.packet(model.frame_packet(0x509), t.last_chirp(), 20)
    kept_peak = t.packet(model.peak_packet(0x501, 1, 150, 151), t.last_packet(), 20)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, kept_peak), 10, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, kept_peak), 10, 1, IN_USE, 0x501)
    t.frame(ref=(REF_ACCEPT, kept_peak), delay=1200)
    t.frame(delay=10)
    t.packet(model.frame_packet(0x50A), t.last_chirp(), 20)
    t.packet(model.peak_packet(0x50A, 0, 152, 153), t.last_packet(), 0)
    t.packet(model.peak_packet(0x509, 1, 154, 155), t.last_packet(), 1)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 10, 0, IN_USE, 0x509)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 10, 1, FREE, 0)


def left_behind(t):
    # A held frame more than 8 below the expected one is freed by a frame-end of the
    # block's own. Frame-ends of 0xA07 and 0xA08 move the expected frame to 0xA08 and
    # then 0xA09 with 0xA00 held, and the second one frees it for frame 0xA01.
    sync = t.packet(model.frame_packet(0xA00), t.last_packet(), 1200)
    t.frame(ref=(REF_ACCEPT, sync), delay=40)
    edge = t.packet(frame_end_packet(0xA07), t.last_chirp(), 10)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, edge), 20, 0, FULL, 0xA00)
    beyond = t.packet(frame_end_packet(0xA08), t.last_packet(), 30)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, beyond), 20, 0, FREE, 0)
    up, down = t.frame(ref=(REF_ACCEPT, beyond), delay=40)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, up), 3, 0, FILLING, 0xA01)

    # The frame-end of 0xA10 leaves the held 0xA01 behind. The buffer is stranded from
    # the second cycle after the record is decided, 3 cycles after it is taken, and
    # pk_ready is still high then, so a packet taken in that cycle would be decided
    # before the close. pk_ready is low in the next cycle, in which the close is queued.
    jump = t.packet(frame_end_packet(0xA10), t.last_chirp(), 20)
    t.event(OP_CHECK_READY, (REF_ACCEPT, jump), 3, 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, jump), 4, 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, jump), 5, 1)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, jump), 20, 0, FREE, 0)


def in_use_left_behind(t):
    # A frame left behind while the mixer reads a peak of it is released only after
    # that read. A peak binds 0xB00 at 8 below the expected frame, and the frame-end of
    # 0xB08 leaves it behind in mid-read.
    sync = t.packet(model.frame_packet(0xB00), t.last_packet(), 100)
    t.frame(ref=(REF_ACCEPT, sync), delay=40)
    t.packet(frame_end_packet(0xB07), t.last_chirp(), 10)
    peak = t.packet(model.peak_packet(0xB00, 0, 160, 161), t.last_packet(), 1)
    t.packet(frame_end_packet(0xB08), (REF_ACCEPT, peak), 100)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, peak), 1028, 0, IN_USE, 0xB00)
    t.event(OP_CHECK_BUFFER, (REF_ACCEPT, peak), 1040, 0, FREE, 0)


def frame_backwards(t):
    # A FRAME packet backwards, to 0xBFF, whose pulse meets the up start of the next
    # frame. That frame takes the old number 0xC01, and it and the held 0xC00 become
    # orphans. A peak of 0xC01 during its capture is lost at once instead of waiting,
    # each orphan is freed by a frame-end of the block's own, and the next frames are
    # numbered 0xBFF and 0xC00.
    sync = t.packet(model.frame_packet(0xC00), t.last_packet(), 1200)
    t.frame(ref=(REF_ACCEPT, sync), delay=40)
    back = t.packet(model.frame_packet(0xBFF), t.last_chirp(), 20)
    up = t.chirp(0, BEATS, ref=(REF_ACCEPT, back), delay=1)
    t.chirp(1, BEATS, delay=4)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, up), 3, 1, FILLING, 0xC01)
    early = t.packet(model.peak_packet(0xC01, 0, 170, 171), t.last_packet(), 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, early), 3, 1)
    t.packet(model.peak_packet(0xC00, 0, 172, 173), t.last_packet(), 1)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 10, 0, FREE, 0)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 20, 1, FREE, 0)
    t.frame(delay=40)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 3, 0, FULL, 0xBFF)
    t.frame(delay=10)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 3, 1, FULL, 0xC00)
    t.packet(model.peak_packet(0xBFF, 1, 174, 175), t.last_chirp(), 10)
    t.packet(frame_end_packet(0xC00), t.last_packet(), 1)


def frame_meets_capture(t):
    # A FRAME packet of 0x701 whose pulse meets the up start of 0x700 keeps that frame,
    # and a peak of 0x700 waits for its capture and binds it. A second FRAME packet of
    # 0x701 in the middle of capturing 0x701 orphans it, so a peak of 0x701 is lost at
    # once, and the frame is freed by a frame-end of the block's own once it is full.
    sync = t.packet(model.frame_packet(0x700), t.last_packet(), 1200)
    meet = t.packet(model.frame_packet(0x701), (REF_ACCEPT, sync), 40)
    up = t.chirp(0, BEATS, ref=(REF_ACCEPT, meet), delay=1)
    t.chirp(1, BEATS, delay=4)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_START, up), 3, 0, FILLING, 0x700)
    t.packet(model.peak_packet(0x700, 1, 176, 177), t.last_packet(), 0)
    up, down = t.frame(delay=20)
    t.packet(model.frame_packet(0x701), (REF_CHIRP_START, up), 300)
    early = t.packet(model.peak_packet(0x701, 0, 178, 179), t.last_packet(), 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, early), 3, 1)
    t.event(OP_CHECK_BUFFER, (REF_CHIRP_END, down), 40, 1, FREE, 0)


def closed_by_frame_end(t):
    # A peak behind its frame's frame-end is lost, since the frame-end closed the buffer,
    # although the job hold keeps the mixer from releasing it yet
    sync = t.packet(model.frame_packet(0xF00), t.last_packet(), 1200)
    t.frame(ref=(REF_ACCEPT, sync), delay=40)
    t.event(OP_JOB_HOLD, t.last_chirp(), 0, 200)
    t.packet(frame_end_packet(0xF00), t.last_chirp(), 10)
    t.packet(model.peak_packet(0xF00, 0, 180, 181), t.last_packet(), 1)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 10, 0, FULL, 0xF00)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 250, 0, FREE, 0)


def same_tag_run(t):
    # Forty lost peaks of one tag share one order entry while pairing is held, so
    # pk_ready stays high. A peak of that tag decided in the cycle in which pairing takes
    # the entry's last record starts a new entry. Back to back, peak n is taken 2 + 2n
    # cycles after the FRAME packet.
    sync = t.packet(model.frame_packet(0xD00), t.last_packet(), 300)
    t.event(OP_ORDER_HOLD, (REF_ACCEPT, sync), 0, 2000)
    for n in range(40):
        t.packet(model.peak_packet(0xD03, 0, n, n), t.last_packet(), 1)
    run = len(t.packets) - 1
    t.event(OP_CHECK_READY, (REF_ACCEPT, sync), 2 + 2 * 36, 1)
    t.event(OP_ORDER_HOLD, (REF_ACCEPT, sync), 2 + 2 * 39 + 2, 0)
    t.packet(model.peak_packet(0xD03, 0, 50, 50), (REF_ACCEPT, run), 40)
    t.packet(model.peak_packet(0xD03, 0, 51, 51), t.last_packet(), 1)


def run_limit(t):
    # An entry takes at most 256 records, so 257 lost peaks of one tag take two entries,
    # and 30 lost peaks of alternating tags behind them fill the 32 entries. pk_ready
    # rises again only after pairing has taken the first 256 records. Peak n is taken
    # 2n cycles after the first.
    first = t.packet(model.peak_packet(0xD05, 0, 0, 0), t.last_packet(), 100)
    t.event(OP_ORDER_HOLD, (REF_ACCEPT, first), 0, 2000)
    for n in range(1, 257):
        t.packet(model.peak_packet(0xD05, 0, n, n), t.last_packet(), 1)
    for n in range(30):
        t.packet(model.peak_packet(0xD06 + n % 2, 0, n, n), t.last_packet(), 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, first), 2 * 200, 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, first), 2 * 286 + 2, 0)
    t.event(OP_ORDER_HOLD, (REF_ACCEPT, first), 2 * 286 + 20, 0)
    t.event(OP_CHECK_READY, (REF_ACCEPT, first), 2 * 286 + 20 + 250, 0)
    t.packet(model.peak_packet(0xD06, 0, 99, 99), t.last_packet(), 1)


def alternating_fill(t):
    # Lost peaks of alternating tags take one entry each, so 32 of them fill the order
    # queue and pk_ready falls. The next record, a closing peak of 0xE00, waits at the
    # port while frames 0xE00 to 0xE0F start and are cut short and 0xE10 is captured,
    # and is then lost rather than binding 0xE10, whose tag it shares. Frame-ends of
    # 0xE08 and 0xE10 then close 0xE10.
    sync = t.packet(model.frame_packet(0xE00), t.last_packet(), 600)
    t.event(OP_ORDER_HOLD, (REF_ACCEPT, sync), 0, 5000)
    for n in range(32):
        t.packet(model.peak_packet(0xDFE - n % 2, 0, n, n), t.last_packet(), 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, sync), 2 + 2 * 20, 1)
    t.event(OP_CHECK_READY, (REF_ACCEPT, sync), 2 + 2 * 31 + 2, 0)
    waiting = t.packet(model.peak_packet(0xE00, 1, 190, 191), t.last_packet(), 1)
    t.chirp(0, 1, ref=(REF_ACCEPT, sync), delay=100)
    for n in range(15):
        t.chirp(0, 1, delay=3)
    t.frame(delay=20)
    t.event(OP_CHECK_READY, t.last_chirp(), 3, 0)
    t.event(OP_CHECK_BUFFER, t.last_chirp(), 3, 0, FULL, 0xE10)
    t.event(OP_ORDER_HOLD, t.last_chirp(), 5, 0)
    t.packet(frame_end_packet(0xE08), (REF_ACCEPT, waiting), 100)
    t.packet(frame_end_packet(0xE10), t.last_packet(), 1)
    t.event(OP_CHECK_BUFFER, t.last_packet(), 20, 0, FREE, 0)


def check_cases(ref):
    """The outcome that each case states, read from the reference run."""
    orders = [(o['lost'], o['tag']) for o in ref.orders]
    jobs = [(j['frame_end'], j['tag'], j['buffer'], j['frame']) for j in ref.jobs]
    dropped = [number for cycle, number in ref.drops]
    lost_frames = [o['frame'] for o in ref.orders if o['lost']]

    # unsynchronized: the two peaks are lost and nothing is queued
    assert orders[:2] == [(1, 3), (1, 4)], orders[:2]

    # frame 100: three peaks in buffer 0, the later two with the new thresholds
    assert jobs[:3] == [(0, 4, 0, 100)] * 3, jobs[:3]
    assert ref.jobs[0]['cfg'] == {'nco_offset': -5, 'thresh1': 0x123, 'thresh2': 0x456,
                                  'range_scale': 0x2345}
    assert ref.jobs[1]['cfg']['thresh1'] == 0x0F0 and ref.jobs[2]['cfg']['thresh2'] == 0x0E0

    # frame-end of 101 in buffer 1, then the peak of 102 that waited for its frame
    assert jobs[3:5] == [(1, 5, 1, 101), (0, 6, 0, 102)], jobs[3:5]

    # 103 and 104 held, 105 dropped with both buffers busy and its peak lost
    assert jobs[5:10] == [(0, 7, 0, 103)] * 4 + [(1, 8, 1, 104)], jobs[5:10]
    assert dropped[0] == 105 and 105 in lost_frames

    # 106 starts one cycle before buffer 0 is released and is dropped, 107 claims it
    assert dropped[1] == 106 and jobs[10] == (0, 11, 0, 107), jobs[10]

    # short, orphan and aborted chirps lose their frames but keep the numbering
    assert [108, 109, 112] == [f for f in lost_frames if f is not None and 108 <= f <= 114]
    assert jobs[11:15] == [(0, 15, 0, 111), (0, 1, 0, 113), (0, 3, 0, 115), (0, 4, 0, 116)]

    # tag wrap: the peaks of 119 and the early peak of 135 are lost, a frame-end frees 135
    assert [o['lost'] for o in ref.orders if o['frame'] in (119, 135)] == [1] * 10
    assert dropped[2:18] == list(range(119, 135)), dropped[:18]
    assert jobs[15:18] == [(1, 5, 0, 117), (1, 6, 1, 118), (1, 7, 0, 135)], jobs[15:18]

    # compute reset: queued peaks of 136 vanish, the block comes back unsynchronized
    assert 136 not in [j['frame'] for j in ref.jobs]
    after = max(n for n, o in enumerate(ref.orders) if o['frame'] == 136) + 1
    assert orders[after:after + 2] == [(1, 9), (1, 10)], orders[after:after + 2]
    assert [j['frame'] for j in ref.jobs][18:22] == [0xFFFE, 0xFFFF, 0xFFFF, 0x10000]
    assert ref.jobs[18]['cfg'] == model.default_config()
    assert ref.jobs[19]['cfg'] == model.default_config()
    assert ref.jobs[20]['cfg']['nco_offset'] == 0x7FF and ref.jobs[20]['cfg']['range_scale'] == 0xFFFF

    # a repeated FRAME packet: the peaks of 0x2F bind, the stray one after the closing
    # peak is lost, and 0x30 still takes buffer 0
    assert [(j['frame'], j['buffer'], j['skip']) for j in ref.jobs][22:25] == [
        (0x2F, 0, 0), (0x2F, 0, 0), (0x30, 0, 0)], ref.jobs[22:25]
    assert [o['lost'] for o in ref.orders if o['frame'] == 0x2F] == [0, 0, 1]

    # the older closing record is lost and the peak of 0x32 is bound
    assert orders[41:43] == [(1, 9), (0, 2)] and ref.jobs[25]['frame'] == 0x32, orders[41:43]

    # saturation: every frame after 0x31 and 0x32 is dropped
    assert len(dropped) == 18 + 0xFFFF + 5 and dropped[18] == 0x33, (len(dropped), dropped[18])

    # orphans and frames left behind get the block's own frame-ends, marked 'close' here
    closes = [(j['frame'], j['buffer']) for j in ref.jobs if j.get('close')]
    assert closes == [(0x31, 0), (0x32, 1), (0x500, 0), (0x501, 1), (0x500, 0), (0x50A, 1),
                      (0xA00, 0), (0xA01, 0), (0xB00, 0), (0xC00, 0), (0xC01, 1), (0x701, 1)], closes
    records = [(j['frame'], j['buffer'], j['frame_end']) for j in ref.jobs[26:] if not j.get('close')]
    assert records == [(0x501, 1, 0), (0x509, 0, 0), (0xB00, 0, 0), (0xBFF, 0, 0), (0xC00, 1, 1),
                       (0x700, 0, 0), (0xF00, 0, 1), (0xE10, 0, 1)], records
    lost = lambda frame: [o['lost'] for o in ref.orders if o['frame'] == frame]

    # a FRAME packet keeps 0x501 and 0x509 and orphans 0x50A
    assert lost(0x501) == [0] and lost(0x509) == [0] and lost(0x50A) == [1]

    # the peak bound to 0xB00 is read before the buffer's own frame-end is taken
    peak, close = [j for j in ref.jobs if j['frame'] == 0xB00]
    assert close['pop'] >= peak['pop'] + PEAK_BUSY, (peak['pop'], close['pop'])

    # after the backward FRAME packet, the peaks of 0xC01 and 0xC00 are lost and 0xBFF binds
    assert [(o['lost'], o['frame']) for o in ref.orders if o['frame'] in (0xBFF, 0xC00, 0xC01)] == [
        (1, 0xC01), (1, 0xC00), (0, 0xBFF)]

    # 0x700 is kept and bound, and the peak of the orphaned 0x701 is lost
    assert lost(0x700) == [0] and lost(0x701) == [1]

    # the peak behind the frame-end of 0xF00 is lost
    assert lost(0xF00) == [1]

    # lost runs: 42 records of 0xD03, 257 of 0xD05 and the alternating peaks
    assert lost(0xD03) == [1] * 42 and lost(0xD05) == [1] * 257
    assert lost(0xD06) == [1] * 16 and lost(0xD07) == [1] * 15

    # the peak of 0xE00 that waited behind 32 entries is lost, and 0xE10 is closed by its frame-end
    assert lost(0xDFE) == [1] * 16 and lost(0xDFD) == [1] * 16 and lost(0xE00) == [1]
    assert len(ref.jobs) == 46 and len(ref.orders) == 43 + 373, (len(ref.jobs), len(ref.orders))


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, 'build', 'frontctl')
    os.makedirs(out, exist_ok=True)
    timeline = build()
    ref = Reference(timeline)
    ref.run()
    check_cases(ref)

    lines = []

    def emit(code, ref_kind=0, ref_index=0, delay=0, *fields):
        values = [code, ref_kind, ref_index & 0xFFFFFFFF, delay] + list(fields) + [0] * (5 - len(fields))
        lines.append(' '.join('%x' % v for v in values))

    for chirp in timeline.chirps:
        emit(OP_CHIRP, chirp['ref'][0], chirp['ref'][1], chirp['delay'],
             chirp['start'], chirp['dir'], chirp['beats'], chirp['seed'], chirp['gap'])
    for packet in timeline.packets:
        emit(OP_PACKET, packet['ref'][0], packet['ref'][1], packet['delay'], packet['word'])
    for event in timeline.events:
        emit(event['code'], event['ref'][0], event['ref'][1], event['delay'], *event['fields'])
    for job in ref.jobs:
        seeds = job['seeds']
        emit(OP_JOB, 0, 0, 0, job_word(job['frame_end'], job['last'], job['tag'], job['buffer'],
                                       job['up_bin'], job['down_bin'], job['cfg']), *seeds, job['skip'],
             job.get('close', 0))
    for order in ref.orders:
        emit(OP_ORDER, 0, 0, 0, order['lost'], order['tag'])

    with open(os.path.join(out, 'cases.txt'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('%d chirps, %d packets, %d jobs, %d order entries, %d cycles'
          % (len(timeline.chirps), len(timeline.packets), len(ref.jobs), len(ref.orders), timeline.end))


if __name__ == '__main__':
    main()
