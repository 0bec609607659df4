"""Reference model of the MAC transmit block at its ports."""

from collections import deque
from dataclasses import dataclass, field

LANES = 16
LANE_BYTES = 8
WORD_BYTES = LANES * LANE_BYTES
PORTS = 16
CAL_ENTRIES = 32
PCS_LATENCY = 11
BUFFER_WORDS = 8
SPACE_WORDS = 6
WRITE_BUFFER_WORDS = 4
CTL_FRAME_BYTES = 60
CTL_BEATS = 8
MAX_STARTS_PER_WORD = 2     # frame starts (preamble lanes) in one output word
MAX_ENDS_PER_WORD = 2       # last data bytes and error lanes in one output word
START_RULE_LANES = 31       # a frame whose end is not readable needs this many lanes readable
CONTROL_GAP_LANES = 3       # from a control frame's end lane to the next start

# Choices where the specification leaves room
#
# Every choice that the interface specification does not settle is listed
# here, so that a difference against the RTL can be traced to one place.
# Each slot is decided in the cycle of its request.
READABLE_DELAY = 2          # a word accepted in cycle t serves slot requests from t+2
CTL_READABLE_DELAY = 2      # a control frame whose last beat is in cycle t serves slots from t+2
RELEASE_DELAY = 4           # words and the control store are freed this many cycles after the slot request
WRITE_BUFFER_DRAIN = 1      # approximation: the write buffer empties one word a cycle, so it never fills
APPLY_AFTER_CLOSING_SLOT = True   # the wrap of the last closing slot itself does not apply the shadow
#
# The rest are rules of the code:
#   _classify        d belongs to classification and only reset clears it, so it carries
#                    over when a port leaves the calendar and joins it again
#   _accept          a word cut by a format error in lane 0 while a frame is open keeps no
#                    lane but holds a buffer place until the read side reaches the error,
#                    and the read side knows of the cut once that word is readable
#   _edge            a slot changes port state only if the slice is awake in the next
#                    cycle, the one whose datapath clock edge takes the slot in
#   _decide          an error lane counts as one of the two frame ends of its word
#   _decide          a held control frame goes ahead of discarding; a discarding slot
#                    reads words k and k+1 only and sends idles, also when it finishes
#   _decide          a closing slot puts the error lane of an open frame first
#   _ctl_beat        a control frame for a port outside the calendar is dropped at its
#                    last beat, and the store is free again in the next cycle
#   step             rst_n is registered once; the ports are low in the two cycles after
#                    each low rst_n, and a slot is answered only if no reset falls in the
#                    11 cycles of its read pipeline


# Ethernet CRC-32

CRC_POLY = 0xEDB88320


def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_update(crc, data):
    """Run the reflected register over data; crc is the raw register value."""
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def fcs(frame):
    """FCS of the frame bytes as a 32-bit value, least significant byte first on the wire."""
    return crc32_update(0xFFFFFFFF, frame) ^ 0xFFFFFFFF


def fcs_bytes(frame):
    return fcs(frame).to_bytes(4, "little")


# Output lane characters

PREAMBLE = (bytes([0xFB, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5]), 0x01)
IDLE = (bytes([0x07] * 8), 0xFF)
ERROR = (bytes([0xFE] * 8), 0xFF)
TERMINATE = 0xFD
IDLE_BYTE = 0x07


def end_lanes(last_bytes, frame_fcs):
    """The end lane and, where the FCS and terminate do not fit, the spill lane."""
    tail = list(last_bytes) + list(frame_fcs) + [TERMINATE]
    terminate = len(tail) - 1
    tail += [IDLE_BYTE] * (-len(tail) % LANE_BYTES)
    lanes = []
    for start in range(0, len(tail), LANE_BYTES):
        ctrl = 0
        for index in range(LANE_BYTES):
            if start + index >= terminate:
                ctrl |= 1 << index
        lanes.append((bytes(tail[start:start + LANE_BYTES]), ctrl))
    return lanes


def pack_lanes(lanes):
    """Join 16 lanes into (pcs_data, pcs_ctrl) integers."""
    data = 0
    ctrl = 0
    for index, (lane_bytes, lane_ctrl) in enumerate(lanes):
        data |= int.from_bytes(lane_bytes, "little") << (64 * index)
        ctrl |= lane_ctrl << (8 * index)
    return data, ctrl


IDLE_WORD = pack_lanes([IDLE] * LANES)


# Egress words

@dataclass
class EgressWord:
    port: int
    data: bytes
    sop: int = 0
    eop: int = 0
    nbytes: tuple = (0,) * LANES
    tsreq: int = 0

    def lane(self, index):
        return self.data[LANE_BYTES * index:LANE_BYTES * (index + 1)]

    @property
    def egr_bytes(self):
        value = 0
        for index, count in enumerate(self.nbytes):
            value |= (count & 7) << (3 * index)
        return value


