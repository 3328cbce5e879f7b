#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Generator of the testbench frame cases
# =============================================================================

import argparse
import pathlib
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fbc_model  # noqa: E402

CASES = ROOT / "tests" / "cases"

# =============================================================================
# Pixel recipes, shared with tb/fbc_tb_pkg.sv
# =============================================================================

COPY, NUDGE, SMOOTH, FLAT, EXTREME, NOISE = range(6)

STYLE_NOISE, STYLE_KEY, STYLE_DELTA, STYLE_STILL, STYLE_NUDGED = range(5)

STYLE_TABLES = {
    STYLE_NOISE:  [NOISE] * 16,
    STYLE_KEY:    [SMOOTH] * 7 + [FLAT] * 2 + [EXTREME] * 2 + [NOISE] * 5,
    STYLE_DELTA:  [COPY] * 8 + [NUDGE] * 4 + [SMOOTH, FLAT, EXTREME, NOISE],
    STYLE_STILL:  [COPY] * 11 + [NUDGE] * 3 + [SMOOTH, NOISE],
    STYLE_NUDGED: [NUDGE] * 16,
}

FLAT_LEVELS = (128, 0, 255, 127)


class Xorshift:

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def generate_pixels(width, height, style, seed, base):
    """Lines of a frame, built tile by tile in raster order."""
    draw = Xorshift(seed)
    lines = [bytearray(2 * width) for _ in range(height)]
    for strip in range(height // 4):
        for tile in range(width // 8):
            kind = STYLE_TABLES[style][draw.next() % 16]
            if kind in (COPY, NUDGE) and base is None:
                raise ValueError("copy tile without a base frame")
            if kind == NUDGE:
                amplitude = 1 << (draw.next() % 4)
            elif kind == SMOOTH:
                luma = draw.next() & 255
                slope = draw.next() % 7 - 3
                chroma_u = draw.next() & 255
                chroma_v = draw.next() & 255
            elif kind == FLAT:
                level = FLAT_LEVELS[draw.next() % 4]
            for r in range(4):
                line = 4 * strip + r
                for i in range(16):
                    position = 16 * tile + i
                    if kind == COPY:
                        value = base[line][position]
                    elif kind == NUDGE:
                        value = base[line][position] + draw.next() % (2 * amplitude + 1) - amplitude
                        value = min(255, max(0, value))
                    elif kind == SMOOTH:
                        if i % 2 == 0:
                            value = luma + slope * (i // 2) + r
                        elif i % 4 == 1:
                            value = chroma_u + r
                        else:
                            value = chroma_v - r
                    elif kind == FLAT:
                        value = level
                    elif kind == EXTREME:
                        value = 255 if draw.next() & 1 else 0
                    else:
                        value = draw.next() & 255
                    lines[line][position] = value & 255
    return [bytes(line) for line in lines]


def fnv1a(lines):
    value = 0x811C9DC5
    for line in lines:
        for byte in line:
            value = ((value ^ byte) * 0x01000193) & 0xFFFFFFFF
    return value


# =============================================================================
# Frames of each run
# =============================================================================

# (width, height, descriptor key, style, base frame, reference frame)
# A frame with a delta descriptor and no reference falls back to key.
K = True
D = False

RUNS = {
    "workload": [
        (2048, 8, K, STYLE_NOISE, None, None),
        (2048, 8, D, STYLE_STILL, 0, 0),
        (2048, 8, D, STYLE_STILL, 0, 0),
        (2048, 8, D, STYLE_STILL, 0, 0),
        (320, 16, K, STYLE_NOISE, None, None),
        (320, 16, D, STYLE_DELTA, 4, 4),
        (320, 16, D, STYLE_DELTA, 4, 4),
        (320, 16, D, STYLE_DELTA, 4, 4),
    ],
    "frames": [
        (512, 4, K, STYLE_KEY, None, None),
        (512, 4, D, STYLE_DELTA, 0, 0),
        (256, 12, K, STYLE_KEY, None, None),
        (256, 12, D, STYLE_DELTA, 2, 2),
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, D, STYLE_DELTA, 4, 4),
        (256, 8, D, STYLE_DELTA, 4, 4),
        (128, 8, K, STYLE_KEY, None, None),
        (136, 8, D, STYLE_KEY, None, None),
        (136, 8, D, STYLE_DELTA, 8, 8),
        (136, 12, D, STYLE_KEY, None, None),
    ],
    "widths": [
        (2040, 4, K, STYLE_KEY, None, None),
        (2040, 4, D, STYLE_DELTA, 0, 0),
        (2008, 4, K, STYLE_KEY, None, None),
        (2008, 4, D, STYLE_DELTA, 2, 2),
        (8, 8, K, STYLE_KEY, None, None),
        (8, 8, D, STYLE_DELTA, 4, 4),
    ],
    "cameras": (
        [(16, 4, K, STYLE_KEY, None, None)] * 12
        + [(16, 4, D, STYLE_DELTA, camera, camera) for camera in (5, 0, 11, 3, 8, 1, 10, 6, 2, 9, 4, 7)]
        + [
            (2048, 4, K, STYLE_KEY, None, None),
            (8, 4, K, STYLE_KEY, None, None),
            (2048, 4, D, STYLE_DELTA, 24, 24),
            (8, 4, D, STYLE_DELTA, 25, 25),
        ]
    ),
    "errors": [
        (64, 8, K, STYLE_KEY, None, None),
        (64, 8, K, STYLE_KEY, None, None),
        (64, 8, D, STYLE_DELTA, 0, 0),
        (64, 8, D, STYLE_DELTA, 0, 0),
        (64, 8, K, STYLE_KEY, None, None),
        (64, 8, D, STYLE_KEY, None, None),
        (64, 8, D, STYLE_DELTA, 4, 4),
        (64, 8, D, STYLE_DELTA, 4, 4),
    ],
    "resets": [
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, D, STYLE_KEY, None, None),
        (256, 8, D, STYLE_DELTA, 1, 1),
        (128, 8, K, STYLE_KEY, None, None),
        (128, 8, K, STYLE_KEY, None, None),
        (512, 16, K, STYLE_KEY, None, None),
        (512, 16, D, STYLE_DELTA, 5, 5),
        (512, 16, D, STYLE_DELTA, 5, 5),
        (512, 16, D, STYLE_DELTA, 5, 5),
        (512, 16, D, STYLE_DELTA, 5, 5),
    ],
    "axi_random": [
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, D, STYLE_DELTA, 0, 0),
        (256, 8, D, STYLE_DELTA, 0, 0),
        (128, 12, K, STYLE_KEY, None, None),
        (128, 12, D, STYLE_DELTA, 3, 3),
        (128, 12, D, STYLE_DELTA, 3, 3),
        (512, 16, K, STYLE_KEY, None, None),
        (512, 16, D, STYLE_DELTA, 6, 6),
    ],
    "latency": [
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, D, STYLE_DELTA, 0, 0),
        (256, 8, D, STYLE_DELTA, 0, 0),
    ],
    "narrow": [
        (320, 16, K, STYLE_KEY, None, None),
        (320, 16, D, STYLE_DELTA, 0, 0),
        (320, 16, D, STYLE_DELTA, 0, 0),
        (320, 16, D, STYLE_DELTA, 0, 0),
    ],
    "key_chain": [
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, K, STYLE_KEY, None, None),
        (256, 8, D, STYLE_DELTA, 1, 1),
    ],
    "error_hang": [
        (64, 8, K, STYLE_KEY, None, None),
        (64, 8, D, STYLE_DELTA, 0, 0),
        (64, 8, D, STYLE_DELTA, 0, 0),
    ],
    "abandon_burst": [
        (192, 16, K, STYLE_NOISE, None, None),
        (192, 16, D, STYLE_DELTA, 0, 0),
        (192, 16, D, STYLE_DELTA, 0, 0),
    ],
    "error_strip": [
        (64, 12, K, STYLE_NOISE, None, None),
        (64, 12, D, STYLE_NUDGED, 0, 0),
        (64, 12, D, STYLE_NUDGED, 0, 0),
        (8, 64, K, STYLE_NOISE, None, None),
        (8, 64, D, STYLE_NUDGED, 3, 3),
    ],
    "narrow_stall": [
        (16, 64, K, STYLE_NOISE, None, None),
        (16, 32, K, STYLE_NOISE, None, None),
        (24, 64, K, STYLE_NOISE, None, None),
        (24, 32, K, STYLE_NOISE, None, None),
        (32, 64, K, STYLE_NOISE, None, None),
        (32, 32, K, STYLE_NOISE, None, None),
    ],
    "drop_follow": [
        (64, 4, K, STYLE_KEY, None, None),
        (2048, 4, K, STYLE_KEY, None, None),
    ],
    "discard_follow": (
        [(2048, 4, K, STYLE_KEY, None, None)]
        + [(8 * tiles, 8, K, STYLE_KEY, None, None) for tiles in range(1, 33)]
    ),
    "rate_late_reads": [
        (2048, 16, K, STYLE_NOISE, None, None),
        (2048, 16, D, STYLE_NUDGED, 0, 0),
    ],
    "rate_one_tile": [
        (8, 32, K, STYLE_NOISE, None, None),
    ],
}


