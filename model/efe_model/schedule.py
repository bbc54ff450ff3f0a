from collections import deque
from dataclasses import dataclass

READ_CYCLES = 24
WORD_CYCLES = 16
FRAME_WORDS = 48
SLOTS = 6
QUEUE_DEPTH = 4

FREE, FILLING, QUEUED, DECODING = range(4)


@dataclass(frozen=True)
class Design:
    """pass timing of one decoder design, in cycles from the first read of a pass

    A pass reads its bank in cycles 0 to 23 and writes the other slot's bank
    write_first cycles later.  With forward set, the last column of a pass
    goes straight to the first column of the next one: pass p + 1 does not
    read it and pass p does not write it.  The frame ends decide cycles after
    the first read of its last pass, and the next frame starts gap_converged
    or gap_failed cycles after that.
    """
    name: str
    pass_cycles: int
    write_first: int
    forward: bool
    decide: int
    gap_converged: int
    gap_failed: int


# the frozen design: 24 + 6 cycles a pass, the bank's single port sets it
FROZEN = Design("frozen", 30, 6, False, 30, 2, 4)
# reversed column order in every second pass, one column forwarded, 28 cycles
FORWARDED = Design("forwarded", 28, 6, True, 30, 2, 4)
# the same pass without the forwarded column, which the single port forbids
UNFORWARDED = Design("28 cycles, no column forwarded", 28, 6, False, 30, 2, 4)
DESIGNS = (FROZEN, FORWARDED)


def bank(slot):
    return slot // 2