def pack_frames(port, frames, word_breaks=()):
    """Pack frames of one port into egress words as the egress pipeline does.

    frames is a list of (bytes, tsreq). A frame whose index is in word_breaks
    starts a new word, as when the port's queue ran empty before it.
    """
    words = []
    lanes = []
    sop = eop = tsreq = 0
    nbytes = [0] * LANES
    starts = ends = 0

    def flush():
        nonlocal lanes, sop, eop, tsreq, nbytes, starts, ends
        if lanes:
            data = b"".join(lanes).ljust(WORD_BYTES, b"\0")
            words.append(EgressWord(port, data, sop, eop, tuple(nbytes), tsreq))
        lanes = []
        sop = eop = tsreq = 0
        nbytes = [0] * LANES
        starts = ends = 0

    for index, (frame, request) in enumerate(frames):
        count = (len(frame) + LANE_BYTES - 1) // LANE_BYTES
        if index in word_breaks and lanes:
            flush()
        ends_here = len(lanes) + count <= LANES
        if lanes and (starts == 2 or (ends_here and ends == 2)):
            flush()
        for lane_index in range(count):
            chunk = frame[LANE_BYTES * lane_index:LANE_BYTES * (lane_index + 1)]
            position = len(lanes)
            if lane_index == 0:
                sop |= 1 << position
                tsreq |= int(bool(request)) << position
                starts += 1
            if lane_index == count - 1:
                eop |= 1 << position
                nbytes[position] = len(chunk) - 1
                ends += 1
            lanes.append(chunk.ljust(LANE_BYTES, b"\0"))
            if len(lanes) == LANES:
                flush()
    flush()
    return words


# Deficit idle rule

def deficit_step(deficit, count):
    """Lanes from an end lane with count frame bytes to the earliest next start, and the new d."""
    spare = count - 1
    if spare < 7 and deficit + count <= 7:
        return 2, deficit + count
    if spare < 7:
        return 3, deficit - (7 - spare)
    return 3, deficit


# Slice state

# How a frame leaves a slot: still open at the end of the word, ended with room
# for another start, or ended so that nothing more goes in this slot
OPEN = "open"
ENDED = "ended"
STOP = "stop"


@dataclass
class StoredWord:
    accept_cycle: int
    seq: int
    remaining: int = 0
    kept: int = 0
    cut: bool = False
    release_cycle: int = None


@dataclass
class InLane:
    data: bytes
    word: StoredWord
    seq: int
    index: int


@dataclass
class Frame:
    lanes: list = field(default_factory=list)
    tsreq: bool = False
    complete: bool = False
    aborted: bool = False
    end_bytes: int = 0
    end_cycle: int = None
    gap_lanes: int = 0
    cut_word: StoredWord = None
    next_lane: int = 0
    discard: bool = False

    def payload(self):
        data = b"".join(lane.data for lane in self.lanes)
        return data[:len(data) - (LANE_BYTES - 1 - self.end_bytes)]


@dataclass
class ControlFrame:
    port: int
    data: bytes
    ready_cycle: int


@dataclass
class PortState:
    frames: deque = field(default_factory=deque)
    words: list = field(default_factory=list)
    seq: int = 0
    open_in: Frame = None
    slots: int = 0
    open_out: bool = False
    owed: tuple = None
    earliest: int = None
    deficit: int = 0


@dataclass
class Counters:
    TX_FRAMES: int = 0
    TX_ERRORS: int = 0
    FORMAT_ERRORS: int = 0
    UNDERRUNS: int = 0
    WORDS_DROPPED: int = 0
    CTL_FRAMES: int = 0
    CTL_DROPPED: int = 0


@dataclass
class SlotResult:
    request_cycle: int
    port: int
    lanes: list
    events: list
    closing: bool = False

    @property
    def word(self):
        return pack_lanes(self.lanes)


@dataclass
class CycleInputs:
    rst_n: int = 1
    egr: EgressWord = None
    pcs_ready: int = 0
    ctl_valid: int = 0
    ctl_port: int = 0
    ctl_data: int = 0
    ctl_last: int = 0
    reg_write: tuple = None
    egr_take: int = None        # replay of a logged transfer: take the word whatever egr_ready says


@dataclass
class CycleOutputs:
    egr_ready: int
    egr_space: int
    ctl_ready: int
    clk_req: int
    pcs_valid: int
    pcs_port: int
    pcs_data: int
    pcs_ctrl: int
    ts: list
    slot: SlotResult = None


