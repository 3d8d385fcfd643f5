#!/usr/bin/env python3
# ============================================================================
# test_top_model.py              Unit tests of the top reference model
# ============================================================================

import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from rbs_lane_model import FRAME_SAMPLES, Lane  # noqa: E402
from rbs_top_model import (  # noqa: E402
    ADDR_CORESTAT, ADDR_GAIN, ADDR_ID, ADDR_MAP, ADDR_MAPCOMMIT, ADDR_MAPSTAT,
    ADDR_SATSTAT, GROUP_WINDOW, ID_VALUE, LANES, Top, apply_gain, gain_clamps,
    lane_address, map_entry, map_word_conflict,
)

CTRL, STATUS, COMMIT, CARCFG, CARFRQ, COEF, SINE = 0x000, 0x001, 0x002, 0x010, 0x011, 0x400, 0x600

# Every beam byte enabled, beam b reading lane b at the same slot
STRAIGHT = [sum((0x80 | beam << 4 | slot) << (8 * beam) for beam in range(LANES)) for slot in range(16)]


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

class Bench:
    """Four beams at full rate, beam b starting its frames offsets[b] late."""

    def __init__(self, offsets=(0, 0, 0, 0), frames=4, coefficient=64, enable=(1, 1, 1, 1)):
        self.top = Top()
        self.base = [3 + offset for offset in offsets]
        self.limit = [base + frames * FRAME_SAMPLES for base in self.base]
        self.stream = [0] * LANES
        self.stall = {}
        self.extra_sof = set()
        self.ready_low = [[] for _ in range(LANES)]
        self.valid_cycles = 0
        self.first_sof = None
        self.last_valid = None
        self.traffic = False
        self.wait(30)
        for lane in range(LANES):
            self.write(lane_address(lane, COEF), coefficient & 0xFFF)
            self.write(lane_address(lane, COEF + 1), 0)
            self.write(lane_address(lane, SINE), 0x7FFF0000)
            self.write(lane_address(lane, CARCFG), 0x0F01)
            self.write(lane_address(lane, COMMIT), 1)
            if enable[lane]:
                self.write(lane_address(lane, CTRL), 1)
        for word, data in enumerate(STRAIGHT):
            self.write(ADDR_MAP + 4 * (16 * 1 + word), data)
        self.write(ADDR_MAPCOMMIT, 1)
        self.traffic = True

    def write(self, address, data):
        refused, _ = self.top.access(True, address, data)
        assert not refused, "write %04x refused" % address

    def sample(self, beam, index):
        return (index * 7 + beam * 100) & 0x1FF, (index * 3 + beam) & 0x1FF

    def step(self):
        beams = []
        for beam in range(LANES):
            index = self.stream[beam]
            stalled = self.stall.get((beam, index), 0) > 0
            if stalled:
                self.stall[(beam, index)] -= 1
            valid = self.traffic and index < self.limit[beam] and not stalled
            sof = index >= self.base[beam] and (index - self.base[beam]) % FRAME_SAMPLES == 0
            sof = sof or (beam, index) in self.extra_sof
            beams.append((valid, *self.sample(beam, index), sof))
        ready, accepted, ports = self.top.clock(beams, list(self.stream))
        for beam in range(LANES):
            if beams[beam][0] and not ready[beam]:
                position = (self.stream[beam] - self.base[beam]) % FRAME_SAMPLES
                self.ready_low[beam].append(position)
            if accepted[beam]:
                self.stream[beam] += 1
        if ports[0][0]:
            self.valid_cycles += 1
            self.last_valid = self.top.cycle
            if self.first_sof is None and ports[0][3]:
                self.first_sof = self.top.cycle
        return ports

    def wait(self, cycles):
        for _ in range(cycles):
            self.step()

    def run(self):
        while any(s < l for s, l in zip(self.stream, self.limit)):
            self.step()
        self.wait(3 * FRAME_SAMPLES)

    def pairs(self):
        """Input frame number of each lane in each output frame."""
        result = []
        for output in self.top.outputs:
            result.append({lane: (frame.index - self.base[lane]) // FRAME_SAMPLES
                           for lane, frame in output.frames.items()})
        return result


