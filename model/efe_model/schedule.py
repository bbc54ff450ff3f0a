from collections import deque
from dataclasses import dataclass

READ_CYCLES = 24
WORD_CYCLES = 16
FRAME_TICKS = 48
LATENCY = 6

FREE, FILLING, QUEUED, DECODING = range(4)


@dataclass(frozen=True)
class Design:
    """pass timing and frame layout of one decoder design, in cycles from the first read of a pass

    A pass reads its bank in cycles 0 to 23 and writes the other slot's bank
    write_first cycles later.  The last forward columns of a pass go straight
    to the first columns of the next one: pass p + 1 does not read them and
    pass p does not write them.  With merge set, a forwarded column's message
    may take the check-node units' next state, so a column that enters one
    cycle before the message is formed still counts.  The frame ends decide
    cycles after the first read of its last pass, and the next frame starts
    gap_converged or gap_failed cycles after that.  With packed set, the noise
    source writes frames at 6 bits a value, 18 words, into nine slots, and
    pass 0 reads three words for every four columns.
    """
    name: str
    pass_cycles: int
    write_first: int
    forward: int
    decide: int
    gap_converged: int
    gap_failed: int
    merge: bool = False
    packed: bool = False

    @property
    def slot_banks(self):
        return (0, 0, 0, 1, 1, 1, 2, 2, 2) if self.packed else (0, 0, 1, 1, 2, 2)

    @property
    def slot_full(self):
        """slots that can hold a frame at 8 bits, which the decoder needs from pass 0 on"""
        return (True, False, False) * 3 if self.packed else (True,) * 6

    @property
    def queue_depth(self):
        return len(self.slot_banks) - 2

    @property
    def frame_writes(self):
        return 36 if self.packed else 48

    def first_reads(self):
        """read cycles of pass 0; a packed frame gives four columns for every three words"""
        if self.packed:
            return [k for k in range(READ_CYCLES) if k % 4 != 3]
        return list(range(READ_CYCLES))


# the frozen design: 24 + 6 cycles a pass, the bank's single port sets it
FROZEN = Design("frozen", 30, 6, 0, 30, 2, 4)
# reversed column order in every second pass, one column forwarded, 28 cycles
FORWARDED = Design("forwarded", 28, 6, 1, 30, 2, 4)
# waiting frames packed at 6 bits, nine slots, 28-cycle pass
PACKED = Design("packed", 28, 6, 1, 30, 2, 4, packed=True)
# two columns forwarded, their messages from the units' next state, 27 cycles
TWO_FORWARDED = Design("two forwarded", 27, 6, 2, 30, 2, 4, merge=True)
# both
PACKED_TWO_FORWARDED = Design("packed, two forwarded", 27, 6, 2, 30, 2, 4, merge=True, packed=True)
DESIGNS = (FROZEN, FORWARDED)
PROPOSALS = (PACKED, TWO_FORWARDED, PACKED_TWO_FORWARDED)
NAMED = {d.name: d for d in DESIGNS + PROPOSALS}

# wrong designs for the self-test
UNFORWARDED = Design("28 cycles, no column forwarded", 28, 6, 0, 30, 2, 4)
ONE_FORWARDED_27 = Design("27 cycles, one column forwarded", 27, 6, 1, 30, 2, 4, merge=True)
UNMERGED_27 = Design("27 cycles, two columns forwarded, no merge", 27, 6, 2, 30, 2, 4)
THREE_FORWARDED_26 = Design("26 cycles, three columns forwarded", 26, 6, 3, 30, 2, 4, merge=True)