class Calendar:
    def __init__(self):
        self.shadow_last = 0
        self.shadow = [0] * CAL_ENTRIES
        self.active_last = 0
        self.active = [0] * CAL_ENTRIES
        self.pointer = 0
        self.pending = False
        self.closing = set()
        self.removing = set()

    def ports(self, last, entries):
        return {entries[index] for index in range(last + 1)}

    def active_ports(self):
        return self.ports(self.active_last, self.active)

    def accepts(self, port):
        return port in self.active_ports() and port not in self.removing

    def apply(self):
        if self.pending:
            return []
        self.pending = True
        self.removing = self.active_ports() - self.ports(self.shadow_last, self.shadow)
        self.closing = set(self.removing)
        return sorted(self.removing)

    def take(self):
        """One slot request: the port, whether it is the port's closing slot, and added ports."""
        can_apply = self.pending and not self.closing
        port = self.active[self.pointer]
        closing = port in self.closing
        self.closing.discard(port)
        if not APPLY_AFTER_CLOSING_SLOT:
            can_apply = self.pending and not self.closing
        wrapped = self.pointer == self.active_last
        self.pointer = 0 if wrapped else self.pointer + 1
        added = set()
        if can_apply and wrapped:
            before = self.active_ports()
            self.active_last = self.shadow_last
            self.active = list(self.shadow)
            self.pending = False
            self.removing = set()
            added = self.active_ports() - before
        return port, closing, added