# ----------------------------------------------------------------------------
# Arithmetic and map words
# ----------------------------------------------------------------------------

def test_gain_rounding_and_saturation():
    assert apply_gain(32, 256) == 1
    assert apply_gain(16, 256) == 1
    assert apply_gain(15, 256) == 0
    assert apply_gain(-16, 256) == 0
    assert apply_gain(-17, 256) == -1
    assert apply_gain(16368, 256) == 511
    assert apply_gain(-16384, 256) == -512
    assert apply_gain(32767, 4095) == 511
    assert apply_gain(-32768, 4095) == -512
    assert apply_gain(-32768, 0) == 0


def test_clamp_rails():
    assert not gain_clamps(16367, 256) and apply_gain(16367, 256) == 511
    assert gain_clamps(16368, 256)
    assert not gain_clamps(-16400, 256) and apply_gain(-16400, 256) == -512
    assert gain_clamps(-16401, 256)
    assert not gain_clamps(1023, 4095) and apply_gain(1023, 4095) == 511
    assert gain_clamps(1024, 4095)
    assert not gain_clamps(-1025, 4095) and apply_gain(-1025, 4095) == -512
    assert gain_clamps(-1026, 4095)
    for sample in (-32768, 32767):
        assert not gain_clamps(sample, 127)
        assert gain_clamps(sample, 128) == (sample > 0)


def test_map_entry():
    word = 0x80 | 0x40 | 2 << 4 | 9
    assert map_entry(word << 16, 2) == (True, 2, 9)
    assert map_entry(word << 16, 1) == (False, 0, 0)


def test_map_word_conflict():
    assert not map_word_conflict(0x8012_9010)
    assert map_word_conflict(0x0093_9110)
    assert map_word_conflict(0x9300_D300)
    assert not map_word_conflict(0x1300_9310)
    assert not map_word_conflict(0)


def test_impulse_rule_matches_lane_model():
    """The testbench forms one-tap lane outputs as (c x + 32) >> 6."""
    for coefficient in (2047, -2048, -1500, 1024, 64, -777, 1):
        lane = Lane()
        lane.write_register(COEF, coefficient & 0xFFF)
        lane.write_register(COEF + 1, 0)
        lane.write_register(SINE, 0x7FFF0000)
        lane.write_register(CARCFG, 0x0F01)
        lane.write_register(COMMIT, 1)
        lane.write_register(CTRL, 1)
        for value in range(-512, 512):
            out = lane.accept(value & 0x3FF, -value - 1 & 0x3FF, value == -512)
            expected_q = (coefficient * (-value - 1) + 32) >> 6
            assert out[:2] == ((coefficient * value + 32) >> 6, expected_q), (coefficient, value)


# ----------------------------------------------------------------------------
# Frames, groups and the interlock
# ----------------------------------------------------------------------------

def test_aligned_beams_give_one_sample_per_cycle():
    bench = Bench(frames=5)
    bench.run()
    assert bench.pairs() == [{lane: frame for lane in range(LANES)} for frame in range(5)]
    span = bench.last_valid - bench.first_sof + 1
    assert bench.valid_cycles == 5 * FRAME_SAMPLES == span
    assert not any(bench.ready_low)


