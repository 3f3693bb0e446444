#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import cbg_model as model


# Reference CRC by polynomial division

def polynomial_remainder(dividend, divisor):
    divisor_degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= divisor_degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - divisor_degree)
    return dividend


def reference_crc(message, message_bits, width, generator, init):
    # A preset register behaves as if init * x^n had been added to the
    # augmented message, so the CRC is (message * x^width + init * x^n) mod G.
    return polynomial_remainder((message << width) ^ (init << message_bits), generator)


HEADER_GENERATOR = (1 << 11) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 2) | 1
FRAME_GENERATOR = (1 << 24) | 0x5D6DCB


def reference_header_crc(sync, startup, frame_id, length):
    message = (sync << 19) | (startup << 18) | (frame_id << 7) | length
    return reference_crc(message, 20, 11, HEADER_GENERATOR, 0x01A)


def reference_frame_crc(data):
    return reference_crc(int.from_bytes(data, "big"), 8 * len(data), 24, FRAME_GENERATOR, 0xFEDCBA)


def make_frame(generator, payload_bytes=None, **fields):
    if payload_bytes is None:
        payload_bytes = 2 * generator.randint(0, 8)
    payload = bytes(generator.randrange(256) for _ in range(payload_bytes))
    frame_id = fields.pop("frame_id", generator.randint(1, 2047))
    cycle = fields.pop("cycle", generator.randint(0, 63))
    return model.Frame(frame_id=frame_id, cycle=cycle, payload=payload, **fields)


def waveform(data, period_error_ppm=0.0, start_ns=20.0, tss_bits=7, dts_bits=0, lead_bits=14, tail_bits=16):
    bits = model.encode_bits(data, tss_bits, dts_bits)
    bit_period = model.sender_bit_period_ns(period_error_ppm)
    start = lead_bits * 100.0 + start_ns
    count = int((start + (len(bits) + tail_bits) * bit_period) * 12 / 100.0)
    return model.sample_waveform(bits, start, bit_period, count)


def kinds(events):
    return [event["kind"] for event in events]


def faults(events):
    return [event["fault_class"] for event in events if event["kind"] == "fault"]


