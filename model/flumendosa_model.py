#!/usr/bin/env python3
# ============================================================================
# flumendosa_model.py
# Reference model of payload expansion and recompression
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field

# ============================================================================
# Format constants
# ============================================================================

ROW_LANES          = 32
BEAT_HALFWORDS     = 32
CHUNK_ROWS         = 128
PACKET_BEATS       = 64
ROW_LATENCY        = 24
COUNTER_MASK       = 0xFFFF_FFFF

ZERO_ROW = (0,) * ROW_LANES


def is_zero(value):
    return value & 0x7FFF == 0


def beats_for(halfwords):
    return max(1, -(-halfwords // BEAT_HALFWORDS))


def egress_limit(control):
    beats = control & 0x7F
    return beats if 8 <= beats <= PACKET_BEATS else PACKET_BEATS


# ============================================================================
# Beats
# ============================================================================

@dataclass
class Beat:
    halfwords: tuple
    last: bool = False
    empty: int = 0
    chunk_start: bool = False
    chunk_last: bool = False

    @property
    def data(self):
        return sum(value << (16 * k) for k, value in enumerate(self.halfwords))

    @classmethod
    def from_data(cls, data, **marks):
        return cls(tuple((data >> (16 * k)) & 0xFFFF for k in range(BEAT_HALFWORDS)), **marks)


def packet_beats(halfwords, chunk_start=False, chunk_last=False):
    if not halfwords:
        raise ValueError("a packet holds at least one halfword")
    count = beats_for(len(halfwords))
    empty = count * BEAT_HALFWORDS - len(halfwords)
    padded = list(halfwords) + [0] * empty
    beats = []
    for index in range(count):
        last = index == count - 1
        beats.append(Beat(tuple(padded[BEAT_HALFWORDS * index:BEAT_HALFWORDS * (index + 1)]),
                          last=last,
                          empty=empty if last else 0,
                          chunk_start=chunk_start and index == 0,
                          chunk_last=chunk_last and last))
    return beats


def split_packets(beats):
    packets = [[]]
    for beat in beats:
        packets[-1].append(beat)
        if beat.last:
            packets.append([])
    return [packet for packet in packets if packet]


# ============================================================================
# Token encoding
# ============================================================================

def bitmap_token(row):
    mask = 0
    values = []
    for lane, value in enumerate(row):
        if not is_zero(value):
            mask |= 1 << lane
            values.append(value)
    return [mask & 0xFFFF, mask >> 16] + values


def zero_run_token(count):
    return [0, 0, count]


def is_zero_run(token):
    return token[0] == 0 and token[1] == 0


def encode_chunk(rows):
    tokens = []
    run = 0
    for row in rows:
        if all(is_zero(value) for value in row):
            run += 1
            if run == CHUNK_ROWS:
                tokens.append(zero_run_token(run))
                run = 0
            continue
        if run:
            tokens.append(zero_run_token(run))
            run = 0
        tokens.append(bitmap_token(row))
    if run:
        tokens.append(zero_run_token(run))
    return tokens


def packetize(tokens, limit=PACKET_BEATS):
    packets = [[]]
    used = 0
    for token in tokens:
        if packets[-1] and beats_for(used + len(token)) > limit:
            packets.append([])
            used = 0
        packets[-1].append(token)
        used += len(token)
    return packets


def chunk_beats(rows, limit=PACKET_BEATS):
    packets = packetize(encode_chunk(rows), limit)
    beats = []
    for index, packet in enumerate(packets):
        halfwords = [value for token in packet for value in token]
        beats += packet_beats(halfwords, chunk_start=index == 0, chunk_last=index == len(packets) - 1)
    return beats


def encode_stream(rows, limit=PACKET_BEATS):
    beats = []
    for start in range(0, len(rows), CHUNK_ROWS):
        beats += chunk_beats(rows[start:start + CHUNK_ROWS], limit)
    return beats


# ============================================================================
# Expander
# ============================================================================

@dataclass
class Chunk:
    rows: list
    reasons: set = field(default_factory=set)

    @property
    def error(self):
        return bool(self.reasons)


class Expander:

    def __init__(self):
        self.chunks = []
        self.chunk_open = False
        self.rows = []
        self.reasons = set()
        self.packet = []
        self.counters = {"chunks_in": 0, "chunk_errors": 0, "packets_dropped": 0}

    def push(self, beat):
        self.packet.append(beat)
        if not beat.last:
            return
        halfwords = [value for item in self.packet for value in item.halfwords]
        halfwords = halfwords[:len(halfwords) - (beat.empty & 0x1F)]
        start = self.packet[0].chunk_start
        self.packet = []
        self._packet(halfwords, start, beat.chunk_last)

    @property
    def published_rows(self):
        closed = len(self.chunks) * CHUNK_ROWS
        if self.chunk_open:
            return closed + min(len(self.rows), CHUNK_ROWS - 1)
        return closed

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def _packet(self, halfwords, start, last):
        if start:
            if self.chunk_open:
                self._close("early_start")
            self.chunk_open = True
        elif not self.chunk_open:
            self._count("packets_dropped")
            return

        self._parse(halfwords)
        if last:
            self._close("short")

    def _parse(self, halfwords):
        offset = 0
        while offset < len(halfwords):
            left = len(halfwords) - offset
            if left < 2:
                self.reasons.add("truncated")
                return
            mask = halfwords[offset] | halfwords[offset + 1] << 16
            length = 3 if mask == 0 else 2 + bin(mask).count("1")
            if length > left:
                self.reasons.add("truncated")
                return

            if mask == 0:
                count = halfwords[offset + 2]
                if count == 0:
                    self.reasons.add("zero_run")
                self._emit(ZERO_ROW, count)
            else:
                values = iter(halfwords[offset + 2:offset + length])
                row = tuple(next(values) if mask >> lane & 1 else 0 for lane in range(ROW_LANES))
                self._emit(row, 1)
            offset += length

    def _emit(self, row, count):
        kept = min(count, CHUNK_ROWS - len(self.rows))
        if kept < count:
            self.reasons.add("surplus")
        self.rows += [row] * kept

    def _close(self, short_reason):
        if len(self.rows) < CHUNK_ROWS:
            self.reasons.add(short_reason)
            self.rows += [ZERO_ROW] * (CHUNK_ROWS - len(self.rows))
        self.chunks.append(Chunk(self.rows, self.reasons))
        self._count("chunks_in")
        if self.reasons:
            self._count("chunk_errors")
        self.chunk_open = False
        self.rows = []
        self.reasons = set()


def expand(beats):
    expander = Expander()
    for beat in beats:
        expander.push(beat)
    return expander


# ============================================================================
# Recompressor
# ============================================================================

@dataclass
class Egress:
    beats: list
    chunks_out: int
    open_rows: list


def recompress(rows, lasts=None, control=PACKET_BEATS):
    # Rows after the last res_last stay in an open chunk and send nothing here,
    # although the block may already have sent that chunk's closed packets.
    limit = egress_limit(control)
    if lasts is None:
        lasts = [index % CHUNK_ROWS == CHUNK_ROWS - 1 for index in range(len(rows))]
    beats = []
    chunks_out = 0
    chunk = []
    for row, last in zip(rows, lasts):
        chunk.append(row)
        if last:
            beats += chunk_beats(chunk, limit)
            chunks_out += 1
            chunk = []
    return Egress(beats, chunks_out & COUNTER_MASK, chunk)


# ============================================================================
# Workload
# ============================================================================

def nonzero_value(rng):
    while True:
        value = rng.getrandbits(16)
        if not is_zero(value):
            return value


def workload(seed, chunks=20):
    rng = random.Random(seed)
    total = chunks * CHUNK_ROWS
    rows = []
    while len(rows) < total:
        draw = rng.random()
        if draw < 1 / 8:
            rows += [ZERO_ROW] * rng.randint(1, 8)
        elif draw < 1 / 8 + 1 / 64:
            rows.append(tuple(nonzero_value(rng) for _ in range(ROW_LANES)))
        else:
            rows.append(tuple(nonzero_value(rng) if rng.random() < 0.5 else 0
                              for _ in range(ROW_LANES)))
    return rows[:total]


# ============================================================================
# Throughput estimate
# ============================================================================

@dataclass
class Estimate:
    lanes: int
    rows: int
    cycles: int
    long_tokens: int
    over_lanes: int

    @property
    def rows_per_kcycle(self):
        return 1000.0 * self.rows / self.cycles

    @property
    def lost_cycles(self):
        return self.cycles - self.rows


def estimate(rows, lanes, latency=ROW_LATENCY):
    # Each row is written at the later of its token's arrival plus the row
    # latency and the previous write plus its gap. The first beat is cycle 0.
    beat_base = 0
    write = None
    long_tokens = 0
    over_lanes = 0
    for start in range(0, len(rows), CHUNK_ROWS):
        for packet in packetize(encode_chunk(rows[start:start + CHUNK_ROWS])):
            offset = 0
            for token in packet:
                offset += len(token)
                arrive = beat_base + (offset - 1) // BEAT_HALFWORDS
                gap = 1
                if is_zero_run(token):
                    count = token[2]
                elif len(token) > BEAT_HALFWORDS:
                    count, gap = 1, 2
                    long_tokens += 1
                elif len(token) - 2 > lanes:
                    count, gap = 1, 2
                    over_lanes += 1
                else:
                    count = 1
                for _ in range(count):
                    write = arrive + latency if write is None else max(arrive + latency, write + gap)
                    gap = 1
            beat_base += beats_for(offset)
    return Estimate(lanes, len(rows), write + 1, long_tokens, over_lanes)


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="flumendosa_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("workload", help="sustained workload and throughput estimate")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--chunks", type=int, default=20)
    run.add_argument("--latency", type=int, default=ROW_LATENCY)
    args = parser.parse_args(argv)

    rows = workload(args.seed, args.chunks)
    beats = encode_stream(rows)
    halfwords = sum(BEAT_HALFWORDS - beat.empty for beat in beats)
    packets = sum(beat.last for beat in beats)
    print(f"rows        {len(rows)}")
    print(f"halfwords   {halfwords}")
    print(f"beats       {len(beats)}")
    print(f"packets     {packets}")
    print(f"latency     {args.latency}")
    print()
    print("LANES  cycles  lost  long  over  rows_per_kcycle")
    for lanes in range(24, ROW_LANES + 1):
        result = estimate(rows, lanes, args.latency)
        print(f"{lanes:5d}  {result.cycles:6d}  {result.lost_cycles:4d}  {result.long_tokens:4d}"
              f"  {result.over_lanes:4d}  {result.rows_per_kcycle:15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