class SliceModel:
    """One slice at its ports, cycle by cycle."""

    def __init__(self, slice_id=0):
        self.slice_id = slice_id
        self.cycle = 0
        self.reset_now = False
        self.reset_before = False
        self._reset_state()

    def _reset_state(self):
        self.ports = [PortState() for _ in range(PORTS)]
        self.calendar = Calendar()
        self.counters = Counters()
        self.awake = True
        self.write_buffer = 0
        self.ctl_beats = []
        self.ctl_port = 0
        self.ctl_held = None
        self.ctl_free_cycle = None
        self.pipeline = deque()
        self.busy_until = -1

    # Outputs of the current cycle

    def in_reset(self):
        return self.reset_now or self.reset_before

    def held_words(self, port):
        return sum(1 for word in self.ports[port].words
                   if word.release_cycle is None or word.release_cycle > self.cycle)

    def egr_ready(self):
        return int(self.awake and not self.in_reset() and self.write_buffer < WRITE_BUFFER_WORDS)

    def egr_space(self):
        if self.in_reset():
            return 0
        value = 0
        for port in range(PORTS):
            if self.calendar.accepts(port) and self.held_words(port) <= SPACE_WORDS:
                value |= 1 << port
        return value

    def ctl_store_empty(self):
        if self.ctl_beats or self.ctl_held is not None:
            return False
        return self.ctl_free_cycle is None or self.ctl_free_cycle <= self.cycle

    def ctl_ready(self):
        return int(self.ctl_store_empty() and not self.in_reset())

    # One cycle

    def step(self, inputs):
        outputs = CycleOutputs(
            egr_ready=self.egr_ready(),
            egr_space=self.egr_space(),
            ctl_ready=self.ctl_ready(),
            clk_req=int(self.awake),
            pcs_valid=0, pcs_port=0, pcs_data=IDLE_WORD[0], pcs_ctrl=IDLE_WORD[1], ts=[])
        if self.pipeline and self.pipeline[0][0] == self.cycle:
            _, slot = self.pipeline.popleft()
            outputs.pcs_valid = 1
            outputs.pcs_port = slot.port
            outputs.pcs_data, outputs.pcs_ctrl = slot.word
            outputs.ts = list(slot.events)
            outputs.slot = slot

        # The slice registers its rst_n pin once, so a reset acts one edge late.
        if self.reset_now:
            self._reset_state()
        else:
            self._edge(inputs, outputs)

        self.reset_before = self.reset_now
        self.reset_now = not inputs.rst_n
        self.cycle += 1
        return outputs

    def _edge(self, inputs, outputs):
        cycle = self.cycle
        if self.write_buffer:
            self.write_buffer = max(0, self.write_buffer - WRITE_BUFFER_DRAIN)

        take = outputs.egr_ready if inputs.egr_take is None else inputs.egr_take
        if inputs.egr is not None and take:
            self.write_buffer += 1
            self._accept(inputs.egr, cycle)

        if inputs.ctl_valid and (outputs.ctl_ready or self.ctl_beats):
            self._ctl_beat(inputs, cycle)

        if inputs.reg_write is not None:
            self.write_register(*inputs.reg_write)

        awake = inputs.egr is not None or bool(inputs.ctl_valid) or (self.awake and not self._empty())

        if inputs.pcs_ready:
            port, closing, added = self.calendar.take()
            for new_port in added:
                self.ports[new_port] = PortState(deficit=self.ports[new_port].deficit)
            if awake:
                slot = self._decide(port, cycle, closing)
            else:
                slot = SlotResult(cycle, port, [IDLE] * LANES, [], closing)
            self.pipeline.append((cycle + PCS_LATENCY, slot))
            if any(lane != IDLE for lane in slot.lanes):
                self.busy_until = max(self.busy_until, cycle + PCS_LATENCY)

        self.awake = awake

    def _empty(self):
        if self.write_buffer or not self.ctl_store_empty() or self.calendar.pending:
            return False
        if self.busy_until >= self.cycle:
            return False
        for port in range(PORTS):
            state = self.ports[port]
            if self.held_words(port) or state.open_out or state.owed is not None:
                return False
        return True

    # Write side

    def _accept(self, word, cycle):
        state = self.ports[word.port]
        if not self.calendar.accepts(word.port) or self.held_words(word.port) >= BUFFER_WORDS:
            self.counters.WORDS_DROPPED += 1
            return
        stored = StoredWord(cycle, state.seq)
        kept, error = self._classify(word, state, stored)
        if error:
            self.counters.FORMAT_ERRORS += 1
        if kept or stored.cut:
            stored.remaining = kept
            stored.kept = kept
            state.words.append(stored)
            state.seq += 1

    def _classify(self, word, state, stored):
        """Append the word's kept lanes to the port's frames; return (kept lanes, format error)."""
        frame = state.open_in
        starts = ends = 0
        empty_seen = False
        previous_end = False
        kept = 0
        for lane in range(LANES):
            sop = (word.sop >> lane) & 1
            eop = (word.eop >> lane) & 1
            error = False
            if sop:
                if frame is not None:
                    error = True
                elif lane > 0 and not previous_end:
                    error = True
                elif starts == 2:
                    error = True
            elif frame is None and (eop or lane == 0):
                error = True
            if not error and eop and ends == 2:
                error = True
            if not error and (sop or eop) and empty_seen:
                error = True
            if error:
                if frame is not None:
                    frame.aborted = True
                    frame.complete = True
                    frame.end_cycle = stored.accept_cycle
                    if not kept:
                        frame.cut_word = stored
                        stored.cut = True
                state.open_in = None
                return kept, True

            previous_end = False
            if sop:
                frame = Frame(tsreq=bool((word.tsreq >> lane) & 1))
                state.frames.append(frame)
                starts += 1
            if frame is None:
                empty_seen = True
                continue
            frame.lanes.append(InLane(word.lane(lane), stored, state.seq, lane))
            kept += 1
            if eop:
                frame.complete = True
                frame.end_bytes = word.nbytes[lane]
                frame.end_cycle = stored.accept_cycle
                frame.gap_lanes, state.deficit = deficit_step(state.deficit, frame.end_bytes + 1)
                frame = None
                ends += 1
                previous_end = True
        state.open_in = frame
        return kept, False

    # Control frame store

    def _ctl_beat(self, inputs, cycle):
        if not self.ctl_beats:
            self.ctl_port = inputs.ctl_port
        self.ctl_beats.append(inputs.ctl_data.to_bytes(8, "little"))
        if not inputs.ctl_last:
            return
        data = b"".join(self.ctl_beats)[:CTL_FRAME_BYTES]
        self.ctl_beats = []
        if self.calendar.accepts(self.ctl_port):
            self.ctl_held = ControlFrame(self.ctl_port, data, cycle + CTL_READABLE_DELAY)
        else:
            self.counters.CTL_DROPPED += 1
            self.ctl_free_cycle = cycle + 1

    # Read side

    def _readable(self, cycle_accepted, cycle):
        return cycle_accepted + READABLE_DELAY <= cycle

    def _release(self, word, cycle):
        if word.release_cycle is None:
            word.release_cycle = cycle + RELEASE_DELAY

    def _consume(self, lane, cycle):
        lane.word.remaining -= 1
        if lane.word.remaining == 0:
            self._release(lane.word, cycle)

    def _window(self, state):
        """Index of the stored word that holds the port's read offset."""
        for frame in state.frames:
            if frame.next_lane < len(frame.lanes):
                return frame.lanes[frame.next_lane].seq
        return state.seq

    def _start_lane(self, state, base, position):
        """Start lane of the next frame in this word, or None while its earliest start is in a later word."""
        if state.earliest is None or state.earliest < base + position:
            return position
        if state.earliest >= base + LANES:
            return None
        return state.earliest - base

    def _frame_ready(self, frame, cycle):
        if frame.complete and self._readable(frame.end_cycle, cycle):
            return True
        if len(frame.lanes) < START_RULE_LANES:
            return False
        return all(self._readable(lane.word.accept_cycle, cycle) for lane in frame.lanes[:START_RULE_LANES])

    def _put(self, state, lanes, position, content):
        """Place a lane at position; position 16 goes into the port's next word."""
        if position < LANES:
            lanes[position] = content
        else:
            state.owed = content

    def _error_end(self, state, lanes, position, base):
        self._put(state, lanes, position, ERROR)
        state.earliest = base + position + 2
        state.open_out = False
        self.counters.TX_ERRORS += 1
        return position + 1

    def _send(self, state, frame, lanes, position, base, cycle):
        """Place the frame's lanes from position on; return the next position and how the frame left."""
        while position < LANES:
            if frame.next_lane < len(frame.lanes):
                lane = frame.lanes[frame.next_lane]
                if not self._readable(lane.word.accept_cycle, cycle):
                    return self._underrun(state, frame, lanes, position, base), STOP
                self._consume(lane, cycle)
                frame.next_lane += 1
                last = frame.next_lane == len(frame.lanes) and frame.complete and not frame.aborted
                if not last:
                    lanes[position] = (lane.data, 0)
                    position += 1
                    continue
                count = frame.end_bytes + 1
                end, *spill = end_lanes(lane.data[:count], fcs_bytes(frame.payload()))
                lanes[position] = end
                if spill:
                    self._put(state, lanes, position + 1, spill[0])
                state.earliest = base + position + frame.gap_lanes
                state.open_out = False
                state.frames.popleft()
                # A word that skips lanes after its last kept one ends the slot's reading.
                skips = lane.word.kept < LANES and lane.index == lane.word.kept - 1
                return position + 1 + len(spill), STOP if skips else ENDED
            if frame.complete:
                if not self._readable(frame.end_cycle, cycle):
                    return self._underrun(state, frame, lanes, position, base), STOP
                if frame.cut_word is not None:
                    self._release(frame.cut_word, cycle)
                state.frames.popleft()
                return self._error_end(state, lanes, position, base), STOP
            return self._underrun(state, frame, lanes, position, base), STOP
        return position, OPEN

    def _underrun(self, state, frame, lanes, position, base):
        self.counters.UNDERRUNS += 1
        frame.discard = True
        return self._error_end(state, lanes, position, base)

    def _discard(self, state, cycle):
        """Discard what has arrived of an underrun frame in words k and k+1."""
        frame = state.frames[0]
        if frame.next_lane < len(frame.lanes):
            first = frame.lanes[frame.next_lane].seq
        elif frame.cut_word is not None:
            first = frame.cut_word.seq
        else:
            return
        while frame.next_lane < len(frame.lanes):
            lane = frame.lanes[frame.next_lane]
            if lane.seq > first + 1 or not self._readable(lane.word.accept_cycle, cycle):
                return
            self._consume(lane, cycle)
            frame.next_lane += 1
        if not frame.complete:
            return
        cut = frame.cut_word
        if cut is not None:
            if cut.seq > first + 1 or not self._readable(cut.accept_cycle, cycle):
                return
            self._release(cut, cycle)
        state.frames.popleft()

    def _place_control(self, state, control, lanes, start, base):
        lanes[start] = PREAMBLE
        chunks = [control.data[index:index + LANE_BYTES] for index in range(0, CTL_FRAME_BYTES, LANE_BYTES)]
        for index, chunk in enumerate(chunks[:-1]):
            lanes[start + 1 + index] = (chunk, 0)
        end_position = start + len(chunks)
        end, *spill = end_lanes(chunks[-1], fcs_bytes(control.data))
        lanes[end_position] = end
        for index, lane in enumerate(spill):
            lanes[end_position + 1 + index] = lane
        state.earliest = base + end_position + CONTROL_GAP_LANES

    def _decide(self, port, cycle, closing):
        state = self.ports[port]
        base = LANES * state.slots
        state.slots += 1
        lanes = [IDLE] * LANES
        events = []
        result = SlotResult(cycle, port, lanes, events, closing)
        position = 0

        window = self._window(state)
        began_open = state.open_out
        if state.owed is not None:
            lanes[0] = state.owed
            state.owed = None
            position = 1

        if closing:
            if state.open_out:
                self._error_end(state, lanes, position, base)
            for word in state.words:
                self._release(word, cycle)
            if self.ctl_held is not None and self.ctl_held.port == port:
                self.ctl_held = None
                self.ctl_free_cycle = cycle + RELEASE_DELAY
                self.counters.CTL_DROPPED += 1
            fresh = PortState(slots=state.slots, deficit=state.deficit)
            fresh.words = state.words
            self.ports[port] = fresh
            return result

        starts = ends = 0
        if state.open_out:
            position, outcome = self._send(state, state.frames[0], lanes, position, base, cycle)
            if outcome != ENDED or position >= LANES:
                return result
            ends += 1

        control = self.ctl_held
        if not began_open and control is not None and control.port == port and control.ready_cycle <= cycle:
            start = self._start_lane(state, base, position)
            if start is not None:
                self._place_control(state, control, lanes, start, base)
                self.ctl_held = None
                self.ctl_free_cycle = cycle + RELEASE_DELAY
                self.counters.CTL_FRAMES += 1
                return result

        if state.frames and state.frames[0].discard:
            self._discard(state, cycle)
            return result

        while starts < MAX_STARTS_PER_WORD and state.frames:
            frame = state.frames[0]
            start = self._start_lane(state, base, position)
            if start is None:
                break
            if frame.lanes[0].seq > window + 1:
                break
            if not self._frame_ready(frame, cycle):
                break
            if frame.complete and ends >= MAX_ENDS_PER_WORD:
                final = start + len(frame.lanes) + (1 if frame.aborted else 0)
                if final < LANES:
                    break
            lanes[start] = PREAMBLE
            if frame.tsreq:
                events.append((port, start))
            state.open_out = True
            starts += 1
            self.counters.TX_FRAMES += 1
            position, outcome = self._send(state, frame, lanes, start + 1, base, cycle)
            if outcome != ENDED or position >= LANES:
                break
            ends += 1
        return result

    # Registers

    def write_register(self, offset, value):
        calendar = self.calendar
        if offset == 0x001 and not calendar.pending:
            calendar.shadow_last = value & 0x1F
        elif offset == 0x002 and value & 1:
            calendar.apply()
        elif 0x020 <= offset < 0x040 and not calendar.pending:
            calendar.shadow[offset - 0x020] = value & 0xF

    def read_register(self, offset):
        """Value of a slice register, or None for an offset that the slice does not decode."""
        calendar = self.calendar
        counters = ["TX_FRAMES", "TX_ERRORS", "FORMAT_ERRORS", "UNDERRUNS",
                    "WORDS_DROPPED", "CTL_FRAMES", "CTL_DROPPED"]
        if offset == 0x000:
            return self.slice_id
        if offset == 0x001:
            return calendar.shadow_last
        if offset == 0x002:
            return int(calendar.pending)
        if offset == 0x003:
            mask = sum(1 << port for port in calendar.active_ports())
            return (mask << 16) | int(self.awake)
        if 0x020 <= offset < 0x040:
            return calendar.shadow[offset - 0x020]
        if 0x040 <= offset < 0x060:
            return calendar.active[offset - 0x040]
        if offset == 0x060:
            return calendar.active_last
        if 0x100 <= offset < 0x100 + len(counters):
            return getattr(self.counters, counters[offset - 0x100]) & 0xFFFFFFFF
        return None