# =============================================================================
# Case files
# =============================================================================

def word_hex(value):
    return f"{value:064x}"


def build_run(name, frames):
    records = []
    pixels = []
    statistics = [0, 0, 0, 0]
    for index, (width, height, desc_key, style, base, reference) in enumerate(frames):
        seed = zlib.crc32(f"{name}:{index}".encode()) | 1
        lines = generate_pixels(width, height, style, seed, None if base is None else pixels[base])
        pixels.append(lines)
        coded_key = reference is None
        if desc_key and not coded_key:
            raise ValueError(f"{name} frame {index}: key frame with a reference")
        coded = fbc_model.code_frame(lines, width, height, coded_key,
                                     None if coded_key else pixels[reference])
        decoded = fbc_model.decode_frame(coded.header_rows, coded.payload, width, height,
                                         None if coded_key else pixels[reference])
        if decoded != lines:
            raise ValueError(f"{name} frame {index}: model round trip failed")
        for strip in coded.modes:
            for mode in strip:
                statistics[mode] += 1
        if style == STYLE_NOISE and any(mode != fbc_model.MODE_RAW for strip in coded.modes for mode in strip):
            raise ValueError(f"{name} frame {index}: noise frame has tiles that are not raw")

        headers = [word for row in coded.header_rows for word in row]
        info = (0x46524D45
                | width << 32
                | height << 48
                | int(desc_key) << 64
                | int(coded_key) << 65
                | style << 72
                | (0 if reference is None else reference + 1) << 80
                | (0 if base is None else base + 1) << 96
                | seed << 128
                | fnv1a(lines) << 160
                | len(headers) << 192
                | len(coded.payload) << 224)
        records.append([info] + headers + coded.payload)

    # Directory, then the frame records
    start = 1 + len(records)
    directory = []
    for record in records:
        directory.append(start)
        start += len(record)
    words = [0x46424343 | len(records) << 32 | 1 << 64] + directory
    for record in records:
        words.extend(record)

    text = [f"// tests/cases/{name}.hex  generated by tests/gen_cases.py, do not edit"]
    text.extend(word_hex(word) for word in words)
    return "\n".join(text) + "\n", len(words), statistics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    options = parser.parse_args()

    stale = 0
    CASES.mkdir(parents=True, exist_ok=True)
    for name, frames in RUNS.items():
        text, count, statistics = build_run(name, frames)
        if count > 16384:
            raise ValueError(f"{name}: {count} words, the bench holds 16384")
        path = CASES / f"{name}.hex"
        if options.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path.relative_to(ROOT)} differs from the generator")
                stale += 1
            continue
        path.write_text(text)
        modes = ", ".join(f"{m} {n}" for m, n in zip(("skip", "delta", "intra", "raw"), statistics))
        print(f"{name:16s} {len(frames):3d} frames {count:6d} words  {modes}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