def test_skew_within_window_keeps_pairs_and_rate():
    for skew in (10, 300, 380):
        bench = Bench(offsets=(0, skew * 2 // 3, skew // 3, skew), frames=4)
        bench.run()
        assert bench.pairs() == [{lane: frame for lane in range(LANES)} for frame in range(4)], skew
        assert not any(bench.ready_low), skew


def test_frame_outside_window_goes_to_next_group():
    bench = Bench(offsets=(0, 0, 0, GROUP_WINDOW + 40), frames=3)
    bench.run()
    pairs = bench.pairs()
    assert pairs[0] == {0: 0, 1: 0, 2: 0}
    assert pairs[1] == {3: 0, 0: 1, 1: 1, 2: 1}


def test_output_waits_for_every_frame_and_ready_drops_only_at_frame_start():
    bench = Bench(frames=6)
    bench.stall[(3, bench.base[3] + FRAME_SAMPLES + 5)] = 700
    bench.run()
    for beam in range(LANES):
        assert set(bench.ready_low[beam]) <= {0}
    assert all(bench.ready_low[beam] for beam in range(3))
    outputs = bench.top.outputs
    for before, after in zip(outputs, outputs[1:]):
        assert after.start >= before.start + FRAME_SAMPLES


def test_sixteen_reads_before_a_bank_is_reused():
    bench = Bench(frames=6)
    bench.stall[(3, bench.base[3] + FRAME_SAMPLES + 5)] = 700
    bench.run()
    for output in bench.top.outputs:
        for frame in output.frames.values():
            later = [f for o in bench.top.outputs for f in o.frames.values()
                     if f.lane == frame.lane and f.bank == frame.bank and f.started > frame.started]
            if later:
                assert min(f.started for f in later) >= output.start + 16


def test_lane_joins_at_first_complete_frame():
    bench = Bench(frames=4, enable=(1, 1, 0, 1))
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 100:
        bench.step()
    bench.write(lane_address(2, CTRL), 1)
    bench.run()
    pairs = bench.pairs()
    assert pairs[0] == {0: 0, 1: 0, 3: 0}
    assert pairs[1] == {0: 1, 1: 1, 3: 1}
    assert pairs[2] == {lane: 2 for lane in range(LANES)}
    assert all(sample == (0, 0) for sample in bench.top.outputs[1].samples[2])
    assert any(sample != (0, 0) for sample in bench.top.outputs[2].samples[2])


def test_disable_drops_complete_unread_frame_and_lane_returns():
    bench = Bench(offsets=(0, 100, 200, 300), frames=5)
    while bench.stream[0] < bench.base[0] + 2 * FRAME_SAMPLES + 150:
        bench.step()
    lane0 = bench.top.banks[0]
    assert any(bank.frame is not None and bank.frame.complete(bench.top.cycle) for bank in lane0)
    bench.write(lane_address(0, CTRL), 0)
    assert all(bank.frame is None for bank in lane0)
    while bench.stream[0] < bench.base[0] + 2 * FRAME_SAMPLES + 250:
        bench.step()
    bench.write(lane_address(0, CTRL), 1)
    bench.run()
    pairs = bench.pairs()
    assert 0 not in pairs[1] and 0 not in pairs[2]
    assert pairs[3] == {lane: 3 for lane in range(LANES)}
    assert pairs[4] == {lane: 4 for lane in range(LANES)}
    assert not any(bench.ready_low)


def test_frame_read_at_disable_is_kept():
    bench = Bench(frames=4)
    while bench.stream[0] < bench.base[0] + 2 * FRAME_SAMPLES + 100:
        bench.step()
    bench.write(lane_address(2, CTRL), 0)
    bench.run()
    pairs = bench.pairs()
    assert pairs[1] == {lane: 1 for lane in range(LANES)}
    assert 2 not in pairs[2]


# ----------------------------------------------------------------------------
# Pages and registers
# ----------------------------------------------------------------------------

def test_page_commit_rules():
    top = Top()
    assert top.access(True, ADDR_MAP, STRAIGHT[0]) == (True, 0)
    assert top.access(True, ADDR_MAPCOMMIT, 1)[0]
    for _ in range(30):
        top.clock([(False, 0, 0, False)] * LANES)
    assert top.access(False, ADDR_MAPSTAT)[1] >> 17 & 1
    assert not top.access(True, ADDR_MAPCOMMIT, 3)[0]
    assert top.access(True, ADDR_MAPCOMMIT, 4)[0]
    for _ in range(30):
        top.clock([(False, 0, 0, False)] * LANES)
    assert top.pending and top.access(True, ADDR_MAPCOMMIT, 4)[0]
    assert top.access(True, ADDR_MAP + 4 * 48, STRAIGHT[0])[0]
    assert not top.access(True, ADDR_MAP + 4 * 64, STRAIGHT[0])[0]
    assert top.access(True, ADDR_MAP + 4 * 64, 0x0093_9110)[0]
    assert top.access(False, ADDR_MAP + 4 * 48) == (False, 0)
    assert top.access(False, ADDR_MAPSTAT)[1] & 0x1FFFF == 0x10013


def test_active_page_changes_at_frame_start():
    bench = Bench(frames=3)
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 200:
        bench.step()
    assert bench.top.active == 1
    for word, data in enumerate(STRAIGHT):
        bench.write(ADDR_MAP + 4 * (16 * 2 + word), data ^ 0x80)
    assert bench.top.access(True, ADDR_MAP + 4 * 16, 0)[0]
    bench.write(ADDR_MAPCOMMIT, 2)
    bench.run()
    assert [output.page for output in bench.top.outputs] == [1, 2, 2]
    assert bench.top.outputs[2].samples[0][5] == (0, 0)


def test_core_reset():
    bench = Bench(frames=4)
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 200:
        bench.step()
    bench.write(ADDR_GAIN, 1000)
    bench.top.core_reset(True)
    ports = [bench.step() for _ in range(5)]
    assert all(not port[0] for cycle in ports for port in cycle)
    assert not any(bench.top.in_ready(lane) for lane in range(LANES))
    assert bench.top.access(False, ADDR_GAIN)[0]
    assert bench.top.outputs[0].cut
    bench.top.core_reset(False)
    assert not bench.top.in_ready(0)
    bench.step()
    bench.step()
    assert bench.top.in_ready(0)
    assert bench.top.access(False, ADDR_GAIN) == (False, 256)
    assert bench.top.access(False, lane_address(1, COEF)) == (False, 64)
    assert bench.top.access(False, lane_address(1, STATUS)) == (False, 0)
    assert bench.top.committed is None and bench.top.active is None
    assert bench.top.slot_map[16] == STRAIGHT[0]


def test_bist_refuses_memories_and_clears_pages():
    bench = Bench(frames=3)
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 200:
        bench.step()
    bench.top.bist_start()
    assert not any(bench.top.in_ready(lane) for lane in range(LANES))
    assert bench.top.access(False, ADDR_MAP)[0]
    assert bench.top.access(False, lane_address(0, COEF))[0]
    assert bench.top.access(True, ADDR_MAPCOMMIT, 2)[0]
    assert bench.top.access(False, ADDR_MAPSTAT)[1] >> 19 & 1
    bench.top.bist_stop()
    assert bench.top.access(False, lane_address(0, CTRL)) == (False, 0)
    assert bench.top.committed is None and bench.top.active is None
    assert bench.top.in_ready(0)


def test_core_reset_stops_bist_without_ending_it():
    bench = Bench(frames=3)
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 200:
        bench.step()
    bench.top.bist_start()
    bench.wait(50)
    bench.top.core_reset(True)
    bench.top.fabric_reset()
    bench.wait(5)
    bench.top.core_reset(False)
    bench.wait(10)
    assert bench.top.bist and bench.top.bist_done == 0 and bench.top.bist_fail == 0
    assert not any(bench.top.in_ready(lane) for lane in range(LANES))
    assert bench.top.access(False, ADDR_MAP)[0]
    assert bench.top.access(False, lane_address(2, SINE))[0]
    assert bench.top.access(False, ADDR_MAPSTAT)[1] >> 19 & 1
    bench.top.bist_stop()
    bench.top.bist_start()
    assert bench.top.bist_done == 0x1FFFF


def test_address_decode():
    top = Top()
    assert top.access(False, ADDR_ID) == (False, ID_VALUE)
    assert top.access(False, ADDR_ID, size=1)[0]
    assert top.access(True, ADDR_GAIN + 2, 1)[0]
    for address in (0x0024, 0x0FFC, 0x1400, 0x7FFC, lane_address(0, 3), lane_address(1, 0x20),
                    lane_address(3, 0x700)):
        assert top.access(False, address)[0], hex(address)
    for address in (ADDR_ID, ADDR_MAPSTAT, ADDR_CORESTAT):
        assert top.access(True, address, 0)[0], hex(address)
    assert top.access(False, ADDR_GAIN + 12) == (False, 256)
    assert top.access(False, ADDR_SATSTAT) == (False, 0)
    assert top.access(True, ADDR_SATSTAT, 0xF) == (False, 0)


# ----------------------------------------------------------------------------
# Saturation flags
# ----------------------------------------------------------------------------

def clamp_bench(gains, frames=2):
    """Lane outputs of about 32 times the input, so that gain 4095 clamps most samples."""
    bench = Bench(frames=frames, coefficient=2047)
    for beam, gain in enumerate(gains):
        bench.write(ADDR_GAIN + 4 * beam, gain)
    return bench


def satstat(top):
    refused, value = top.access(False, ADDR_SATSTAT)
    assert not refused
    return value


def test_satstat_bit_per_beam():
    for beam in range(LANES):
        bench = clamp_bench([4095 if b == beam else 127 for b in range(LANES)])
        bench.run()
        assert satstat(bench.top) == 1 << beam, beam


def test_satstat_write_one_clears():
    bench = clamp_bench([4095, 0, 4095, 100])
    bench.run()
    assert satstat(bench.top) == 0x5
    for data, expected in ((0x1, 0x4), (0x0, 0x4), (0xFFFFFFF0, 0x4), (0x4, 0x0)):
        assert bench.top.access(True, ADDR_SATSTAT, data) == (False, 0)
        assert satstat(bench.top) == expected, hex(data)
        bench.step()
        assert satstat(bench.top) == expected, hex(data)


def test_satstat_set_wins_over_clear():
    bench = clamp_bench([1024, 0, 0, 0], frames=3)
    while not bench.top.outputs or bench.top.outputs[0].emitted < 8:
        bench.step()
    outcomes = set()
    for _ in range(200):
        bench.top.access(True, ADDR_SATSTAT, 0xF)
        bench.step()
        output = bench.top.outputs[-1]
        clamped = output.clamped[0][output.emitted - 1]
        assert satstat(bench.top) == int(clamped), output.emitted
        outcomes.add(clamped)
    assert outcomes == {False, True}


def test_satstat_kept_through_bist_and_cleared_by_core_reset():
    bench = clamp_bench([4095, 0, 4095, 0])
    while bench.stream[0] < bench.base[0] + FRAME_SAMPLES + 200:
        bench.step()
    assert satstat(bench.top) == 0x5
    bench.top.bist_start()
    bench.wait(50)
    assert satstat(bench.top) == 0x5
    bench.top.bist_stop()
    bench.wait(50)
    assert satstat(bench.top) == 0x5
    bench.top.fabric_reset()
    assert satstat(bench.top) == 0x5
    bench.top.core_reset(True)
    assert bench.top.access(False, ADDR_SATSTAT)[0]
    bench.top.core_reset(False)
    assert satstat(bench.top) == 0


def test_frame_sync_of_a_disabled_lane_alone_gives_zero_frames():
    bench = Bench(offsets=(2 * FRAME_SAMPLES, 0, 2 * FRAME_SAMPLES, 2 * FRAME_SAMPLES),
                  frames=1, enable=(0, 0, 0, 0))
    bench.limit[1] = bench.base[1] + 2 * FRAME_SAMPLES
    bench.limit[0] = bench.limit[2] = bench.limit[3] = 0
    bench.run()
    assert len(bench.top.outputs) == 2
    for output in bench.top.outputs:
        assert not output.frames and output.emitted == FRAME_SAMPLES
        assert all(sample == (0, 0) for beam in output.samples for sample in beam)


def test_misplaced_sync_sets_error_and_keeps_framing():
    bench = Bench(frames=3)
    bench.extra_sof.add((1, bench.base[1] + FRAME_SAMPLES + 100))
    while bench.stream[1] < bench.base[1] + FRAME_SAMPLES + 120:
        bench.step()
    assert bench.top.access(False, ADDR_CORESTAT)[1] >> 4 & 0xF == 0x2
    bench.run()
    assert bench.pairs() == [{lane: frame for lane in range(LANES)} for frame in range(3)]
    assert len(bench.top.group_log) == 3


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except Exception:
            failed += 1
            frame = traceback.extract_tb(sys.exc_info()[2])[-1]
            print("FAIL %s line %d: %s" % (name, frame.lineno, frame.line))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
