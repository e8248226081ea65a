# ============================================================================
# test_flumendosa_model.py
# Unit tests of the reference model
# ============================================================================

import contextlib
import io
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flumendosa_model as model
from flumendosa_model import ZERO_ROW, bitmap_token, packet_beats, zero_run_token


def light_row(seed):
    return tuple((0x3F80 + seed + lane) if (lane + seed) % 3 == 0 else 0 for lane in range(32))


def dense_row(seed):
    return tuple(0x4000 + seed + lane for lane in range(32))


def chunk_rows(seed):
    return [light_row(seed + index) for index in range(128)]


def tokens_packet(tokens, start=False, last=False):
    return packet_beats([value for token in tokens for value in token], start, last)


def row_tokens(count, seed=0):
    return [bitmap_token(light_row(seed + index)) for index in range(count)]


# ============================================================================
# Round trips
# ============================================================================

class RoundTrip(unittest.TestCase):

    def test_workload_expands_to_itself(self):
        rows = model.workload(seed=5, chunks=20)
        result = model.expand(model.encode_stream(rows))
        self.assertEqual([row for chunk in result.chunks for row in chunk.rows], rows)
        self.assertFalse(any(chunk.error for chunk in result.chunks))
        self.assertEqual(result.counters, {"chunks_in": 20, "chunk_errors": 0, "packets_dropped": 0})
        self.assertFalse(result.chunk_open)

    def test_recompress_then_expand(self):
        rows = model.workload(seed=9, chunks=3)
        egress = model.recompress(rows)
        self.assertEqual(egress.chunks_out, 3)
        self.assertEqual(egress.open_rows, [])
        result = model.expand(egress.beats)
        self.assertEqual([row for chunk in result.chunks for row in chunk.rows], rows)

    def test_negative_zero_leaves_as_positive_zero(self):
        row = tuple(0x8000 if lane % 2 else 0x3F80 for lane in range(32))
        rows = [row, (0x8000,) * 32] + [ZERO_ROW] * 126
        tokens = model.encode_chunk(rows)
        self.assertEqual(tokens[0], [0x5555, 0x5555] + [0x3F80] * 16)
        self.assertEqual(tokens[1], zero_run_token(127))
        expanded = model.expand(model.recompress(rows).beats).chunks[0].rows
        self.assertEqual(expanded[0], tuple(0 if lane % 2 else 0x3F80 for lane in range(32)))
        self.assertEqual(expanded[1], ZERO_ROW)

    def test_beat_data_packing(self):
        beat = model.Beat(tuple(range(32)))
        self.assertEqual(beat.data & 0xFFFF, 0)
        self.assertEqual(beat.data >> 496, 31)
        self.assertEqual(model.Beat.from_data(beat.data).halfwords, beat.halfwords)


# ============================================================================
# Packets and chunk marks
# ============================================================================