class CrcTest(unittest.TestCase):

    def test_header_crc_against_division(self):
        generator = random.Random(11)
        cases = [(0, 0, 0, 0), (1, 1, 2047, 127), (1, 0, 1, 0), (1, 1, 5, 2)]
        cases += [(generator.randint(0, 1), generator.randint(0, 1), generator.randint(0, 2047), generator.randint(0, 127)) for _ in range(500)]
        for sync, startup, frame_id, length in cases:
            self.assertEqual(model.header_crc(sync, startup, frame_id, length), reference_header_crc(sync, startup, frame_id, length))

    def test_header_crc_fixed_values(self):
        # check the register preset alone, shifted through twenty zero bits
        self.assertEqual(model.header_crc(0, 0, 0, 0), polynomial_remainder(0x01A << 20, HEADER_GENERATOR))
        self.assertEqual(model.header_crc(1, 1, 5, 2), reference_header_crc(1, 1, 5, 2))

    def test_frame_crc_against_division(self):
        generator = random.Random(24)
        for length in list(range(0, 12)) + [262]:
            for _ in range(20):
                data = bytes(generator.randrange(256) for _ in range(length))
                self.assertEqual(model.frame_crc(data), reference_frame_crc(data))

    def test_frame_crc_detects_single_bit_error(self):
        frame = model.Frame(frame_id=17, cycle=9, payload=bytes(range(8)), sync=True)
        data = bytearray(frame.to_bytes())
        body = bytes(data[:-3])
        crc = int.from_bytes(data[-3:], "big")
        for bit in range(8 * len(body)):
            damaged = bytearray(body)
            damaged[bit // 8] ^= 0x80 >> (bit % 8)
            self.assertNotEqual(model.frame_crc(bytes(damaged)), crc)


class ReceiveTest(unittest.TestCase):

    def decode(self, samples, descriptor=None, branch=0):
        events, streams, oks = model.run_receiver(samples, branch, descriptor)
        return events, streams, oks

    def test_round_trip_with_clock_offsets(self):
        generator = random.Random(1)
        for offset in (-3000, -1500, -200, 0, 200, 1500, 3000):
            for trial in range(6):
                frame = make_frame(generator, sync=bool(trial & 1), startup=bool(trial & 2))
                data = frame.to_bytes()
                samples = waveform(data, offset, generator.uniform(0.0, 100.0), generator.randint(3, 15))
                events, _, _ = self.decode(samples)
                self.assertEqual(model.decoded_frames(events), [data], "offset %d ppm" % offset)
                self.assertEqual(faults(events), [])

    def test_maximum_frame(self):
        frame = make_frame(random.Random(3), payload_bytes=254, frame_id=60, cycle=63)
        data = frame.to_bytes()
        self.assertEqual(len(data), 262)
        events, _, _ = self.decode(waveform(data, 1500, 37.0))
        self.assertEqual(model.decoded_frames(events), [data])

    def test_glitches_removed_by_vote(self):
        generator = random.Random(5)
        for trial in range(20):
            frame = make_frame(generator)
            data = frame.to_bytes()
            samples = waveform(data, generator.uniform(-1000, 1000), generator.uniform(0, 100))
            positions = range(generator.randint(0, 20), len(samples), generator.randint(13, 40))
            damaged = model.add_glitches(samples, positions, width=1 + trial % 2)
            events, _, _ = self.decode(damaged)
            self.assertEqual(model.decoded_frames(events), [data], "trial %d" % trial)

    def test_long_glitch_caught_by_crc(self):
        frame = model.Frame(frame_id=300, cycle=4, payload=bytes(6))
        data = frame.to_bytes()
        samples = waveform(data, 0, 0.0, tss_bits=7)
        idle_samples = 14 * 12
        payload_bit = idle_samples + (7 + 1 + 6 * 10 + 2 + 3) * 12
        damaged = model.add_glitches(samples, [payload_bit + 3], width=6)
        events, _, oks = self.decode(damaged)
        self.assertEqual(model.decoded_frames(events), [])
        self.assertEqual(faults(events), [model.FAULT_FRAME_CRC])
        end = [event["cycle"] for event in events if event["kind"] == "transmission_end"][0]
        self.assertEqual(oks[end - 2], 1)

    def test_header_crc_failure_truncates(self):
        frame = model.Frame(frame_id=12, cycle=1, payload=bytes(4), header_crc_value=0x155)
        events, streams, oks = self.decode(waveform(frame.to_bytes()))
        self.assertEqual(faults(events), [model.FAULT_HEADER_CRC])
        header_cycle = [event["cycle"] for event in events if event["kind"] == "header"][0]
        self.assertEqual(oks[header_cycle - 1], 0)
        self.assertEqual(sum(oks[header_cycle:]), 0)

    def test_short_tss_is_coding_error(self):
        frame = model.Frame(frame_id=3, cycle=0)
        events, _, _ = self.decode(waveform(frame.to_bytes(), tss_bits=2))
        self.assertIn("coding_error", kinds(events))
        self.assertEqual(faults(events), [model.FAULT_CODING])

    def test_missing_bss_is_coding_error(self):
        frame = model.Frame(frame_id=3, cycle=0, payload=bytes(2))
        bits = model.encode_bits(frame.to_bytes(), 7)
        bits[7 + 1 + 10 * 2 + 1] = 1
        samples = [1] * 200 + model.sample_waveform(bits, 10.0, 100.0, 12 * len(bits) + 300)
        events, _, _ = self.decode(samples)
        self.assertEqual(faults(events), [model.FAULT_CODING])
        self.assertEqual(model.decoded_frames(events), [])

    def test_symbols(self):
        for low_bits, wakeup in ((35, False), (47, False), (48, True), (60, True)):
            samples = [1] * 200 + model.sample_waveform(model.symbol_bits(low_bits), 5.0, 100.0, 12 * (low_bits + 20))
            events, _, oks = self.decode(samples)
            symbols = [event for event in events if event["kind"] == "symbol"]
            self.assertEqual(len(symbols), 1, "low phase %d" % low_bits)
            self.assertEqual(symbols[0]["wakeup"], wakeup)
            self.assertIn("transmission_end", kinds(events))
        samples = [1] * 200 + model.sample_waveform(model.symbol_bits(80), 5.0, 100.0, 12 * 100)
        events, _, _ = self.decode(samples)
        self.assertEqual(faults(events), [model.FAULT_CODING])

    def test_relay_end_covers_fes_and_dts(self):
        frame = model.Frame(frame_id=70, cycle=2, payload=bytes(2))
        data = frame.to_bytes()
        for dts_bits in (0, 1, 25):
            bits = model.encode_bits(data, 7, dts_bits)
            start = 1400.0
            samples = model.sample_waveform(bits, start, 100.0, int((start + (len(bits) + 15) * 100.0) * 0.12))
            events, streams, oks = self.decode(samples)
            self.assertEqual(model.decoded_frames(events), [data])
            end = [event["cycle"] for event in events if event["kind"] == "transmission_end"][0]
            last_high_start = int(start * 0.12) + 12 * (len(bits) - 1)
            self.assertGreater(end, last_high_start + 12, "DTS %d" % dts_bits)
            self.assertLess(end, last_high_start + 12 * 3)
            self.assertEqual(oks[end - 1], 0)
            self.assertEqual(oks[end - 2], 1)

    def test_low_after_closing_high_bit_is_coding_error(self):
        frame = model.Frame(frame_id=70, cycle=2, payload=bytes(2))
        data = frame.to_bytes()
        bits = model.encode_bits(data, 7, 10) + [0, 0, 0, 1]
        samples = [1] * 200 + model.sample_waveform(bits, 10.0, 100.0, 12 * (len(bits) + 15))
        events, _, _ = self.decode(samples)
        self.assertEqual(model.decoded_frames(events), [data])
        self.assertIn("coding_error", kinds(events))
        samples = [1] * 200 + model.sample_waveform(model.symbol_bits(30) + [0, 0, 1], 5.0, 100.0, 12 * 50)
        events, _, _ = self.decode(samples)
        self.assertEqual(faults(events), [model.FAULT_CODING])

    def test_rly_ok_rises_with_first_low_sample(self):
        frame = model.Frame(frame_id=8, cycle=5)
        events, streams, oks = self.decode(waveform(frame.to_bytes()))
        first_low = streams.index(0)
        self.assertEqual(oks.index(1), first_low)

    def test_low_glitch_in_idle_drops_rly_ok(self):
        samples = [1] * 200 + [0, 0] + [1] * 100
        events, streams, oks = self.decode(samples)
        self.assertEqual(faults(events), [])
        rise = oks.index(1)
        self.assertLessEqual(oks.index(0, rise) - rise, model.GLITCH_TIMEOUT_CYCLES + 1)

    def test_no_tss_before_channel_idle(self):
        frame = model.Frame(frame_id=9, cycle=0)
        events, _, oks = self.decode(waveform(frame.to_bytes(), lead_bits=5))
        self.assertEqual(model.decoded_frames(events), [])
        self.assertEqual(sum(oks), 0)

    def test_header_checks_against_descriptor(self):
        descriptor = model.Descriptor(segment=model.SEG_STATIC, startup_mode=False, slot_id=40, cycle=6, owner_valid=True, owner=3, length=2, sync=True)
        good = model.Frame(frame_id=40, cycle=6, payload=bytes(4), sync=True)
        cases = [
            (good, 3, []),
            (good, 4, [model.FAULT_BABBLING]),
            (model.Frame(frame_id=41, cycle=6, payload=bytes(4), sync=True), 3, [model.FAULT_MASQUERADE]),
            (model.Frame(frame_id=40, cycle=7, payload=bytes(4), sync=True), 3, [model.FAULT_CYCLE]),
            (model.Frame(frame_id=40, cycle=6, payload=bytes(6), sync=True), 3, [model.FAULT_LENGTH]),
            (model.Frame(frame_id=40, cycle=6, payload=bytes(4)), 3, [model.FAULT_FLAGS]),
        ]
        for frame, branch, expected in cases:
            events, _, oks = self.decode(waveform(frame.to_bytes()), descriptor, branch)
            self.assertEqual(faults(events), expected)

            # keep relaying after a cycle mismatch, drop after the other header faults
            if branch == 3 and expected:
                header_cycle = [event["cycle"] for event in events if event["kind"] == "header"][0]
                self.assertEqual(oks[header_cycle], int(expected == [model.FAULT_CYCLE]))
        # a cycle mismatch reported with a length or flags mismatch still drops the relay
        for frame in (model.Frame(frame_id=40, cycle=7, payload=bytes(6), sync=True), model.Frame(frame_id=40, cycle=7, payload=bytes(4))):
            events, _, oks = self.decode(waveform(frame.to_bytes()), descriptor, 3)
            self.assertEqual(faults(events), [model.FAULT_CYCLE])
            header_cycle = [event["cycle"] for event in events if event["kind"] == "header"][0]
            self.assertEqual(oks[header_cycle], 0)
        startup = model.Descriptor(startup_mode=True)
        events, _, _ = self.decode(waveform(cases[2][0].to_bytes()), startup, 3)
        self.assertEqual(faults(events), [])


class MidpointTest(unittest.TestCase):

    def test_counts_and_discards(self):
        cases = [
            ([], None),
            ([7], 7),
            ([1, 4], 2),
            ([-3, -4], -3),
            ([-3, -6], -4),
            ([10, -10, 3], 3),
            ([100, 1, 2, 3, -100], 2),
            ([9, 8, 7, 6, 5, 4, -90], 6),
            ([1, 2, 3, 4, 5, 6, 7, 8], 4),
            ([500, 400, -500, -400, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11], 6),
            ([-20, -21, -22, -23, -24, -25, -26, -27, -28, -29, -30, -31, -32, -33, 99], -26),
        ]
        for values, expected in cases:
            self.assertEqual(model.fault_tolerant_midpoint(values), expected, values)

    def test_two_faulty_values_out_of_fifteen(self):
        generator = random.Random(9)
        for _ in range(200):
            good = [generator.randint(-5, 5) for _ in range(13)]
            values = good + [generator.choice([-1, 1]) * 1000, generator.choice([-1, 1]) * 2000]
            generator.shuffle(values)
            result = model.fault_tolerant_midpoint(values)
            self.assertGreaterEqual(result, min(good))
            self.assertLessEqual(result, max(good))

    def test_rate_step_pairs_by_frame_id(self):
        even = {1: 10, 2: 20, 3: 30}
        odd = {1: 19, 2: 30, 3: 38, 4: 100}
        step, pairs = model.rate_step(even, odd)
        self.assertEqual(pairs, 3)
        self.assertEqual(step, 18)

    def test_rate_adjustments_spread(self):
        double = 800
        accumulator = 0
        steps = []
        for _ in range(double):
            step, accumulator = model.rate_adjustments(1, 19, double, accumulator)
            steps.append(step)
        self.assertEqual(sum(steps), 19)
        self.assertEqual(max(steps), 1)
        self.assertEqual(accumulator, 0)
        self.assertEqual(model.rate_adjustments(double, -19, double, 300), (-19, 300))


class TimebaseTest(unittest.TestCase):

    def run_cluster(self, drift_per_cycle, phases, cycles=10):
        config = model.TimebaseConfig(static_slot=20, static_slots=16, minislots=8, symbol_window=10, cycle_length=400)
        timebase = model.StarTimebase(config)
        frame_ids = list(range(1, len(phases) + 1))
        cycle_microticks = config.cycle_microticks()
        origin = 100000

        def arrival(cycle, frame_id):
            position = config.action_point_macroticks(frame_id) * config.macrotick
            nominal = origin + cycle * cycle_microticks + position + phases[frame_id - 1]
            return nominal + int(drift_per_cycle * (cycle + position / cycle_microticks))

        timebase.integrate(0, 1, arrival(0, 1))
        records = []
        for cycle in range(cycles):
            frames = [(frame_id, frame_id <= 3, arrival(cycle, frame_id)) for frame_id in frame_ids]
            records.append(timebase.run_cycle(cycle, frames))
        return timebase, records

    def test_first_corrections(self):
        phases = [0, 3, -2, 5, 1, -4, 2, 0, 6, -1, 3, 40, -35, 2, 1]
        timebase, records = self.run_cluster(10.0, phases)
        by_cycle = {record["cycle"]: record for record in records}
        self.assertEqual(by_cycle[2]["state"], model.SYNCHRONIZED)
        third = by_cycle[3]
        deviations = third["deviations"]
        self.assertEqual(third["offset_corr"], model.fault_tolerant_midpoint(list(deviations.values())))
        self.assertEqual(third["rate_corr"], 20)
        self.assertEqual(third["sync_values"], 0x0F0F)

    def test_converges_with_200_ppm(self):
        phases = [0, 3, -2, 5, 1, -4, 2, 0, 6, -1, 3, 40, -35, 2, 1]
        timebase, records = self.run_cluster(9.6, phases, cycles=16)
        last = records[-1]
        self.assertLessEqual(abs(last["offset_corr"]), 2)
        self.assertLessEqual(abs(last["rate_corr"] - 19), 2)
        for frame_id, deviation in last["deviations"].items():
            if frame_id not in (12, 13):
                self.assertLessEqual(abs(deviation), 12)

    def test_deviation_outside_window_ignored(self):
        phases = [0, 3, -2, 5, 1, -4, 2, 0, 6, -1, 3, 40, -35, 2, 300]
        timebase, records = self.run_cluster(0.0, phases, cycles=4)
        self.assertEqual(records[3]["sync_values"], 0x0E0E)
        self.assertNotIn(15, records[3]["deviations"])

    def test_integration_fails_without_startup_frames(self):
        config = model.TimebaseConfig()
        timebase = model.StarTimebase(config)
        timebase.integrate(0, 1, 1000)
        timebase.run_cycle(0, [(1, True, 1000)])
        timebase.run_cycle(1, [(2, False, 1000 + config.cycle_microticks() + 50 * 120)])
        self.assertEqual(timebase.state, model.UNSYNC)


class VectorFileTest(unittest.TestCase):

    def test_sync_vectors_consistent(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "sync15.hex")
        with open(path) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        self.assertEqual(words[0], 0xCB150001)
        self.assertEqual(words[-1], 0xCB15FFFF)
        writes, frames, entry_words, checkpoints = words[2], words[3], words[4], words[5]
        start = 8 + 2 * writes + 8 * checkpoints
        self.assertEqual(len(words), start + entry_words * frames + 1)
        previous = 0
        for index in range(frames):
            entry = words[start + entry_words * index:start + entry_words * (index + 1)]
            self.assertGreater(entry[0], previous)
            self.assertGreaterEqual(entry[0] % words[1], 1000)
            self.assertLessEqual(entry[0] % words[1], words[1] - 1000)
            previous = entry[0]
            data = b"".join(word.to_bytes(4, "big") for word in entry[3:6])
            header = model.parse_header(data)
            self.assertEqual(header["frame_id"], entry[1] & 0x7FF)
            self.assertEqual(header["cycle"], (entry[1] >> 16) & 0x3F)
            self.assertEqual(header["header_crc"], reference_header_crc(header["sync"], header["startup"], header["frame_id"], header["payload_length"]))
            self.assertEqual(int.from_bytes(data[-3:], "big"), reference_frame_crc(data[:-3]))

            # decode the first frames from their own bit period
            if index < 4:
                period_ns = words[1] / 1000.0
                bits = model.encode_bits(data, (entry[1] >> 24) & 0xF)
                start_ns = 1500.0 + (entry[0] % words[1]) / 1000.0
                count = int((start_ns + (len(bits) + 12) * entry[2] / 1000.0) / period_ns)
                samples = model.sample_waveform(bits, start_ns, entry[2] / 1000.0, count, period_ns)
                events, _, _ = model.run_receiver(samples)
                self.assertEqual(model.decoded_frames(events), [data])

                # The stamp is the E3 cycle, three edges after E0, and model cycles count from 1.
                stamp = [event["tss_cycle"] for event in events if event["kind"] == "frame_end_good"][0]
                first_edge = int(start_ns * 1000) // words[1] + 1
                self.assertEqual(stamp - first_edge, 4)


class MergeTest(unittest.TestCase):

    def static_descriptor(self, owner, startup_mode=False, segment=model.SEG_STATIC, slot_id=5):
        return model.Descriptor(segment=segment, startup_mode=startup_mode, slot_id=slot_id, owner_valid=True, owner=owner)

    def test_owner_rise_starts_and_fall_ends(self):
        merge = model.Merge()
        descriptor = self.static_descriptor(6)
        oks = [0] * 16
        streams = [1] * 16
        merge.step(streams, oks, descriptor)
        oks[6] = 1
        streams[6] = 0
        self.assertEqual(merge.step(streams, oks, descriptor), (1, 0, 6))
        streams[6] = 1
        self.assertEqual(merge.step(streams, oks, descriptor), (1, 1, 6))
        oks[6] = 0
        self.assertEqual(merge.step(streams, oks, descriptor)[0], 0)

    def test_non_owner_ignored(self):
        merge = model.Merge()
        descriptor = self.static_descriptor(6)
        oks = [0] * 16
        merge.step([1] * 16, oks, descriptor)
        oks[2] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor)[0], 0)

    def test_frame_started_before_its_slot_not_relayed(self):
        merge = model.Merge()
        oks = [0] * 16
        merge.step([1] * 16, oks, self.static_descriptor(4, slot_id=7))
        oks[6] = 1
        merge.step([1] * 16, oks, self.static_descriptor(4, slot_id=7))
        for _ in range(5):
            self.assertEqual(merge.step([1] * 16, oks, self.static_descriptor(6, slot_id=8))[0], 0)

    def test_next_start_in_cycle_of_source_fall(self):
        merge = model.Merge()
        descriptor = self.static_descriptor(0, startup_mode=True)
        oks = [0] * 16
        merge.step([1] * 16, oks, descriptor)
        oks[2] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor)[2], 2)
        oks[2] = 0
        oks[9] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor), (1, 1, 9))

    def test_startup_first_come_lowest_index(self):
        merge = model.Merge()
        descriptor = self.static_descriptor(0, startup_mode=True)
        oks = [0] * 16
        merge.step([1] * 16, oks, descriptor)
        oks[9] = 1
        oks[3] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor)[2], 3)
        oks[1] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor)[2], 3)

    def test_symbol_window_any_branch(self):
        merge = model.Merge()
        descriptor = self.static_descriptor(0, segment=model.SEG_SYMBOL)
        oks = [0] * 16
        merge.step([1] * 16, oks, descriptor)
        oks[12] = 1
        self.assertEqual(merge.step([1] * 16, oks, descriptor)[:1] + merge.step([1] * 16, oks, descriptor)[2:], (1, 12))

    def test_nit_only_in_startup_mode(self):
        for startup_mode, expected in ((False, 0), (True, 1)):
            merge = model.Merge()
            descriptor = self.static_descriptor(0, startup_mode=startup_mode, segment=model.SEG_NIT)
            oks = [0] * 16
            merge.step([1] * 16, oks, descriptor)
            oks[2] = 1
            self.assertEqual(merge.step([1] * 16, oks, descriptor)[0], expected)

    def test_source_branch_not_driven(self):
        self.assertEqual(model.transmit(6, 1, 0, 6), (1, 1))
        self.assertEqual(model.transmit(7, 1, 0, 6), (0, 0))
        self.assertEqual(model.transmit(7, 1, 0, 6, waiting=True), (1, 1))


