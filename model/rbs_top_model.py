# ============================================================================
# rbs_top_model.py               Reference model of the switch top
# ============================================================================
"""Reference model of ``rbs_top``, stepped once per core_clk edge.

Register accesses act at once, between two edges. Latencies that the
interface leaves to the design are nominal, so the model is exact in content
and in the order of frames, but not in cycles.
"""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rbs_lane_model import FRAME_SAMPLES, LATENCY, SLOTS, TAPS, Lane  # noqa: E402

__all__ = [
    "LANES", "PAGES", "GROUP_WINDOW", "START_READS", "GAIN_RESET", "ID_VALUE",
    "ADDR_ID", "ADDR_MAPSTAT", "ADDR_MAPCOMMIT", "ADDR_CORESTAT", "ADDR_GAIN",
    "ADDR_SATSTAT", "ADDR_MAP", "ADDR_LANE", "LANE_STRIDE",
    "sat10", "apply_gain", "gain_clamps", "map_entry", "map_word_conflict", "lane_address",
    "Top", "OutputFrame", "Frame",
]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LANES          = 4
PAGES          = 16
PAGE_WORDS     = 16
GROUP_WINDOW   = 400
START_READS    = 16
GAIN_RESET     = 256
ID_VALUE       = 0x52B50001

# Nominal latencies
BANK_WRITE_DELAY = 1
OUTPUT_DELAY     = 4
REPORT_DELAY     = 24
READY_HOLDOFF    = 2

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

ADDR_ID        = 0x0000
ADDR_MAPSTAT   = 0x0004
ADDR_MAPCOMMIT = 0x0008
ADDR_CORESTAT  = 0x000C
ADDR_GAIN      = 0x0010
ADDR_SATSTAT   = 0x0020
ADDR_MAP       = 0x1000
ADDR_LANE      = 0x8000
LANE_STRIDE    = 0x2000

LANE_MEMORY    = 0x400

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat10(value):
    return max(-512, min(511, value))


def apply_gain(sample, gain):
    return sat10((sample * gain + (1 << 12)) >> 13)


def gain_clamps(sample, gain):
    """True when the rounded value lies outside -512 to 511."""
    rounded = (sample * gain + (1 << 12)) >> 13
    return rounded != sat10(rounded)


def map_entry(word, beam):
    """(enable, source lane, source slot) of one beam's byte."""
    byte = (word >> (8 * beam)) & 0xFF
    return bool(byte & 0x80), (byte >> 4) & 0x3, byte & 0xF


def map_word_conflict(word):
    """True when two enabled bytes name one source lane."""
    lanes = [map_entry(word, beam)[1] for beam in range(LANES) if map_entry(word, beam)[0]]
    return len(lanes) != len(set(lanes))


def lane_address(lane, word):
    return ADDR_LANE + LANE_STRIDE * lane + 4 * word


# ----------------------------------------------------------------------------
# Frames, banks and groups
# ----------------------------------------------------------------------------

class Frame:
    """One lane frame in a bank."""

    def __init__(self, lane, bank, index, started):
        self.lane = lane
        self.bank = bank
        self.index = index
        self.started = started
        self.samples = [None] * FRAME_SAMPLES
        self.complete_at = None

    def complete(self, cycle):
        return self.complete_at is not None and self.complete_at <= cycle


class Bank:
    def __init__(self):
        self.frame = None
        self.reader = None


class Group:
    def __init__(self, opened):
        self.opened = opened
        self.frames = {}
        self.starts = []

    def closed(self, cycle):
        return cycle >= self.opened + GROUP_WINDOW