def dependency_errors(design):
    """columns of pass p + 1 whose Q, message or bank word is not ready in time

    Column j of pass p + 1 is column 23 - j of pass p.  Column k of a pass is
    read in cycle k, forms P in cycle k + 2 and enters the check-node units
    (and the Qnew register) in cycle k + LATENCY.  A message formed in cycle
    u - 1 for P in cycle u sees every column that entered by u - 2, and with
    merge also the one that enters in u - 1.
    """
    errors = []
    period = design.pass_cycles
    if design.write_first > 8:
        errors.append(f"read-to-write latency {design.write_first} above 8")
    seen = 1 if design.merge else 2
    for j in range(READ_CYCLES):
        column = READ_CYCLES - 1 - j
        use = period + j + 2
        if j < design.forward:
            if column + LATENCY > use:
                errors.append(f"column {j} of the next pass needs Qnew in cycle {use}, ready in {column + LATENCY}")
        elif column + design.write_first >= period + j:
            errors.append(f"column {j} of the next pass is read in cycle {period + j}, "
                          f"written in {column + design.write_first}")
        late = [k for k in range(READ_CYCLES) if k != column and k + LATENCY > use - seen]
        if late:
            errors.append(f"column {j} of the next pass forms P in cycle {use} before column {late[0]} "
                          f"of the pass before has entered the check-node units")
    return errors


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
        self.slot_bank = design.slot_banks
        self.slot_full = design.slot_full
        self.first_reads = set(design.first_reads())

        self.slot_state = [QUEUED] + [FREE] * (len(self.slot_bank) - 1)
        self.queue = deque([0])
        self.buffer = deque()
        self.filling = None
        self.packing = None
        self.progress = WORD_CYCLES - 1 - phase
        self.ticks_made = 0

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

    def _pass_slots(self, k):
        """read and write slots of pass k"""
        _, _, source, first, partner, _ = self.frame
        if k == 0:
            return source, partner
        return (partner, first) if k % 2 else (first, partner)

    def _busy_banks(self, cycle):
        """banks that the decoder reads or writes in this cycle; two accesses to one bank is an error"""
        if self.frame is None:
            return ()
        start, passes, _, _, _, _ = self.frame
        d = self.design
        last_written = READ_CYCLES - 1 - d.forward
        busy = []
        current = (cycle - start) // d.pass_cycles
        # the writes of a pass run into the next one, and the pass after the
        # last issues its first reads before the stop drops them
        for k in (current - 1, current):
            if not 0 <= k <= passes:
                continue
            position = cycle - start - k * d.pass_cycles
            read_slot, write_slot = self._pass_slots(k)
            if k == 0:
                reading = position in self.first_reads
            elif k < passes:
                reading = d.forward <= position <= READ_CYCLES - 1
            else:
                reading = d.forward <= position < d.decide - d.pass_cycles
            if reading:
                busy.append(self.slot_bank[read_slot])
            if k < passes and d.write_first <= position <= d.write_first + last_written:
                busy.append(self.slot_bank[write_slot])
        if len(set(busy)) < len(busy):
            self.errors.append(f"cycle {cycle}: the decoder uses bank {busy[0]} twice")
        return busy

    def _start_frame(self, cycle):
        source = self.queue.popleft()
        bank = self.slot_bank
        free_full = [s for s in range(len(bank)) if self.slot_state[s] == FREE and self.slot_full[s]]
        choice = None
        for partner in free_full:
            if bank[partner] == bank[source]:
                continue
            if self.slot_full[source]:
                choice = (source, partner)
                break
            firsts = [s for s in free_full if bank[s] != bank[partner]]
            if firsts:
                choice = (firsts[0], partner)
                break
        if choice is None:
            self.errors.append(f"cycle {cycle}: no partner slot")
            self.queue.appendleft(source)
            return
        first, partner = choice
        for slot in {source, first, partner}:
            self.slot_state[slot] = DECODING
        passes, converged = self.frames[self.frames_started]
        self.frames_started += 1
        self.frame = (cycle, passes, source, first, partner, converged)

    def _claim_slot(self):
        bank = self.slot_bank
        held = set()
        if self.frame is not None:
            held = {bank[slot] for slot in self.frame[2:5] if self.slot_state[slot] == DECODING}
        free = [s for s in range(len(bank)) if self.slot_state[s] == FREE]
        if self.frame is None:
            if self.design.packed:
                # an idle decoder keeps two 8-bit slots free for its next frame
                if sum(self.slot_full[s] for s in free) <= 2:
                    free = [s for s in free if not self.slot_full[s]]
            elif len(free) < 3:
                # an idle decoder keeps two slots free for the head of the queue and its partner
                return None
        if not free:
            return None
        # a bank that the decoder does not hold is idle for the whole frame
        return min(free, key=lambda s: (bank[s] in held, self.slot_full[s], s))

    def _write_index(self, tick):
        """which write of its frame the noise tick completes, or None while the packer carries it"""
        position = tick % FRAME_TICKS
        if not self.design.packed:
            return position
        # each macro packs four half-columns of 192 bits into three words
        if position % 8 < 2:
            return None
        return position // 8 * 6 + position % 8 - 2

    def step(self, cycle):
        d = self.design
        writes = d.frame_writes

        # decoder
        if self.frame is not None:
            start, passes, source, first, partner, converged = self.frame
            if source not in (first, partner) and cycle == start + READ_CYCLES:
                # a packed frame's own slot is free once pass 0 has read it
                self.slot_state[source] = FREE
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
            index = self.buffer[0]
            if index == 0 and self.filling is None:
                self.filling = self._claim_slot()
                if self.filling is not None:
                    self.slot_state[self.filling] = FILLING
            if self.filling is not None and self.slot_bank[self.filling] not in busy:
                self.buffer.popleft()
                if index == writes - 1:
                    queued_now = self.filling
                    self.filling = None

        # words that wait for a slot drain later into whatever bank is left
        if self.waiting_for_slot() and self.buffer:
            self.backlog = True

        # packing register and generators
        if self.packing is not None and len(self.buffer) < self.buffer_words:
            self.buffer.append(self.packing)
            self.packing = None
        if self.packing is None:
            if not self.buffer:
                self.backlog = False
            self.progress += 1
            if self.progress == WORD_CYCLES:
                self.progress = 0
                tick = self.ticks_made
                self.ticks_made += 1
                if tick % FRAME_TICKS == 0:
                    self.noise_starts.append(cycle)
                index = self._write_index(tick)
                if index is not None:
                    if len(self.buffer) < self.buffer_words:
                        self.buffer.append(index)
                    else:
                        self.packing = index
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
            if len(self.queue) > d.queue_depth:
                self.errors.append(f"cycle {cycle}: queue holds {len(self.queue)} frames")
        self.buffer_peak = max(self.buffer_peak, len(self.buffer))
        self.queue_peak = max(self.queue_peak, len(self.queue))

    def waiting_for_slot(self):
        return self.filling is None and (not self.buffer or self.buffer[0] == 0)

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
