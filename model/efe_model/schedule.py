from collections import deque

PASS_CYCLES = 30
READ_CYCLES = 24
WRITE_FIRST = 6
WORD_CYCLES = 16
SLOTS = 6
QUEUE_DEPTH = 4

FREE, FILLING, QUEUED, DECODING = range(4)


def bank(slot):
    return slot // 2


class Partition:
    """frame slots, queue, bank schedule and noise writes of one partition, cycle by cycle

    passes: number of passes (updates + 1) of each frame, in frame order
    phase: noise word phase, 0 to 15

    The run starts with the first frame queued in slot 0 and the first noise
    word completing at cycle phase.  Whenever the decoder runs dry it starts the
    next frame in the cycle after the frame is queued, which aligns its passes
    with the noise words again, so an idle decoder waits phase cycles more to
    move the pass grid against the word grid.
    """

    def __init__(self, passes, phase, buffer_words=3, pass_cycles=PASS_CYCLES,
                 write_first=WRITE_FIRST):
        self.passes = list(passes)
        self.phase = phase
        self.buffer_words = buffer_words
        self.pass_cycles = pass_cycles
        self.write_first = write_first
        self.read_last = READ_CYCLES - 1
        self.write_last = write_first + READ_CYCLES - 1

        self.slot_state = [QUEUED] + [FREE] * (SLOTS - 1)
        self.queue = deque([0])
        self.buffer = deque()
        self.filling = None
        self.packed = None
        self.progress = WORD_CYCLES - 1 - phase
        self.words_made = 0

        self.frame = None
        self.ready = 0
        self.frames_started = 0
        self.reports = []
        self.buffer_peak = 0
        self.queue_peak = 0
        self.stalls = 0
        self.stalls_with_free_slot = 0
        self.errors = []

    def _busy_banks(self, cycle):
        if self.frame is None:
            return ()
        start, passes, first, partner = self.frame
        offset = cycle - start
        k, position = divmod(offset, self.pass_cycles)
        read_slot, write_slot = (first, partner) if k % 2 == 0 else (partner, first)
        busy = []
        if position <= self.read_last:
            busy.append(bank(read_slot))
        if self.write_first <= position <= self.write_last:
            busy.append(bank(write_slot))
        return busy

    def _start_frame(self, cycle):
        first = self.queue.popleft()
        partners = [s for s in range(SLOTS)
                    if self.slot_state[s] == FREE and bank(s) != bank(first)]
        if not partners:
            self.errors.append(f"cycle {cycle}: no partner slot")
            self.queue.appendleft(first)
            return
        partner = partners[0]
        self.slot_state[first] = DECODING
        self.slot_state[partner] = DECODING
        passes = self.passes[self.frames_started]
        self.frames_started += 1
        self.frame = (cycle, passes, first, partner)

    def _claim_slot(self):
        held = set()
        if self.frame is not None:
            held = {bank(self.frame[2]), bank(self.frame[3])}
        free = [s for s in range(SLOTS) if self.slot_state[s] == FREE]
        if not free:
            return None
        # a bank that the decoder does not hold is idle for the whole frame
        idle = [s for s in free if bank(s) not in held]
        return (idle or free)[0]

    def step(self, cycle):
        # decoder
        if self.frame is not None:
            start, passes, first, partner = self.frame
            if cycle == start + passes * self.pass_cycles:
                self.slot_state[first] = FREE
                self.slot_state[partner] = FREE
                self.reports.append(cycle)
                self.frame = None
        if (self.frame is None and self.queue and self.frames_started < len(self.passes)
                and cycle >= self.ready):
            self._start_frame(cycle)
        busy = self._busy_banks(cycle)

        # write buffer to the frame buffer
        queued_now = None
        if self.buffer:
            word = self.buffer[0]
            if word % 48 == 0 and self.filling is None:
                self.filling = self._claim_slot()
                if self.filling is not None:
                    self.slot_state[self.filling] = FILLING
            if self.filling is not None and bank(self.filling) not in busy:
                self.buffer.popleft()
                if word % 48 == 47:
                    queued_now = self.filling
                    self.filling = None

        # packing register and generators
        if self.packed is not None and len(self.buffer) < self.buffer_words:
            self.buffer.append(self.packed)
            self.packed = None
        if self.packed is None:
            self.progress += 1
            if self.progress == WORD_CYCLES:
                self.progress = 0
                word = self.words_made
                self.words_made += 1
                if len(self.buffer) < self.buffer_words:
                    self.buffer.append(word)
                else:
                    self.packed = word
        else:
            self.stalls += 1
            if FREE in self.slot_state:
                self.stalls_with_free_slot += 1

        if queued_now is not None:
            if not self.queue and self.frame is None:
                self.ready = cycle + 1 + self.phase
            self.slot_state[queued_now] = QUEUED
            self.queue.append(queued_now)
            if len(self.queue) > QUEUE_DEPTH:
                self.errors.append(f"cycle {cycle}: queue holds {len(self.queue)} frames")
        self.buffer_peak = max(self.buffer_peak, len(self.buffer))
        self.queue_peak = max(self.queue_peak, len(self.queue))

    def run(self):
        cycle = 0
        while len(self.reports) < len(self.passes):
            self.step(cycle)
            cycle += 1
            if self.errors:
                break
        return self

    def frame_cycles(self, warmup=20):
        """mean cycles between successive reports after a warm-up"""
        times = self.reports[warmup:]
        return (times[-1] - times[0]) / (len(times) - 1)