class OutputFrame:
    """One output frame: its page, its lane frames and what left the ports."""

    def __init__(self, start, page, frames):
        self.start = start
        self.page = page
        self.frames = frames
        self.samples = [[None] * FRAME_SAMPLES for _ in range(LANES)]
        self.clamped = [[False] * FRAME_SAMPLES for _ in range(LANES)]
        self.clamps = 0
        self.emitted = 0
        self.cut = False

    def reads_issued(self, cycle):
        return max(0, min(FRAME_SAMPLES, cycle - self.start))

    def done(self, cycle):
        return self.cut or self.reads_issued(cycle) >= FRAME_SAMPLES


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Top:
    """The switch, one call of ``clock`` per core_clk edge."""

    def __init__(self, taps=TAPS):
        self.lanes = [Lane(taps) for _ in range(LANES)]
        self.slot_map = [0] * (PAGES * PAGE_WORDS)
        self.cycle = 0
        self.core_in_reset = False
        self.ready_holdoff = 0
        self.bist = False
        self.bist_done = 0
        self.bist_fail = 0
        self.unknown_until = REPORT_DELAY
        self.outputs = []
        self.group_log = []
        self.emitting = []
        self.current = None
        self._core_reset()

    # Core domain state
    def _core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.gains = [GAIN_RESET] * LANES
        self.satstat = 0
        self.satstat_clear = 0
        self.banks = [[Bank(), Bank()] for _ in range(LANES)]
        self.next_bank = [0] * LANES
        self.fresh = [True] * LANES
        self.filling = [None] * LANES
        self.groups = deque()
        self.open_group = None
        self.committed = None
        self.active = None
        self._cut_output()
        self.current = None

    def _cut_output(self):
        for output in self.emitting:
            if output.emitted < FRAME_SAMPLES:
                output.cut = True
        self.emitting = []

    def core_reset(self, level):
        """Drive core_rst_n: True holds the core domain in reset.

        BIST belongs to the TAP and stays active, but the run stops and is
        not started again, so done and fail read zero until the next start.
        """
        if level:
            self.core_in_reset = True
            self._core_reset()
            self.bist_done = 0
            self.bist_fail = 0
        elif self.core_in_reset:
            self.core_in_reset = False
            self.ready_holdoff = READY_HOLDOFF

    def fabric_reset(self):
        """hresetn pulse: the fabric side forgets its page state."""
        self.unknown_until = self.cycle + REPORT_DELAY

    def bist_start(self):
        """Memory BIST takes every macro."""
        self.bist = True
        for index, lane in enumerate(self.lanes):
            if lane.enabled:
                self._discard(index)
            lane.set_mbist_mode(True)
            self.fresh[index] = True
        self.slot_map = [None] * (PAGES * PAGE_WORDS)
        self.committed = None
        self.active = None
        self._cut_output()
        self.bist_done = 0x1FFFF
        self.bist_fail = 0

    def bist_stop(self):
        self.bist = False
        for lane in self.lanes:
            lane.set_mbist_mode(False)

    # Page state seen by the fabric side
    @property
    def page_known(self):
        return self.cycle >= self.unknown_until

    @property
    def pending(self):
        return self.committed is not None and self.committed != self.active

    @property
    def mapstat(self):
        value = 0
        if self.committed is not None:
            value |= self.committed | 1 << 4
        if self.active is not None:
            value |= self.active << 8 | 1 << 12
        value |= int(self.pending) << 16
        value |= int(self.page_known) << 17
        value |= int(self.core_in_reset) << 18
        value |= int(self.bist) << 19
        return value

    @property
    def corestat(self):
        value = 0
        if self.current is not None and not self.current.done(self.cycle):
            for lane in self.current.frames:
                value |= 1 << lane
            value |= 1 << 8
        for index, lane in enumerate(self.lanes):
            value |= int(lane.sof_error) << (4 + index)
        return value

    # Register access
    def access(self, write, address, data=0, size=2):
        """One AHB transfer. Returns (error, read data)."""
        if size != 2 or address & 3:
            return True, 0
        if address == ADDR_ID:
            return (True, 0) if write else (False, ID_VALUE)
        if address == ADDR_MAPSTAT:
            return (True, 0) if write else (False, self.mapstat)
        if ADDR_MAP <= address < ADDR_MAP + 4 * PAGES * PAGE_WORDS:
            return self._map_access(write, (address - ADDR_MAP) >> 2, data)
        core = (address in (ADDR_MAPCOMMIT, ADDR_CORESTAT, ADDR_SATSTAT)
                or ADDR_GAIN <= address < ADDR_GAIN + 4 * LANES
                or address >= ADDR_LANE)
        if not core:
            return True, 0
        if self.core_in_reset:
            return True, 0
        if address == ADDR_MAPCOMMIT:
            if not write or not self.page_known or self.pending or self.bist:
                return True, 0
            self.committed = data & 0xF
            self.unknown_until = self.cycle + REPORT_DELAY
            return False, 0
        if address == ADDR_CORESTAT:
            return (True, 0) if write else (False, self.corestat)
        if address == ADDR_SATSTAT:
            if write:
                self.satstat_clear |= data & 0xF
                return False, 0
            return False, self.satstat & ~self.satstat_clear
        if address < ADDR_LANE:
            beam = (address - ADDR_GAIN) >> 2
            if write:
                self.gains[beam] = data & 0xFFF
                return False, 0
            return False, self.gains[beam]
        index = (address - ADDR_LANE) // LANE_STRIDE
        word = (address >> 2) & 0x7FF
        lane = self.lanes[index]
        if self.bist and word >= LANE_MEMORY:
            return True, 0
        if write:
            was_enabled = lane.enabled
            refused = lane.write_register(word, data)
            if was_enabled and not lane.enabled:
                self._discard(index)
            if lane.enabled and not was_enabled:
                self.fresh[index] = True
            return refused, 0
        return lane.read_register(word)

    def _map_access(self, write, word, data):
        if self.bist:
            return True, 0
        if not write:
            value = self.slot_map[word]
            return False, 0 if value is None else value
        page = word // PAGE_WORDS
        if (map_word_conflict(data) or not self.page_known
                or page in (self.committed, self.active)):
            return True, 0
        self.slot_map[word] = data & 0xFFFFFFFF
        return False, 0

    # Frame control
    def frame_go(self, index):
        bank = self.banks[index][self.next_bank[index]]
        if bank.frame is not None:
            return False
        return bank.reader is None or bank.reader.reads_issued(self.cycle) >= START_READS

    def in_ready(self, index):
        if self.core_in_reset or self.ready_holdoff or self.bist:
            return False
        return self.lanes[index].in_ready(self.frame_go(index))

    def _discard(self, index):
        """A disabled lane loses the frames that no output frame reads yet."""
        for bank in self.banks[index]:
            frame = bank.frame
            if frame is None:
                continue
            bank.frame = None
            for group in self.groups:
                if group.frames.get(index) is frame:
                    del group.frames[index]
        self.filling[index] = None
        self.fresh[index] = True

    def _group_for_start(self):
        if self.open_group is None:
            self.open_group = Group(self.cycle)
            self.groups.append(self.open_group)
            self.group_log.append(self.open_group)
        return self.open_group

    def _choose_bank(self, index):
        banks = self.banks[index]
        if self.fresh[index]:
            free = [b for b in (0, 1) if banks[b].frame is None and banks[b].reader is None]
            chosen = free[0] if free else self.next_bank[index]
            self.fresh[index] = False
        else:
            chosen = self.next_bank[index]
        self.next_bank[index] = 1 - chosen
        return chosen

    def _accept(self, index, in_i, in_q, in_sof, stream_index):
        lane = self.lanes[index]
        if in_sof and not lane.framed:
            self._group_for_start()
        result = lane.accept(in_i, in_q, in_sof)
        if result is None:
            return
        position = (lane.position - 1) % FRAME_SAMPLES
        if position == 0:
            group = self._group_for_start()
            bank = self._choose_bank(index)
            frame = Frame(index, bank, stream_index, self.cycle)
            self.banks[index][bank].frame = frame
            self.filling[index] = frame
            group.frames[index] = frame
            group.starts.append(self.cycle)
        frame = self.filling[index]
        if frame is None:
            return
        frame.samples[position] = result[:2]
        if position == FRAME_SAMPLES - 1:
            frame.complete_at = self.cycle + LATENCY + BANK_WRITE_DELAY
            self.filling[index] = None

    def _start_output(self):
        if self.bist or not self.groups:
            return
        if self.current is not None and not self.current.done(self.cycle):
            return
        group = self.groups[0]
        if not group.closed(self.cycle):
            return
        if not all(frame.complete(self.cycle) for frame in group.frames.values()):
            return
        self.groups.popleft()
        if self.committed is not None:
            self.active = self.committed
        output = OutputFrame(self.cycle, self.active, dict(group.frames))
        for frame in group.frames.values():
            bank = self.banks[frame.lane][frame.bank]
            bank.frame = None
            bank.reader = output
        self.current = output
        self.emitting.append(output)
        self.outputs.append(output)

    def _release_banks(self):
        for banks in self.banks:
            for bank in banks:
                if bank.reader is not None and bank.reader.done(self.cycle):
                    bank.reader = None

    def output_sample(self, output, beam, position):
        """(i, q, clamped) that one beam carries at one position of an output frame."""
        if output.page is None:
            return 0, 0, False
        word = self.slot_map[output.page * PAGE_WORDS + position % SLOTS]
        enable, lane, slot = map_entry(word or 0, beam)
        frame = output.frames.get(lane)
        if not enable or frame is None:
            return 0, 0, False
        sample_i, sample_q = frame.samples[SLOTS * (position // SLOTS) + slot]
        gain = self.gains[beam]
        clamped = gain_clamps(sample_i, gain) or gain_clamps(sample_q, gain)
        return apply_gain(sample_i, gain), apply_gain(sample_q, gain), clamped

    def _emit(self):
        ports = [(False, 0, 0, False)] * LANES
        clamps = 0
        for output in self.emitting:
            position = self.cycle - output.start - OUTPUT_DELAY
            if not 0 <= position < FRAME_SAMPLES:
                continue
            for beam in range(LANES):
                sample_i, sample_q, clamped = self.output_sample(output, beam, position)
                output.samples[beam][position] = (sample_i, sample_q)
                ports[beam] = (True, sample_i, sample_q, position == 0)
                output.clamped[beam][position] = clamped
                if clamped:
                    output.clamps |= 1 << beam
                    clamps |= 1 << beam
            output.emitted += 1
        self.emitting = [output for output in self.emitting if output.emitted < FRAME_SAMPLES]

        # A clamp and a clear of one bit in the same cycle leave it set
        self.satstat = self.satstat & ~self.satstat_clear | clamps
        self.satstat_clear = 0
        return ports

    # One edge
    def clock(self, beams, stream_index=None):
        """beams: four (valid, i, q, sof). Returns (ready, accepted, ports)."""
        ready = [self.in_ready(index) for index in range(LANES)]
        accepted = [bool(beam[0]) and go for beam, go in zip(beams, ready)]
        for index, (valid, in_i, in_q, in_sof) in enumerate(beams):
            if accepted[index]:
                position = None if stream_index is None else stream_index[index]
                self._accept(index, in_i, in_q, in_sof, position)
        if self.open_group is not None and self.open_group.closed(self.cycle + 1):
            self.open_group = None
        self._start_output()
        ports = self._emit()
        self._release_banks()
        if self.ready_holdoff and not self.core_in_reset:
            self.ready_holdoff -= 1
        self.cycle += 1
        return ready, accepted, ports