class Partition:
    """frame slots, queue, bank schedule and noise writes of one partition, cycle by cycle

    frames: (passes, converged) of each frame in frame order, passes = updates + 1
    phase: noise word phase, 0 to 15

    The run starts with the first frame queued in slot 0 and the first noise
    word completing at cycle phase.  Whenever the decoder runs dry it starts the
    next frame in the cycle after the frame is queued, which aligns its passes
    with the noise words again, so an idle decoder waits phase cycles more to
    move the pass grid against the word grid.
    """

    def __init__(self, frames, phase, design=FORWARDED, buffer_words=3):
        self.frames = [(int(p), bool(c)) for p, c in frames]
        self.phase = phase
        self.design = design
        self.buffer_words = buffer_words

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
        self.noise_starts = []
        self.hold_cause = []
        self.buffer_peak = 0
        self.queue_peak = 0
        self.slot_stalls = 0
        self.port_stalls = 0
        self.port_stalls_alone = 0
        self.backlog = False
        self.errors = []

    def _busy_banks(self, cycle):
        """banks that the decoder reads or writes in this cycle; two accesses to one bank is an error"""
        if self.frame is None:
            return ()
        start, passes, first, partner, _ = self.frame
        d = self.design
        last_written = READ_CYCLES - 2 if d.forward else READ_CYCLES - 1
        busy = []
        current = (cycle - start) // d.pass_cycles
        # the writes of a pass run into the next one
        for k in (current - 1, current):
            if not 0 <= k < passes:
                continue
            position = cycle - start - k * d.pass_cycles
            read_slot, write_slot = (first, partner) if k % 2 == 0 else (partner, first)
            forwarded = d.forward and k > 0
            if (1 if forwarded else 0) <= position <= READ_CYCLES - 1:
                busy.append(bank(read_slot))
            if d.write_first <= position <= d.write_first + last_written:
                busy.append(bank(write_slot))
        if len(set(busy)) < len(busy):
            self.errors.append(f"cycle {cycle}: the decoder uses bank {busy[0]} twice")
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
        passes, converged = self.frames[self.frames_started]
        self.frames_started += 1
        self.frame = (cycle, passes, first, partner, converged)

    def _claim_slot(self):
        held = set()
        if self.frame is not None:
            held = {bank(self.frame[2]), bank(self.frame[3])}
        free = [s for s in range(SLOTS) if self.slot_state[s] == FREE]
        # an idle decoder keeps two slots free for the head of the queue and its partner
        if len(free) < (1 if self.frame is not None else 3):
            return None
        # a bank that the decoder does not hold is idle for the whole frame
        idle = [s for s in free if bank(s) not in held]
        return (idle or free)[0]

    def step(self, cycle):
        d = self.design

        # decoder
        if self.frame is not None:
            start, passes, first, partner, converged = self.frame
            if cycle == start + (passes - 1) * d.pass_cycles + d.decide:
                self.slot_state[first] = FREE
                self.slot_state[partner] = FREE
                self.reports.append(cycle)
                self.frame = None
                self.ready = max(self.ready, cycle + (d.gap_converged if converged else d.gap_failed))
        if (self.frame is None and self.queue and self.frames_started < len(self.frames)
                and cycle >= self.ready):
            self._start_frame(cycle)
        busy = self._busy_banks(cycle)

        # write buffer to the frame buffer
        queued_now = None
        if self.buffer:
            word = self.buffer[0]
            if word % FRAME_WORDS == 0 and self.filling is None:
                self.filling = self._claim_slot()
                if self.filling is not None:
                    self.slot_state[self.filling] = FILLING
            if self.filling is not None and bank(self.filling) not in busy:
                self.buffer.popleft()
                if word % FRAME_WORDS == FRAME_WORDS - 1:
                    queued_now = self.filling
                    self.filling = None

        # words that wait for a slot drain later into whatever bank is left
        if self.waiting_for_slot() and self.buffer:
            self.backlog = True

        # packing register and generators
        if self.packed is not None and len(self.buffer) < self.buffer_words:
            self.buffer.append(self.packed)
            self.packed = None
        if self.packed is None:
            if not self.buffer:
                self.backlog = False
            self.progress += 1
            if self.progress == WORD_CYCLES:
                self.progress = 0
                word = self.words_made
                self.words_made += 1
                if word % FRAME_WORDS == 0:
                    self.noise_starts.append(cycle)
                if len(self.buffer) < self.buffer_words:
                    self.buffer.append(word)
                else:
                    self.packed = word
        elif self.waiting_for_slot():
            # the head word waits for a slot
            self.slot_stalls += 1
            self.backlog = True
            self.hold_cause.append((cycle, "slot"))
        else:
            # words held back by a slot wait drain into a bank that the next frame uses
            self.port_stalls += 1
            if not self.backlog:
                self.port_stalls_alone += 1
            self.hold_cause.append((cycle, "port"))

        if queued_now is not None:
            if not self.queue and self.frame is None:
                self.ready = max(self.ready, cycle + 1 + self.phase)
            self.slot_state[queued_now] = QUEUED
            self.queue.append(queued_now)
            if len(self.queue) > QUEUE_DEPTH:
                self.errors.append(f"cycle {cycle}: queue holds {len(self.queue)} frames")
        self.buffer_peak = max(self.buffer_peak, len(self.buffer))
        self.queue_peak = max(self.queue_peak, len(self.queue))

    def waiting_for_slot(self):
        return self.filling is None and (not self.buffer or self.buffer[0] % FRAME_WORDS == 0)

    def run(self):
        cycle = 0
        while len(self.reports) < len(self.frames):
            self.step(cycle)
            cycle += 1
            if self.errors:
                break
        return self

    def window(self, warmup=20, tail=10):
        """first and last noise frame of the steady-state window"""
        return warmup, len(self.frames) - tail

    def noise_rate(self, warmup=20, tail=10):
        """cycles between the starts of noise frames k and k + N, over N, in steady state"""
        first, last = self.window(warmup, tail)
        return (self.noise_starts[last] - self.noise_starts[first]) / (last - first)

    def stalls_in_window(self, warmup=20, tail=10):
        """noise hold cycles by cause between the starts of the window's first and last frames"""
        first, last = self.window(warmup, tail)
        low, high = self.noise_starts[first], self.noise_starts[last]
        counts = {"slot": 0, "port": 0}
        for cycle, cause in self.hold_cause:
            if low <= cycle < high:
                counts[cause] += 1
        return counts

    def frame_cycles(self, warmup=20):
        """mean cycles between successive reports after a warm-up"""
        times = self.reports[warmup:]
        return (times[-1] - times[0]) / (len(times) - 1)