class GuardianTest(unittest.TestCase):

    def test_follow_up_faults_not_counted(self):
        guardian = model.Guardian(threshold=3, window_cycles=2)
        self.assertTrue(guardian.fault(4, 0))
        self.assertTrue(guardian.fu_window())
        for branch in (1, 2, 3, 5):
            self.assertFalse(guardian.fault(branch, 1))
        self.assertEqual(guardian.counters[1], 0)

    def test_opener_counts_inside_window(self):
        guardian = model.Guardian(threshold=3, window_cycles=2)
        guardian.fault(4, 0)
        guardian.fault(4, 1)
        guardian.fault(4, 1)
        self.assertEqual(guardian.counters[4], 3)
        self.assertTrue(guardian.quarantine[4])
        guardian.release(4)
        self.assertFalse(guardian.quarantine[4])
        self.assertEqual(guardian.counters[4], 0)

    def test_window_closes_after_its_cycles(self):
        guardian = model.Guardian(threshold=3, window_cycles=2)
        guardian.fault(4, 0)
        guardian.cycle_start()
        self.assertTrue(guardian.fu_window())
        guardian.cycle_start()
        self.assertFalse(guardian.fu_window())
        self.assertFalse(guardian.fault(4, 1))

    def test_quarantined_babbler_opens_no_window(self):
        guardian = model.Guardian(threshold=3, window_cycles=2)
        for _ in range(3):
            self.assertTrue(guardian.fault(4, 0))
            guardian.cycle_start()
            guardian.cycle_start()
        self.assertTrue(guardian.quarantine[4])
        self.assertFalse(guardian.fu_window())
        for _ in range(3):
            self.assertTrue(guardian.fault(4, 0))
            self.assertFalse(guardian.fu_window())
            self.assertTrue(guardian.fault(9, 0))
            guardian.cycle_start()
            guardian.cycle_start()
        self.assertEqual(guardian.counters[4], 6)
        self.assertEqual(guardian.counters[9], 3)
        self.assertTrue(guardian.quarantine[9])

    def test_zero_threshold_never_quarantines(self):
        guardian = model.Guardian(threshold=0)
        for _ in range(20):
            guardian.fault(7, 0)
        self.assertFalse(guardian.quarantine[7])
        self.assertEqual(guardian.counters[7], 15)

    def test_nothing_counted_before_synchronization(self):
        guardian = model.Guardian()
        guardian.synchronized = False
        self.assertFalse(guardian.fault(2, 0))
        self.assertEqual(guardian.counters[2], 0)