# Replay of a scenario at the slice's pins

def pcs_cadence(cycles, start=0, rate=125, period=216):
    """Slot request cycles of the phase accumulator that the benches use."""
    requests = []
    phase = 0
    for cycle in range(start, cycles):
        phase += rate
        if phase >= period:
            phase -= period
            requests.append(cycle)
    return requests


@dataclass
class Scenario:
    cycles: int
    egress: list = field(default_factory=list)      # (offer cycle, EgressWord)
    pcs_ready: list = field(default_factory=list)   # request cycles
    control: list = field(default_factory=list)     # (offer cycle, port, 60 bytes)
    writes: list = field(default_factory=list)      # (cycle, offset, value)
    resets: list = field(default_factory=list)      # (first cycle, cycles) of rst_n low


@dataclass
class Replay:
    slots: list
    transfers: list
    events: list
    counters: Counters
    model: SliceModel


def replay(scenario, model=None, transfers=None):
    """Drive a slice model as a bench would and collect what it sends.

    The egress driver presents its words in order, each from its offer cycle on
    and only while egr_space of its port is high. The control driver starts a
    frame while ctl_ready is high and sends its eight beats back to back.
    Given transfers (one cycle a word, as a bench logged them), each word is
    presented in exactly that cycle instead.
    """
    model = model or SliceModel()
    requests = set(scenario.pcs_ready)
    writes = {cycle: (offset, value) for cycle, offset, value in scenario.writes}
    low = set()
    for first, length in scenario.resets:
        low.update(range(first, first + length))
    egress = deque(scenario.egress)
    control = deque(scenario.control)
    beats = deque()
    slots, transfers_seen, events = [], [], []

    for cycle in range(scenario.cycles):
        inputs = CycleInputs(rst_n=int(cycle not in low), pcs_ready=int(cycle in requests),
                             reg_write=writes.get(cycle))
        presented = None
        if transfers is not None:
            if egress and egress[0][0] <= cycle:
                presented = egress[0][1]
                inputs.egr_take = int(transfers[len(transfers_seen)] == cycle)
        elif egress and egress[0][0] <= cycle and (model.egr_space() >> egress[0][1].port) & 1:
            presented = egress[0][1]
        inputs.egr = presented
        if not beats and control and control[0][0] <= cycle and model.ctl_ready():
            _, port, data = control.popleft()
            for index, chunk in enumerate(control_beats(data)):
                beats.append((port, chunk, int(index == CTL_BEATS - 1)))
        if beats:
            inputs.ctl_valid = 1
            inputs.ctl_port, inputs.ctl_data, inputs.ctl_last = beats.popleft()

        accepted = presented is not None and model.egr_ready()
        if inputs.egr_take is not None:
            accepted = bool(inputs.egr_take)
        outputs = model.step(inputs)
        if accepted:
            transfers_seen.append(cycle)
            egress.popleft()
        if outputs.slot is not None:
            slots.append(outputs.slot)
            for port, lane in outputs.ts:
                events.append((cycle, port, lane))
    return Replay(slots, transfers_seen, events, model.counters, model)