class Packets(unittest.TestCase):

    def check_marks(self, beats, limit):
        packets = model.split_packets(beats)
        for packet in packets:
            self.assertLessEqual(len(packet), limit)
            self.assertTrue(all(beat.empty == 0 for beat in packet[:-1]))
        starts = [index for index, beat in enumerate(beats) if beat.chunk_start]
        lasts = [index for index, beat in enumerate(beats) if beat.chunk_last]
        self.assertEqual(starts, [0])
        self.assertEqual(lasts, [len(beats) - 1])
        return packets

    def test_dense_chunk_spans_three_packets(self):
        rows = [dense_row(index) for index in range(128)]
        beats = model.chunk_beats(rows)
        packets = self.check_marks(beats, 64)
        self.assertEqual([len(packet) for packet in packets], [64, 64, 9])
        self.assertEqual(packets[0][-1].empty, 2048 - 60 * 34)
        self.assertEqual(packets[2][-1].empty, 9 * 32 - 8 * 34)
        self.assertEqual(model.expand(beats).chunks[0].rows, rows)

    def test_empty_halfwords_are_zero(self):
        beats = model.chunk_beats([dense_row(0)] + [ZERO_ROW] * 127)
        self.assertEqual(len(beats), 2)
        self.assertEqual(beats[-1].empty, 64 - 37)
        self.assertEqual(beats[-1].halfwords[37 - 32:], (0,) * 27)

    def test_egress_limit(self):
        rows = [dense_row(index) for index in range(128)]
        beats = model.recompress(rows, control=8).beats
        packets = self.check_marks(beats, 8)
        self.assertEqual(len(packets), -(-128 // (8 * 32 // 34)))
        self.assertEqual(model.expand(beats).chunks[0].rows, rows)

    def test_token_that_fills_limit_exactly_stays(self):
        rows = [dense_row(index) for index in range(128)]
        tokens = model.encode_chunk(rows)
        packets = model.packetize([[0] * 18] + tokens[:7], limit=8)
        self.assertEqual([len(packet) for packet in packets], [8])
        packets = model.packetize([[0] * 19] + tokens[:7], limit=8)
        self.assertEqual([len(packet) for packet in packets], [7, 1])

    def test_control_values(self):
        for control, beats in [(64, 64), (8, 8), (40, 40), (0, 64), (7, 64), (65, 64),
                               (127, 64), (0x88, 8), (0xFFFF_FFC0, 64)]:
            self.assertEqual(model.egress_limit(control), beats, control)

    def test_runs_merge_within_chunk_only(self):
        rows = [light_row(1)] + [ZERO_ROW] * 127 + [ZERO_ROW] * 100 + [light_row(2)] * 28
        beats = model.recompress(rows).beats
        packets = model.split_packets(beats)
        self.assertEqual(len(packets), 2)
        first = [value for beat in packets[0] for value in beat.halfwords]
        second = [value for beat in packets[1] for value in beat.halfwords]
        token = bitmap_token(light_row(1))
        self.assertEqual(first[len(token):len(token) + 3], zero_run_token(127))
        self.assertEqual(second[:3], zero_run_token(100))
        self.assertTrue(packets[1][0].chunk_start and packets[1][-1].chunk_last)

    def test_run_ends_at_result_last(self):
        rows = [ZERO_ROW] * 10
        lasts = [False] * 4 + [True] + [False] * 4 + [True]
        egress = model.recompress(rows, lasts)
        self.assertEqual(egress.chunks_out, 2)
        packets = model.split_packets(egress.beats)
        self.assertEqual([packet[0].halfwords[:3] for packet in packets], [(0, 0, 5), (0, 0, 5)])

    def test_open_result_chunk_sends_nothing(self):
        egress = model.recompress([light_row(0)] * 200)
        self.assertEqual(egress.chunks_out, 1)
        self.assertEqual(len(egress.open_rows), 72)


# ============================================================================
# Malformed chunks
# ============================================================================

class Malformed(unittest.TestCase):

    def single(self, beats, reasons):
        result = model.expand(beats)
        self.assertEqual(len(result.chunks), 1)
        chunk = result.chunks[0]
        self.assertEqual(len(chunk.rows), 128)
        self.assertEqual(chunk.reasons, reasons)
        self.assertEqual(result.counters["chunk_errors"], 1 if reasons else 0)
        return chunk

    def test_truncated_packet(self):
        tokens = row_tokens(64)
        halfwords = [value for token in tokens[:10] for value in token]
        beats = packet_beats(halfwords[:-1], chunk_start=True)
        beats += tokens_packet(tokens[10:], last=True)
        chunk = self.single(beats, {"truncated", "short"})
        self.assertEqual(chunk.rows[:9], [light_row(index) for index in range(9)])
        self.assertEqual(chunk.rows[9:63], [light_row(index) for index in range(10, 64)])
        self.assertEqual(chunk.rows[63:], [ZERO_ROW] * 65)

    def test_truncated_header_and_run(self):
        for tail in ([0x0001], [0, 0]):
            halfwords = [value for token in row_tokens(128) for value in token] + tail
            self.single(packet_beats(halfwords, True, True), {"truncated"})

    def test_run_length_zero(self):
        tokens = row_tokens(60) + [zero_run_token(0)] + row_tokens(68, seed=60)
        chunk = self.single(tokens_packet(tokens, True, True), {"zero_run"})
        self.assertEqual(chunk.rows, chunk_rows(0))

    def test_surplus_rows(self):
        tokens = row_tokens(128) + row_tokens(3, seed=500)
        chunk = self.single(tokens_packet(tokens, True, True), {"surplus"})
        self.assertEqual(chunk.rows, chunk_rows(0))

    def test_surplus_in_late_packet(self):
        beats = tokens_packet(row_tokens(128), start=True)
        beats += tokens_packet(row_tokens(1, seed=900), last=True)
        result = model.expand(beats[:-1])
        self.assertEqual(result.published_rows, 127)
        self.single(beats, {"surplus"})

    def test_run_cut_at_chunk_end(self):
        tokens = row_tokens(120) + [zero_run_token(20)]
        chunk = self.single(tokens_packet(tokens, True, True), {"surplus"})
        self.assertEqual(chunk.rows[120:], [ZERO_ROW] * 8)

    def test_long_run_fits(self):
        tokens = [zero_run_token(128)]
        self.single(tokens_packet(tokens, True, True), set())
        tokens = [zero_run_token(0xFFFF)]
        self.single(tokens_packet(tokens, True, True), {"surplus"})

    def test_short_chunk(self):
        self.single(tokens_packet(row_tokens(100), True, True), {"short"})

    def test_early_chunk_start(self):
        beats = tokens_packet(row_tokens(70), start=True)
        beats += model.chunk_beats(chunk_rows(300))
        result = model.expand(beats)
        self.assertEqual([chunk.reasons for chunk in result.chunks], [{"early_start"}, set()])
        self.assertEqual(result.chunks[0].rows[70:], [ZERO_ROW] * 58)
        self.assertEqual(result.chunks[1].rows, chunk_rows(300))
        self.assertEqual(result.counters, {"chunks_in": 2, "chunk_errors": 1, "packets_dropped": 0})

    def test_packets_outside_chunk_dropped(self):
        stray = tokens_packet(row_tokens(5), last=True)
        beats = stray + model.chunk_beats(chunk_rows(0)) + stray + stray + model.chunk_beats(chunk_rows(1))
        result = model.expand(beats)
        self.assertEqual(result.counters, {"chunks_in": 2, "chunk_errors": 0, "packets_dropped": 3})
        self.assertEqual([chunk.rows for chunk in result.chunks], [chunk_rows(0), chunk_rows(1)])

    def test_counter_wraps(self):
        expander = model.Expander()
        expander.counters["packets_dropped"] = 0xFFFF_FFFF
        for beat in tokens_packet(row_tokens(1), last=True):
            expander.push(beat)
        self.assertEqual(expander.counters["packets_dropped"], 0)


# ============================================================================
# Ordering cases
# ============================================================================

class Ordering(unittest.TestCase):

    def test_start_and_last_in_one_packet(self):
        beats = tokens_packet(row_tokens(128), True, True)
        self.assertEqual(len(model.split_packets(beats)), 1)
        result = model.expand(beats)
        self.assertEqual(result.counters["chunks_in"], 1)
        self.assertFalse(result.chunk_open)

    def test_back_to_back_chunks(self):
        beats = model.chunk_beats(chunk_rows(0)) + model.chunk_beats(chunk_rows(7))
        result = model.expand(beats)
        self.assertEqual([chunk.error for chunk in result.chunks], [False, False])

    def test_start_after_full_chunk_without_last(self):
        beats = tokens_packet(row_tokens(128), start=True)
        beats += model.chunk_beats(chunk_rows(1))
        result = model.expand(beats)
        self.assertEqual([chunk.reasons for chunk in result.chunks], [set(), set()])
        self.assertEqual(result.chunks[0].rows, chunk_rows(0))

    def test_truncated_last_packet_counts_once(self):
        halfwords = [value for token in row_tokens(10) for value in token]
        result = model.expand(packet_beats(halfwords[:-2], True, True))
        self.assertEqual(result.chunks[0].reasons, {"truncated", "short"})
        self.assertEqual(result.counters["chunk_errors"], 1)

    def test_every_kind_in_one_chunk_counts_once(self):
        tokens = [zero_run_token(0)] + row_tokens(130)
        halfwords = [value for token in tokens for value in token]
        beats = packet_beats(halfwords, chunk_start=True)
        beats += packet_beats([0x0003, 0x0000, 0x1111], chunk_last=True)
        result = model.expand(beats)
        self.assertEqual(result.chunks[0].reasons, {"zero_run", "surplus", "truncated"})
        self.assertEqual(result.counters["chunk_errors"], 1)

    def test_marks_read_only_on_packet_edges(self):
        halfwords = [value for token in row_tokens(128) for value in token]
        beats = packet_beats(halfwords, True, True)
        self.assertGreater(len(beats), 2)
        beats[0].chunk_last = True
        beats[1].chunk_start = True
        beats[1].empty = 31
        result = model.expand(beats)
        self.assertEqual(len(result.chunks), 1)
        self.assertEqual(result.chunks[0].rows, chunk_rows(0))
        self.assertFalse(result.chunks[0].error)

    def test_open_chunk_withholds_last_row(self):
        expander = model.expand(tokens_packet(row_tokens(40), start=True))
        self.assertTrue(expander.chunk_open)
        self.assertEqual(expander.published_rows, 40)
        for beat in tokens_packet(row_tokens(88, seed=40)):
            expander.push(beat)
        self.assertEqual(expander.published_rows, 127)
        for beat in tokens_packet(row_tokens(1, seed=300), last=True):
            expander.push(beat)
        self.assertEqual(expander.published_rows, 128)
        self.assertEqual(expander.chunks[0].reasons, {"surplus"})


# ============================================================================
# Workload and throughput
# ============================================================================

class Throughput(unittest.TestCase):

    def test_workload_is_seeded(self):
        self.assertEqual(model.workload(3, 2), model.workload(3, 2))
        self.assertNotEqual(model.workload(3, 2), model.workload(4, 2))
        self.assertEqual(len(model.workload(3, 21)), 21 * 128)

    def test_workload_statistics(self):
        rows = model.workload(11, 200)
        zero = sum(row == ZERO_ROW for row in rows)
        dense = sum(all(not model.is_zero(value) for value in row) for row in rows)
        nonzero = sum(not model.is_zero(value) for row in rows for value in row)
        self.assertAlmostEqual(zero / len(rows), (1 / 8 * 4.5) / (1 / 8 * 4.5 + 7 / 8), delta=0.02)
        self.assertAlmostEqual(dense / (len(rows) - zero), (1 / 64) / (7 / 8), delta=0.004)
        light = 32 * (len(rows) - zero - dense)
        self.assertAlmostEqual((nonzero - 32 * dense) / light, 0.5, delta=0.005)

    def test_light_rows_lose_only_fill(self):
        rows = chunk_rows(0) * 2
        result = model.estimate(rows, lanes=24, latency=24)
        self.assertEqual(result.cycles, 256 + 24)

    def test_dense_and_wide_rows_cost_a_cycle(self):
        wide = tuple(0x3F80 if lane < 25 else 0 for lane in range(32))
        rows = [dense_row(0), wide] + chunk_rows(0)[2:]
        self.assertEqual(model.estimate(rows, lanes=24, latency=24).cycles, 128 + 24 + 2)
        self.assertEqual(model.estimate(rows, lanes=25, latency=24).cycles, 128 + 24 + 1)
        self.assertEqual(model.estimate(rows, lanes=32, latency=24).over_lanes, 0)

    def test_dense_chunk_takes_two_cycles_a_row(self):
        rows = [dense_row(index) for index in range(128)]
        result = model.estimate(rows, lanes=32, latency=0)

        # The first 34-halfword token ends in beat 1.
        self.assertEqual(result.cycles, 1 + 2 * 128 - 1)
        self.assertEqual(result.long_tokens, 128)

    def test_rate_rises_with_lanes(self):
        rows = model.workload(1)
        rates = [model.estimate(rows, lanes).rows_per_kcycle for lanes in range(24, 33)]
        self.assertEqual(rates, sorted(rates))

    def test_command_line(self):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            self.assertEqual(model.main(["workload", "--seed", "1", "--chunks", "2"]), 0)
        lines = output.getvalue().splitlines()
        self.assertEqual(lines[0].split(), ["rows", "256"])
        self.assertEqual(len([line for line in lines if line.strip()[:2].isdigit()]), 9)


if __name__ == "__main__":
    unittest.main()
