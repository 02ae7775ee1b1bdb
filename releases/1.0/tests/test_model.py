import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402
from txls import crc, fec, flit, lane_order, lane_side, striping  # noqa: E402
from txls.gearbox import Gearbox  # noqa: E402
from txls.packer import Assembler, Packer  # noqa: E402
from txls.replay import Half, ReplayBuffer  # noqa: E402
from txls.scrambler import Scrambler, SEEDS  # noqa: E402


def random_flit(rng, sequence=0):
    return flit.build(rng.randbytes(flit.TLP_BYTES), sequence | (rng.getrandbits(32) << 16))


class FlitFormat(unittest.TestCase):
    def test_crc_check_value(self):
        self.assertEqual(crc.crc64(b"123456789"), 0x9D13A61C0E5B0FF5)

    def test_crc_by_halves(self):
        rng = random.Random(1)
        for _ in range(20):
            data = random_flit(rng)
            self.assertEqual(crc.crc_by_halves(data), crc.crc64(data[:242]))

    def test_idle_flit(self):
        expected = bytes.fromhex("23 17 AC 72 0D 4A 7B 4F BD 22 2F 5B 08 7A")
        self.assertEqual(flit.IDLE[242:], expected)
        self.assertEqual(flit.IDLE[:242], bytes(242))

    def test_group_layout(self):
        self.assertEqual([len(fec.data_positions(group)) for group in range(3)], [84, 83, 83])
        self.assertEqual([fec.parity_positions(group) for group in range(3)], [(252, 255), (250, 253), (251, 254)])

    def test_groups_are_codewords(self):
        rng = random.Random(2)
        for data in [flit.IDLE] + [random_flit(rng) for _ in range(20)]:
            for group in range(3):
                word = fec.codeword(data, group)
                self.assertEqual(fec.evaluate(word, 1), 0)
                self.assertEqual(fec.evaluate(word, 2), 0)

    def test_single_byte_error_is_seen(self):
        rng = random.Random(3)
        data = bytearray(random_flit(rng))
        self.assertTrue(flit.is_valid(data))
        data[251] ^= 0x40
        self.assertFalse(flit.is_valid(data))

    def test_dlp_placement(self):
        data = flit.build(bytes(236), 0x0A0B0C0D8123)
        self.assertEqual(data[236:242], bytes([0x23, 0x81, 0x0D, 0x0C, 0x0B, 0x0A]))
        self.assertEqual(flit.sequence_of(0x8123), 0x123)
        self.assertTrue(flit.is_unsequenced(0x8123))