def decode_stream(lanes):
    """Split one port's output lanes into frames.

    Returns a list of dicts with the start position (in lanes), the frame bytes
    without FCS, whether the FCS was right, whether it ended with an error lane,
    and the gap in bytes from its terminate (or error lane) to the next start.
    """
    frames = []
    current = None
    gap_from = None
    for position, (lane_bytes, ctrl) in enumerate(lanes):
        if (lane_bytes, ctrl) == PREAMBLE:
            if current is not None:
                raise ValueError(f"start inside a frame at lane {position}")
            if frames and gap_from is not None:
                frames[-1]["gap"] = LANE_BYTES * position - gap_from
            current = {"start": position, "data": bytearray(), "error": False, "gap": None}
            continue
        if current is None:
            if (lane_bytes, ctrl) not in (IDLE,) and ctrl != 0xFF:
                raise ValueError(f"data outside a frame at lane {position}")
            continue
        if (lane_bytes, ctrl) == ERROR:
            current["error"] = True
            current["fcs_ok"] = False
            frames.append(current)
            current = None
            gap_from = LANE_BYTES * position
            continue
        for index in range(LANE_BYTES):
            if (ctrl >> index) & 1:
                if lane_bytes[index] != TERMINATE:
                    raise ValueError(f"control byte {lane_bytes[index]:02x} inside a frame at lane {position}")
                body = bytes(current["data"])
                current["fcs_ok"] = len(body) >= 4 and fcs_bytes(body[:-4]) == body[-4:]
                current["data"] = body[:-4]
                frames.append(current)
                current = None
                gap_from = LANE_BYTES * position + index
                if any(byte != IDLE_BYTE for byte in lane_bytes[index + 1:]):
                    raise ValueError(f"bytes after a terminate at lane {position}")
                break
            current["data"].append(lane_bytes[index])
    if current is not None:
        current["open"] = True
        frames.append(current)
    return frames