class RegisterTest(unittest.TestCase):

    CHIP_ID = 0x00
    STATUS = 0x02
    QUARANTINE = 0x03
    QUARANTINE_RELEASE = 0x04
    QEVENT = 1 << 14
    CLEAR = 1 << 16

    def quarantined(self, branch=4):
        registers = model.ChipRegisters(model.Guardian(threshold=3))
        registers.step()
        self.quarantine(registers, branch)
        return registers

    def quarantine(self, registers, branch):
        """Count three original faults, one a cycle, and stop at the edge that sets the branch's bit."""
        registers.step(faults=[(branch, 0)])
        registers.step(faults=[(branch, 0)])
        registers.step(faults=[(branch, 0)])
        self.assertTrue(registers.guardian.quarantine[branch])

    def qevent(self, registers):
        return registers.read(self.STATUS) & self.QEVENT

    def test_chip_id_revision_3(self):
        registers = model.ChipRegisters(model.Guardian())
        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)

    def test_qevent_one_cycle_after_quarantine(self):
        registers = self.quarantined()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
        self.assertEqual(self.qevent(registers), 0)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_standing_quarantine_sets_no_event(self):
        registers = self.quarantined()
        registers.step()
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        for _ in range(5):
            registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
        self.assertEqual(self.qevent(registers), 0)

    def test_qevent_held_until_clear(self):
        registers = self.quarantined()
        registers.step()

        # hold through a further quarantine and a release without bit 16
        self.quarantine(registers, 9)
        registers.step()
        registers.step((self.QUARANTINE_RELEASE, 1 << 4))
        registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 9)
        for _ in range(20):
            registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

        # clear with bit 16 alone, which releases no branch
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        self.assertEqual(self.qevent(registers), 0)
        registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 9)
        self.assertEqual(self.qevent(registers), 0)

    def test_release_with_clear(self):
        registers = self.quarantined()
        registers.step()
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR | (1 << 4)))
        self.assertEqual(self.qevent(registers), 0)
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
        registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 0)

        # quarantine the released branch again
        self.quarantine(registers, 4)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_set_wins_over_clear(self):
        registers = self.quarantined()
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

        # clear, then meet a second quarantine with another clear
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        self.assertEqual(self.qevent(registers), 0)
        self.quarantine(registers, 11)
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_core_reset_clears_qevent(self):
        registers = self.quarantined()
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.reset()
        self.assertEqual(self.qevent(registers), 0)
        self.assertEqual(registers.read(self.QUARANTINE), 0)
        for _ in range(5):
            registers.step()
        self.assertEqual(self.qevent(registers), 0)
        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)

        # count a quarantine after the reset as new
        self.quarantine(registers, 4)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_reset_during_set(self):
        registers = self.quarantined()
        registers.reset()
        registers.step()
        self.assertEqual(self.qevent(registers), 0)

    def test_status_write_clears_qevent(self):
        registers = self.quarantined()
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.step((self.STATUS, self.QEVENT))
        self.assertEqual(self.qevent(registers), 0)

        # keep the branch quarantined
        for _ in range(5):
            registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
        self.assertEqual(self.qevent(registers), 0)

    def test_status_write_without_bit_14(self):
        registers = self.quarantined()
        registers.step()
        registers.step((self.STATUS, 0xFFFF & ~self.QEVENT))
        self.assertEqual(self.qevent(registers), self.QEVENT)

        # bit 16 means nothing at STATUS
        registers.step((self.STATUS, self.CLEAR))
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.step((self.STATUS, 0))
        for _ in range(5):
            registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)

    def test_status_write_ignores_other_bits(self):
        registers = self.quarantined()
        registers.step()
        status = registers.read(self.STATUS)
        registers.step((self.STATUS, 0xFFFF))
        self.assertEqual(registers.read(self.STATUS), status & ~self.QEVENT)

        # release no branch and leave the other registers alone
        registers.step()
        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)
        self.assertEqual(registers.read(self.STATUS), status & ~self.QEVENT)

    def test_set_wins_over_status_clear(self):
        registers = self.quarantined()
        registers.step((self.STATUS, self.QEVENT))
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)

        # clear, then meet a second quarantine with another STATUS clear
        registers.step((self.STATUS, 0xFFFF))
        self.assertEqual(self.qevent(registers), 0)
        self.quarantine(registers, 11)
        registers.step((self.STATUS, 0xFFFF))
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_status_write_without_bit_14_at_set(self):
        registers = self.quarantined()
        registers.step((self.STATUS, 0xFFFF & ~self.QEVENT))
        self.assertEqual(self.qevent(registers), self.QEVENT)

    def test_both_clears_after_revision_3(self):
        registers = self.quarantined()
        registers.step()

        # clear the revision 2 way
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        self.assertEqual(self.qevent(registers), 0)

        # set again, then clear the revision 3 way
        self.quarantine(registers, 7)
        registers.step()
        self.assertEqual(self.qevent(registers), self.QEVENT)
        registers.step((self.STATUS, self.QEVENT))
        self.assertEqual(self.qevent(registers), 0)

        # a clear of a clear event changes nothing
        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
        registers.step((self.STATUS, self.QEVENT))
        self.assertEqual(self.qevent(registers), 0)
        self.assertEqual(registers.read(self.QUARANTINE), (1 << 4) | (1 << 7))

if __name__ == "__main__":
    print("Running reference model tests")
    program = unittest.main(verbosity=2, exit=False)
    failed = len(program.result.failures) + len(program.result.errors)
    print("%d tests, %d failed" % (program.result.testsRun, failed))
    sys.exit(1 if failed else 0)
