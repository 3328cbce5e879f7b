#!/usr/bin/env python3
# =============================================================================
# codepath_ref.py  Tile coding reference and vectors for the code path
# =============================================================================

import argparse
import random
from pathlib import Path

SKIP, DELTA, INTRA, RAW = 0, 1, 2, 3

# Byte of a row holding sample c of each subblock
BLOCK_BYTES = ((0, 2, 4, 6), (8, 10, 12, 14), (1, 5, 9, 13), (3, 7, 11, 15))


# =============================================================================
# Coding rules
# =============================================================================

def predictor_left(row, byte):
    step = 2 if byte % 2 == 0 else 4
    return row[byte - step] if byte >= step else 128


def residual_blocks(rows, predict):
    blocks = []
    for s in range(4):
        bytes_of_block = [(j // 4, BLOCK_BYTES[s][j % 4]) for j in range(16)]
        blocks.append([rows[r][b] - predict(r, b) for r, b in bytes_of_block])
    return blocks


def fits(value, bits):
    if bits == 0:
        return value == 0
    return -(1 << (bits - 1)) <= value <= (1 << (bits - 1)) - 1


def width(values):
    return max(min(w for w in range(10) if fits(v, w)) for v in values)


def code_blocks(blocks):
    stream, length = 0, 0
    for values in blocks:
        w = width(values)
        stream |= w << length
        length += 4
        for v in values:
            stream |= (v & ((1 << w) - 1)) << length
            length += w
    return length, stream


def code_tile(rows, reference, key):
    """Mode, size in bits and payload words of one tile."""
    image = int.from_bytes(b"".join(bytes(r) for r in rows), "little")
    intra = code_blocks(residual_blocks(rows, lambda r, b: predictor_left(rows[r], b)))
    if key:
        candidates = [(intra[0], INTRA, intra[1]), (512, RAW, image)]
    else:
        deltas = residual_blocks(rows, lambda r, b: reference[r][b])
        if all(v == 0 for block in deltas for v in block):
            return SKIP, 0, []
        delta = code_blocks(deltas)
        candidates = [(delta[0], DELTA, delta[1]), (intra[0], INTRA, intra[1]), (512, RAW, image)]
    size, mode, stream = min(candidates, key=lambda c: (c[0], c[1]))
    words = [(stream >> (256 * i)) & ((1 << 256) - 1) for i in range((size + 255) // 256)]
    return mode, size, words


# =============================================================================
# Tile makers
# =============================================================================

def random_rows(rng):
    return [[rng.randrange(256) for _ in range(16)] for _ in range(4)]


def smooth_rows(rng, spread):
    rows = []
    for _ in range(4):
        base = [rng.randrange(256) for _ in range(3)]
        row = []
        for b in range(16):
            chain = 0 if b % 2 == 0 else (1 if b % 4 == 1 else 2)
            base[chain] = min(255, max(0, base[chain] + rng.randint(-spread, spread)))
            row.append(base[chain])
        rows.append(row)
    return rows


def around(rng, rows, spread):
    return [[min(255, max(0, v + rng.randint(-spread, spread))) for v in row] for row in rows]


def span(w):
    return (-(1 << (w - 1)), (1 << (w - 1)) - 1) if w else (0, 0)


def pick(rng, low, high):
    # Lean on the ends of the range so that the width is met
    choice = rng.random()
    if choice < 0.2:
        return low
    if choice < 0.4:
        return high
    return rng.randint(low, high)


def delta_with_widths(rng, widths):
    while True:
        reference = random_rows(rng)
        rows = [row[:] for row in reference]
        for s in range(4):
            low, high = span(widths[s])
            for j in range(16):
                b = BLOCK_BYTES[s][j % 4]
                ref = reference[j // 4][b]
                rows[j // 4][b] = ref + pick(rng, max(low, -ref), min(high, 255 - ref))
        deltas = residual_blocks(rows, lambda r, b: reference[r][b])
        if [width(block) for block in deltas] == list(widths):
            return rows, reference


def intra_with_widths(rng, widths):
    while True:
        rows = [[0] * 16 for _ in range(4)]
        for r in range(4):
            for b in range(16):
                s = next(s for s in range(4) if b in BLOCK_BYTES[s])
                low, high = span(widths[s])
                left = predictor_left(rows[r], b)
                rows[r][b] = left + pick(rng, max(low, -left), min(high, 255 - left))
        intras = residual_blocks(rows, lambda r, b: predictor_left(rows[r], b))
        if [width(block) for block in intras] == list(widths):
            return rows


def intra_reference(rows):
    return [[predictor_left(row, b) for b in range(16)] for row in rows]


# =============================================================================
# Edge cases
# =============================================================================

def edge_cases(rng):
    """(name, rows, reference or None, expected mode, expected size or None)"""
    cases = []
    rows = random_rows(rng)
    cases.append(("all-zero delta", rows, [r[:] for r in rows], SKIP, 0))
    flat = [[128] * 16 for _ in range(4)]
    cases.append(("intra widths 0", flat, None, INTRA, 16))
    cases.append(("delta widths 0 beside 1", *delta_with_widths(rng, (0, 1, 0, 0)), DELTA, 32))
    cases.append(("delta width 9", *delta_with_widths(rng, (9, 0, 0, 0)), None, None))
    minus = [[min(254, v) for v in row] for row in random_rows(rng)]
    reference = [row[:] for row in minus]
    for j in range(16):
        reference[j // 4][BLOCK_BYTES[2][j % 4]] += 1
    cases.append(("delta -1 only", minus, reference, DELTA, 32))
    minus = [[min(254, v) for v in row] for row in random_rows(rng)]
    reference = [[v + 1 for v in row] for row in minus]
    cases.append(("every delta -1", minus, reference, DELTA, 80))
    cases.append(("delta 512 against raw", *delta_with_widths(rng, (8, 8, 8, 7)), DELTA, 512))
    cases.append(("delta 528 loses to raw", *delta_with_widths(rng, (8, 8, 8, 8)), None, None))
    cases.append(("key intra 512 against raw", intra_with_widths(rng, (8, 8, 8, 7)), None, INTRA, 512))
    cases.append(("key intra 528 loses to raw", intra_with_widths(rng, (8, 8, 8, 8)), None, RAW, 512))
    cases.append(("key intra width 9", intra_with_widths(rng, (2, 9, 3, 1)), None, INTRA, 16 + 16 * 15))
    smooth = smooth_rows(rng, 3)
    cases.append(("delta ties intra", smooth, intra_reference(smooth), DELTA, None))
    noisy = random_rows(rng)
    cases.append(("delta ties intra above raw", noisy, intra_reference(noisy), RAW, 512))
    rows31 = intra_with_widths(rng, (8, 8, 8, 7))
    cases.append(("delta ties intra at 512", rows31, intra_reference(rows31), DELTA, 512))
    return cases


# =============================================================================
# Vectors
# =============================================================================

def pack_ctx(slot, key, ref_id, first, last_strip, last_frame, abort, stalled, stamp):
    return ((slot << 16) | (key << 15) | (ref_id << 13) | (first << 12) | (last_strip << 11) |
            (last_frame << 10) | (abort << 9) | (stalled << 8) | stamp)


def random_tile(rng, key):
    kind = rng.choice(["near", "smooth", "noise", "same", "blocks"])
    if kind == "near":
        reference = smooth_rows(rng, rng.choice([2, 8, 40]))
        rows = around(rng, reference, rng.choice([0, 1, 2, 5, 20]))
    elif kind == "smooth":
        rows = smooth_rows(rng, rng.choice([1, 4, 12]))
        reference = random_rows(rng)
    elif kind == "noise":
        rows = random_rows(rng)
        reference = random_rows(rng)
    elif kind == "same":
        rows = random_rows(rng)
        reference = [row[:] for row in rows]
    else:
        widths = tuple(rng.randint(0, 9) for _ in range(4))
        rows, reference = delta_with_widths(rng, widths)
    return rows, None if key else reference


class Vectors:
    def __init__(self):
        self.rows = []
        self.refs = []
        self.expect = []
        self.modes = [0, 0, 0, 0]

    def tile(self, rows, reference, ctx_fields, ref_id, rng, strays):
        key = ctx_fields["key"]
        if not key:
            for _ in range(strays):
                self.refs.append((rng.choice([i for i in range(4) if i != ref_id]), random_rows(rng)))
            self.refs.append((ref_id, reference))
        ctx = pack_ctx(**ctx_fields)
        for r in range(4):
            self.rows.append((r, ctx, int.from_bytes(bytes(rows[r]), "little")))
        mode, size, words = code_tile(rows, reference, key)
        self.modes[mode] += 1
        if not words:
            self.expect.append((0, 1, mode, size, ctx, 0))
        for i, word in enumerate(words):
            self.expect.append((1, int(i == len(words) - 1), mode, size, ctx, word))
        return mode, size

    def abort(self, ctx_fields, rng, partial_rows, reference, ref_id):
        fields = dict(ctx_fields, abort=1)
        ctx = pack_ctx(**fields)
        if partial_rows:
            if reference is not None and rng.random() < 0.5:
                self.refs.append((ref_id, reference))
            partial = random_rows(rng)
            tile_ctx = pack_ctx(**ctx_fields)
            for r in range(partial_rows):
                self.rows.append((r, tile_ctx, int.from_bytes(bytes(partial[r]), "little")))
        self.rows.append((0, ctx, 0))
        self.expect.append((0, 1, 0, 0, ctx, 0))

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "rows.hex", "w") as f:
            for index, ctx, data in self.rows:
                f.write(f"{index:x} {ctx:05x} {data:032x}\n")
        with open(directory / "refs.hex", "w") as f:
            for ref_id, rows in self.refs:
                f.write(f"{ref_id:x} {int.from_bytes(b''.join(bytes(r) for r in rows), 'little'):0128x}\n")
        with open(directory / "expect.hex", "w") as f:
            for has_word, end, mode, size, ctx, word in self.expect:
                f.write(f"{has_word:x} {end:x} {mode:x} {size:03x} {ctx:05x} {word:064x}\n")


def generate(seed, frames, full_rate):
    rng = random.Random(seed)
    vectors = Vectors()
    job = 0
    slot = 0

    # Directed cases first, each as its own tile of a delta or key frame
    if not full_rate:
        for name, rows, reference, mode, size in edge_cases(rng):
            key = int(reference is None)
            fields = dict(slot=slot, key=key, ref_id=job, first=1, last_strip=1, last_frame=1,
                          abort=0, stalled=0, stamp=rng.randrange(256))
            got_mode, got_size = vectors.tile(rows, reference, fields, job, rng, 0)
            assert mode is None or got_mode == mode, (name, got_mode, mode)
            assert size is None or got_size == size, (name, got_size, size)

    for _ in range(frames):
        key = int(rng.random() < 0.3)
        if not key:
            job = (job + 1) % 4
        slot ^= 1
        tiles = rng.randint(1, 40)
        for t in range(tiles):
            fields = dict(slot=slot, key=key, ref_id=job, first=int(t == 0), last_strip=int(t == tiles - 1),
                          last_frame=int(t == tiles - 1), abort=0,
                          stalled=int(not full_rate and rng.random() < 0.05), stamp=rng.randrange(256))
            rows, reference = random_tile(rng, key)
            strays = 0 if full_rate or rng.random() > 0.1 else rng.randint(1, 2)
            vectors.tile(rows, reference, fields, job, rng, strays)
        if not full_rate and rng.random() < 0.25:
            fields = dict(slot=slot, key=key, ref_id=job, first=0, last_strip=0, last_frame=0,
                          abort=0, stalled=0, stamp=rng.randrange(256))
            partial = rng.randint(0, 3)
            reference = None if key else random_rows(rng)
            vectors.abort(fields, rng, partial, reference, job)
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--full-rate", action="store_true")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    vectors = generate(args.seed, args.frames, args.full_rate)
    vectors.write(args.out)
    tiles = sum(vectors.modes)
    print(f"{tiles} tiles, modes skip/delta/intra/raw {vectors.modes}, {len(vectors.refs)} reference tiles")


if __name__ == "__main__":
    main()