class Packing(unittest.TestCase):
    def test_thirty_two_offsets(self):
        packer = Packer()
        offsets = []
        for _ in range(59):
            offsets.append(packer.start_offset())
            packer.push_beat(bytes(128))
        self.assertEqual(len(packer.areas), 32)
        self.assertEqual(packer.partial, bytearray())
        starts = {(236 * k % 128) // 4 for k in range(32)}
        self.assertEqual(len(starts), 32)

    def test_end_pads_area(self):
        packer = Packer()
        packer.push_beat(bytes(range(128)), end=False)
        packer.push_beat(bytes([0xFF] * 128), end=True)
        self.assertEqual(len(packer.areas), 2)
        self.assertEqual(packer.areas[1], bytes([0xFF] * 20) + bytes(216))

    def test_end_on_area_boundary_adds_nothing(self):
        packer = Packer()
        for index in range(59):
            packer.push_beat(bytes([1] * 128), end=index == 58)
        self.assertEqual(len(packer.areas), 32)
        self.assertTrue(all(area == bytes([1] * 236) for area in packer.areas))

    def test_unsequenced_takes_no_tlp_bytes(self):
        assembler = Assembler()
        assembler.push_beat(bytes([7] * 128))
        made = assembler.push_dlp(0x8000 | 0x155)
        self.assertEqual(len(made), 1)
        self.assertEqual(made[0].data[:236], bytes(236))
        self.assertEqual(flit.sequence_of(int.from_bytes(made[0].data[236:242], "little")), 0)
        self.assertEqual(assembler.expected, 0)
        assembler.push_beat(bytes([7] * 128))
        made = assembler.push_dlp(0)
        self.assertEqual(made[0].data[:236], bytes([7] * 236))

    def test_unsequenced_carries_next_number(self):
        # the horizon rule of the replay link model
        assembler = Assembler()
        assembler.expected = 37
        made = assembler.push_dlp(0x8000 | 0x3C0 | (0x2A << 16))
        dlp = int.from_bytes(made[0].data[236:242], "little")
        self.assertEqual(flit.sequence_of(dlp), 37)
        self.assertEqual(dlp >> 10, (0x8000 | (0x2A << 16)) >> 10)
        self.assertFalse(assembler.seq_error)
        self.assertEqual(assembler.expected, 37)

    def test_sequence_gap_is_rewritten(self):
        # R8: 100 to 149 sent, then the link layer offers 228
        assembler = Assembler()
        assembler.expected = 100
        for sequence in range(100, 150):
            assembler.push_beat(bytes([sequence & 0xFF] * 128), end=True)
            assembler.push_dlp(sequence)
        self.assertFalse(assembler.seq_error)
        assembler.push_beat(bytes([0x5A] * 128), end=True)
        made = assembler.push_dlp(228)
        self.assertTrue(assembler.seq_error)
        self.assertEqual(made[0].sequence, 150)
        self.assertEqual(flit.sequence_of(int.from_bytes(made[0].data[236:242], "little")), 150)
        self.assertTrue(flit.is_valid(made[0].data))


class LaneOrder(unittest.TestCase):
    def test_round_trip_and_slices(self):
        half = bytes(random.Random(4).randbytes(128))
        word = lane_order.pack(half)
        self.assertEqual(lane_order.unpack(word), half)
        for m in range(16):
            self.assertEqual(lane_order.slice_of(word, m).to_bytes(8, "little"), half[m::16])
        self.assertEqual([lane_order.replay_macro_of(m) for m in (0, 3, 4, 15)], [0, 0, 1, 3])


class Striping(unittest.TestCase):
    def test_stripe_then_destripe(self):
        data = random_flit(random.Random(5))
        for width in striping.WIDTHS:
            lanes = striping.stripe(data, width)
            self.assertEqual(striping.destripe(lanes, width), data)

    def test_rounds_match_stripe(self):
        data = random_flit(random.Random(6))
        for width in striping.WIDTHS:
            lanes = striping.stripe(data, width)
            for lane in range(width):
                beats = striping.lane_beats(data, width, lane)
                self.assertEqual(len(beats), 2 * striping.rounds(width))
                self.assertEqual(b"".join(beats), lanes[lane])

    def test_every_byte_reaches_one_slot(self):
        for width in striping.WIDTHS:
            seen = []
            for lane in range(width):
                for round_index in range(striping.rounds(width)):
                    for slot in range(8):
                        seen.append(striping.half_byte(width, lane, round_index, slot))
            self.assertEqual(sorted(seen), list(range(128)))

    def test_crossbar_source_counts(self):
        expected = [31, 15, 7, 7] + [3] * 4 + [1] * 8
        self.assertEqual([striping.source_count(lane) for lane in range(16)], expected)

    def test_x16_needs_no_crossbar(self):
        for lane in range(16):
            for slot in range(8):
                self.assertEqual(striping.source(16, lane, 0, slot), (lane, slot))


class Gearing(unittest.TestCase):
    def test_load_phases(self):
        gearbox = Gearbox()
        stream = iter(range(10 ** 6))
        loads = []
        words = []
        for _ in range(40):
            word, phase, loaded = gearbox.cycle(lambda: [next(stream) for _ in range(8)])
            words += word
            if loaded:
                loads.append(phase)
        self.assertEqual(loads[:5], [0, 1, 3, 4, 6])
        self.assertEqual(loads, [0, 1, 3, 4, 6] * 5)
        self.assertEqual(words, list(range(200)))


class Scrambling(unittest.TestCase):
    def test_keystream_obeys_polynomial(self):
        scrambler = Scrambler(3)
        keys = []
        for _ in range(60):
            key = scrambler.symbol(0)
            keys += [(key >> bit) & 1 for bit in range(8)]
        for t in range(len(keys) - 23):
            total = sum(keys[t + power] for power in (23, 21, 16, 8, 5, 2, 0))
            self.assertEqual(total % 2, 0)

    def test_seeds(self):
        self.assertEqual([Scrambler(lane).state for lane in (0, 7, 8, 15)], [SEEDS[0], SEEDS[7], SEEDS[0], SEEDS[7]])

    def test_skp_freezes_and_descrambles(self):
        rng = random.Random(7)
        payload = [random_flit(rng) for _ in range(40)]
        for width in striping.WIDTHS:
            queue = list(payload)
            side = lane_side.LaneSide(width, 16, lambda: queue.pop(0) if queue else None)
            receivers = [Scrambler(lane) for lane in range(width)]
            skp_seen = 0
            for _ in range(300):
                before = [receiver.state for receiver in receivers]
                plain, scrambled, skp = side.cycle()
                for lane in range(width):
                    marks = [(skp[lane] >> j) & 1 for j in range(5)]
                    restored = bytes(receivers[lane].symbol(symbol, bool(mark)) for symbol, mark in zip(scrambled[lane], marks))
                    self.assertEqual(restored, plain[lane])
                    advanced = Scrambler(lane)
                    advanced.state = before[lane]
                    for _ in range(5 - sum(marks)):
                        advanced.symbol(0)
                    self.assertEqual(advanced.state, receivers[lane].state)
                    skp_seen += sum(marks)
                for lane in range(width, 16):
                    self.assertEqual(scrambled[lane], bytes(5))
            self.assertGreater(skp_seen, 0)


class LaneStream(unittest.TestCase):
    def skp_starts(self, width, interval, cycles):
        side = lane_side.LaneSide(width, interval)
        for _ in range(cycles):
            side.cycle()
        return [start for kind, start in side.blocks if kind == "skp"]

    def test_skp_spacing(self):
        for width in striping.WIDTHS:
            for interval in (16, 17, 40, 100):
                spacing = lane_side.skp_spacing(width, interval)
                starts = self.skp_starts(width, interval, 3 * spacing // 5 + 10)
                self.assertGreaterEqual(len(starts), 2)
                gaps = {b - a for a, b in zip(starts, starts[1:])}
                self.assertEqual(gaps, {spacing}, "x{} interval {}".format(width, interval))
                self.assertEqual(starts[0], spacing - 16)

    def test_reset_interval_at_x16(self):
        self.assertEqual(lane_side.skp_spacing(16, 256), 256 * 16 + 16)
        starts = self.skp_starts(16, 256, 2 * (256 * 16 + 16) // 5 + 10)
        self.assertEqual(starts[:2], [256 * 16, 2 * 256 * 16 + 16])

    def test_skp_set_symbols(self):
        side = lane_side.LaneSide(16, 16)
        stream = b""
        for _ in range(70):
            stream += side.cycle()[0][5]
        self.assertEqual(stream[256:272], bytes([0x99] * 15 + [0xE1]))

    def test_interval_change_waits_for_next_skp(self):
        side = lane_side.LaneSide(16, 16)
        for _ in range(10):
            side.cycle()
        side.set_skp_interval(32)
        for _ in range(300):
            side.cycle()
        starts = [start for kind, start in side.blocks if kind == "skp"]
        self.assertEqual(starts[:3], [256, 256 + 16 + 32 * 16, 256 + 2 * (16 + 32 * 16)])

    def test_activation_starts_with_flit(self):
        data = random_flit(random.Random(8))
        for width in striping.WIDTHS:
            queue = [data]
            side = lane_side.LaneSide(width, 256, lambda: queue.pop(0) if queue else None)
            stream = [b"" for _ in range(width)]
            for _ in range(256 // width // 5 + 1):
                plain = side.cycle()[0]
                for lane in range(width):
                    stream[lane] += plain[lane]
            lanes = [symbols[:256 // width] for symbols in stream]
            self.assertEqual(striping.destripe(lanes, width), data)
            self.assertEqual(side.blocks[0], ("flit", 0))

    def test_idle_flit_when_fifo_empty(self):
        side = lane_side.LaneSide(2, 256)
        stream = b""
        for _ in range(26):
            stream += side.cycle()[0][1]
        self.assertEqual(stream[:128], flit.IDLE[1::2])


def write_flit(buffer, data=None):
    sequence = buffer.take_sequence()
    data = data or bytes([sequence & 0xFF]) * 256
    buffer.cycle(offer=Half(sequence, 0, data[:128]))
    buffer.cycle(offer=Half(sequence, 1, data[128:]))
    return sequence


def drain_replay(buffer, limit=10000):
    sent = []
    for _ in range(limit):
        if not buffer.replaying:
            break
        outcome = buffer.cycle()
        if outcome.issued and outcome.issued[2] == 1:
            sent.append(outcome.issued[1])
    return sent


class Replay(unittest.TestCase):
    def test_reset_state(self):
        buffer = ReplayBuffer()
        self.assertEqual((buffer.acked, buffer.newest, buffer.next), (1023, 1023, 0))

    def test_nak_oldest_minus_one(self):
        # R1: oldest 100, NAK 99 replays from 100 and sets no error
        buffer = ReplayBuffer()
        for _ in range(100):
            write_flit(buffer)
        buffer.cycle(ack=(False, 99))
        for _ in range(40):
            write_flit(buffer)
        outcome = buffer.cycle(ack=(True, 99))
        self.assertTrue(outcome.ack_valid)
        self.assertFalse(outcome.ack_progress)
        self.assertEqual(drain_replay(buffer), list(range(100, 140)))
        outcome = buffer.cycle(ack=(False, 99))
        self.assertTrue(outcome.ack_valid)
        self.assertFalse(buffer.acknak_error)

    def test_nothing_outstanding(self):
        buffer = ReplayBuffer()
        for ack in ((False, 1023), (True, 1023)):
            outcome = buffer.cycle(ack=ack)
            self.assertTrue(outcome.ack_valid)
            self.assertIsNone(outcome.replay_from)
        self.assertFalse(buffer.replaying)
        self.assertFalse(buffer.acknak_error)
        buffer.cycle(ack=(False, 0))
        self.assertTrue(buffer.acknak_error)

    def test_wrap(self):
        buffer = ReplayBuffer()
        while buffer.next != 1021:
            write_flit(buffer)
            if buffer.full():
                buffer.cycle(ack=(False, buffer.newest))
        buffer.cycle(ack=(False, 1020))
        for _ in range(10):
            write_flit(buffer)
        self.assertEqual(buffer.newest, 6)
        buffer.cycle(ack=(True, 1020))
        self.assertEqual(drain_replay(buffer), [1021, 1022, 1023] + list(range(7)))
        buffer.cycle(ack=(False, 1023))
        self.assertEqual(buffer.acked, 1023)
        buffer.cycle(ack=(False, 7))
        self.assertTrue(buffer.acknak_error)
        self.assertEqual(buffer.acked, 1023)

    def test_replay_sends_stored_flits(self):
        # R8 continued: the rewritten FLIT is stored at its own row and replayed unchanged
        assembler = Assembler()
        buffer = ReplayBuffer()
        made = []
        for given in (0, 1, 2, 9, 4):
            assembler.push_beat(bytes([given]) * 128, end=True)
            made += assembler.push_dlp(given)
        for item in made:
            self.assertEqual(write_flit(buffer, item.data), item.sequence)
        buffer.cycle(ack=(True, 1023))
        replayed = []
        while buffer.replaying:
            outcome = buffer.cycle()
            if outcome.issued:
                replayed.append(buffer.read(outcome.issued[1], outcome.issued[2]))
        self.assertEqual(replayed, [half for item in made for half in flit.halves(item.data)])

    def test_window(self):
        buffer = ReplayBuffer()
        for _ in range(128):
            write_flit(buffer)
        self.assertTrue(buffer.full())
        with self.assertRaises(RuntimeError):
            buffer.take_sequence()
        buffer.cycle(ack=(False, 0))
        self.assertFalse(buffer.full())


class Collisions(unittest.TestCase):
    def setUp(self):
        self.buffer = ReplayBuffer(timeout=16)
        for _ in range(6):
            write_flit(self.buffer)

    def run_to_expiry(self):
        for _ in range(100):
            if self.buffer.timer >= self.buffer.timeout:
                return
            self.buffer.cycle()
        self.fail("replay timer never reached its limit")

    def test_ack_in_window(self):
        outcome = self.buffer.cycle(ack=(False, 3))
        self.assertTrue(outcome.ack_progress)
        self.assertEqual(self.buffer.acked, 3)
        self.assertFalse(self.buffer.replaying)

    def test_nak_in_window(self):
        self.buffer.cycle(ack=(True, 2))
        self.assertEqual(self.buffer.acked, 2)
        self.assertEqual(drain_replay(self.buffer), [3, 4, 5])

    def test_nak_newest(self):
        outcome = self.buffer.cycle(ack=(True, 5))
        self.assertIsNone(outcome.replay_from)
        self.assertEqual(self.buffer.outstanding(), 0)
        self.assertFalse(self.buffer.replaying)

    def test_outside_window(self):
        for ack in ((False, 6), (True, 1000)):
            outcome = self.buffer.cycle(ack=ack)
            self.assertFalse(outcome.ack_valid)
        self.assertTrue(self.buffer.acknak_error)
        self.assertEqual(self.buffer.acked, 1023)

    def test_nak_during_replay_restarts(self):
        self.buffer.cycle(ack=(True, 1023))
        sent = []
        for _ in range(3):
            sent.append(self.buffer.cycle().issued)
        self.assertEqual(sent, [("replay", 0, 0), ("replay", 0, 1), ("replay", 1, 0)])
        self.buffer.cycle(ack=(True, 3))
        self.assertEqual(drain_replay(self.buffer), [4, 5])

    def test_ack_during_replay(self):
        self.buffer.cycle(ack=(True, 1023))
        self.buffer.cycle()
        self.buffer.cycle(ack=(False, 2))
        self.assertEqual(self.buffer.acked, 2)
        self.assertEqual(drain_replay(self.buffer), [1, 2, 3, 4, 5])

    def test_new_flits_wait_during_replay(self):
        self.buffer.cycle(ack=(True, 1023))
        sequence = self.buffer.take_sequence()
        outcome = self.buffer.cycle(offer=Half(sequence, 0, bytes(128)))
        self.assertFalse(outcome.offer_taken)
        self.assertEqual(outcome.issued[0], "replay")

    def test_timer_counts_timeout_cycles(self):
        buffer = ReplayBuffer(timeout=16)
        write_flit(buffer)
        quiet = 0
        while quiet < 100 and not buffer.cycle().expired:
            quiet += 1
        self.assertEqual(quiet, 16)
        self.assertTrue(buffer.replaying)

    def test_timer_expiry(self):
        self.run_to_expiry()
        outcome = self.buffer.cycle()
        self.assertTrue(outcome.expired)
        self.assertEqual(outcome.replay_from, 0)
        self.assertEqual(drain_replay(self.buffer), [0, 1, 2, 3, 4, 5])
        self.assertEqual(self.buffer.timer, 0)

    def test_nak_and_expiry(self):
        self.run_to_expiry()
        outcome = self.buffer.cycle(ack=(True, 2))
        self.assertTrue(outcome.expired)
        self.assertEqual(outcome.replay_from, 3)
        self.assertEqual(drain_replay(self.buffer), [3, 4, 5])

    def test_progressing_ack_and_expiry(self):
        self.run_to_expiry()
        outcome = self.buffer.cycle(ack=(False, 2))
        self.assertTrue(outcome.expired)
        self.assertIsNone(outcome.replay_from)
        self.assertFalse(self.buffer.replaying)
        self.assertEqual(self.buffer.timer, 0)

    def test_stale_ack_and_expiry(self):
        self.run_to_expiry()
        outcome = self.buffer.cycle(ack=(False, 1023))
        self.assertTrue(outcome.ack_valid)
        self.assertEqual(outcome.replay_from, 0)

    def test_ack_for_flit_written_in_same_cycle(self):
        sequence = self.buffer.take_sequence()
        self.buffer.cycle(offer=Half(sequence, 0, bytes(128)))
        outcome = self.buffer.cycle(ack=(False, sequence), offer=Half(sequence, 1, bytes(128)))
        self.assertFalse(outcome.ack_valid)
        self.assertTrue(self.buffer.acknak_error)
        self.assertEqual(self.buffer.newest, sequence)

    def test_ack_during_reset(self):
        outcome = self.buffer.cycle(ack=(True, 2), in_reset=True)
        self.assertFalse(outcome.ack_valid)
        self.assertFalse(self.buffer.acknak_error)
        self.assertEqual(self.buffer.acked, 1023)


class Vectors(unittest.TestCase):
    def read(self, name):
        lines = (gen_cases.CASES / name).read_text().splitlines()
        self.assertTrue(lines[0].startswith(gen_cases.BANNER))
        return [int(line, 16) for line in lines[1:]]

    def test_files_are_current(self):
        for name, text in gen_cases.build_cases().items():
            self.assertEqual((gen_cases.CASES / name).read_text(), text, name)

    def test_expected_flits_are_valid(self):
        flits = [value.to_bytes(256, "little") for value in self.read("flit_expected.hex")]
        self.assertTrue(all(flit.is_valid(data) for data in flits))
        self.assertEqual(self.read("flit_idle.hex")[0].to_bytes(256, "little"), flit.IDLE)

    def test_lane_words_start_with_first_flit(self):
        first = self.read("flit_expected.hex")[0].to_bytes(256, "little")
        word = self.read("lanes_x4_plain.hex")[0]
        for lane in range(16):
            symbols = ((word >> (40 * lane)) & ((1 << 40) - 1)).to_bytes(5, "little")
            self.assertEqual(symbols, first[lane:20:4] if lane < 4 else bytes(5))


if __name__ == "__main__":
    unittest.main()