# Pause and PFC frames of the top

PAUSE_DESTINATION = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01])
MAC_CONTROL_TYPE = bytes([0x88, 0x08])
CLASSES = 8


def source_address(sa_hi, sa_lo):
    """MAC_SA_HI[15:0] holds bytes 0 and 1 and MAC_SA_LO bytes 2 to 5, byte 0 most significant."""
    return (sa_hi & 0xFFFF).to_bytes(2, "big") + (sa_lo & 0xFFFFFFFF).to_bytes(4, "big")


def pause_frame(pfc_mode, quanta, sa_hi, sa_lo, port_number, paused, requested):
    """The 60 bytes of a PAUSE or PFC frame for one port (slice * 16 + local port)."""
    source = bytearray(source_address(sa_hi, sa_lo))
    source[5] = (source[5] + port_number) & 0xFF
    frame = bytearray(PAUSE_DESTINATION + bytes(source) + MAC_CONTROL_TYPE)
    quanta &= 0xFFFF
    if pfc_mode:
        enabled = (requested | paused) & 0xFF
        frame += bytes([0x01, 0x01, 0x00, enabled])
        for index in range(CLASSES):
            time = quanta if (enabled >> index) & 1 and (paused >> index) & 1 else 0
            frame += time.to_bytes(2, "big")
    else:
        frame += bytes([0x00, 0x01])
        frame += (quanta if paused & 0xFF else 0).to_bytes(2, "big")
    return bytes(frame.ljust(CTL_FRAME_BYTES, b"\0"))


def pause_request(paused, requested, classes, xoff):
    """Paused and requested classes of a port after one egr_pfc request."""
    paused = (paused & ~classes) | (xoff & classes)
    return paused & 0xFF, (requested | classes) & 0xFF


def control_beats(frame):
    """ctl_data of the eight beats of a control frame (byte 0 in bits 7:0)."""
    padded = frame.ljust(CTL_BEATS * 8, b"\0")
    return [int.from_bytes(padded[8 * index:8 * index + 8], "little") for index in range(CTL_BEATS)]


# Configuration packets

OP_READ = 1
OP_WRITE = 2
STATUS_DONE = 0
STATUS_NO_TARGET = 1
STATUS_BAD_PACKET = 2


def header(op, tag, address):
    return ((op & 0xF) << 28) | ((tag & 0xFF) << 16) | (address & 0xFFFF)


def read_request(tag, address):
    return [(header(OP_READ, tag, address), 1)]


def write_request(tag, address, data):
    return [(header(OP_WRITE, tag, address), 0), (data & 0xFFFFFFFF, 1)]


TOP_INFO = 0x4D540008
TOP_RESET = {0x001: 1, 0x002: 0xFFFF, 0x003: 0x40, 0x004: 0, 0x005: 0,
             0x010: 48545, 0x011: 291271, 0x012: 5243}
TOP_MASKS = {0x001: 0x1, 0x002: 0xFFFF, 0x003: 0xFF, 0x004: 0xFFFF, 0x005: 0xFFFFFFFF,
             0x010: 0xFFFFFFFF, 0x011: 0xFFFFFFFF, 0x012: 0xFFFFFFFF}


class TopModel:
    """Register targets behind the configuration stream: the top and its eight slices."""

    def __init__(self, slices=None):
        self.registers = dict(TOP_RESET)
        self.pfc_sent = 0
        self.slices = slices if slices is not None else [SliceModel(index) for index in range(8)]
        self.timestamps = TimestampUnit(self)

    def read(self, address):
        target = (address >> 12) & 0xF
        offset = address & 0xFFF
        if target < 8:
            return self.slices[target].read_register(offset)
        if target != 8:
            return None
        if offset == 0x000:
            return TOP_INFO
        if offset == 0x006:
            return self.pfc_sent & 0xFFFFFFFF
        if offset in self.registers:
            return self.registers[offset]
        if 0x013 <= offset <= 0x016:
            return self.timestamps.read(offset)
        return None

    def write(self, address, data):
        """Returns False for an address that nobody decodes. Writes to read-only registers are ignored."""
        target = (address >> 12) & 0xF
        offset = address & 0xFFF
        if target < 8:
            if self.slices[target].read_register(offset) is None:
                return False
            self.slices[target].write_register(offset, data)
            return True
        if target != 8:
            return False
        if offset in TOP_MASKS:
            self.registers[offset] = data & TOP_MASKS[offset]
            return True
        return offset in (0x000, 0x006, 0x013, 0x014, 0x015, 0x016)

    def packet(self, words):
        """Response words (word, last) to one request packet given as (word, last) pairs."""
        first = words[0][0]
        op = first >> 28
        tag = (first >> 16) & 0xFF
        address = first & 0xFFFF
        if op == OP_READ and len(words) == 1:
            value = self.read(address)
            if value is None:
                return [(header(STATUS_NO_TARGET, tag, address), 1)]
            return [(header(STATUS_DONE, tag, address), 0), (value & 0xFFFFFFFF, 1)]
        if op == OP_WRITE and len(words) == 2:
            done = self.write(address, words[1][0])
            return [(header(STATUS_DONE if done else STATUS_NO_TARGET, tag, address), 1)]
        return [(header(STATUS_BAD_PACKET, tag, address), 1)]


# Timestamps

TS_FIFO_DEPTH = 16
TIME_MASK = 2**64 - 1


def stamp(time, lane, ts_lane):
    """Time of a start event: the time of its word's cycle plus TS_LANE per lane."""
    return (time + ts_lane * lane) & TIME_MASK


class TimestampUnit:
    """The clk side of the timestamp unit: time of day, time-valid flag and record FIFO."""

    def __init__(self, top):
        self.top = top
        self.time = 0
        self.valid = False
        self.records = deque()
        self.lost = 0

    def cycle(self, snapshot=None, events=()):
        """One clk cycle: stamp the events of this cycle, then advance the time.

        snapshot is a fresh tod_time value that arrives in this cycle; events are
        (slice, port, lane) in the order of the slices and their event numbers.
        """
        for slice_index, port, lane in events:
            if len(self.records) == TS_FIFO_DEPTH:
                self.lost = (self.lost + 1) & 0xFFFF
                continue
            value = stamp(self.time, lane, self.top.registers[0x012])
            self.records.append((self.valid, slice_index, port, value))
        if snapshot is not None:
            self.time = (snapshot + self.top.registers[0x011]) & TIME_MASK
            self.valid = True
        else:
            self.time = (self.time + self.top.registers[0x010]) & TIME_MASK

    def read(self, offset):
        if offset == 0x013:
            return len(self.records) | (int(self.valid) << 8) | (self.lost << 16)
        if not self.records:
            return 0
        valid, slice_index, port, value = self.records[0]
        if offset == 0x014:
            return (1 << 31) | (int(valid) << 30) | (slice_index << 4) | port
        if offset == 0x015:
            return value >> 32
        self.records.popleft()
        return value & 0xFFFFFFFF
