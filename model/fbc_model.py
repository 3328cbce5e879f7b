#!/usr/bin/env python3
# =============================================================================
# fbc_model.py  Reference model of the frame and tile coder
# =============================================================================

import random
import sys
from dataclasses import dataclass, field

# =============================================================================
# Format constants
# =============================================================================

WORD_BITS        = 256
TILE_BITS        = 512
BEAT_BYTES       = 16
STRIP_LINES      = 4
HEADERS_PER_WORD = 8
WIDTH_CODE_BITS  = 4
MAX_SAMPLE_WIDTH = 9
INTRA_ORIGIN     = 128

MODE_SKIP  = 0
MODE_DELTA = 1
MODE_INTRA = 2
MODE_RAW   = 3

# Byte of a row holding sample c of each subblock (YUYV order)
SUBBLOCK_BYTES = (
    (0, 2, 4, 6),
    (8, 10, 12, 14),
    (1, 5, 9, 13),
    (3, 7, 11, 15),
)


def left_neighbour(byte):
    """Byte of the same component one sample to the left, or None."""
    step = 2 if byte % 2 == 0 else 4
    return byte - step if byte >= step else None


# =============================================================================
# Residuals and widths
# =============================================================================

def delta_residuals(rows, ref_rows):
    return [[rows[r][b] - ref_rows[r][b] for r in range(4) for b in SUBBLOCK_BYTES[sb]]
            for sb in range(4)]


def intra_residuals(rows):
    def residual(row, byte):
        left = left_neighbour(byte)
        return row[byte] - (INTRA_ORIGIN if left is None else row[left])
    return [[residual(rows[r], b) for r in range(4) for b in SUBBLOCK_BYTES[sb]]
            for sb in range(4)]


def value_width(value):
    """Fewest two's complement bits that hold value (0 for zero)."""
    if value == 0:
        return 0
    magnitude = value if value > 0 else ~value
    return magnitude.bit_length() + 1


def subblock_width(residuals):
    width = max(value_width(v) for v in residuals)
    assert width <= MAX_SAMPLE_WIDTH
    return width


# =============================================================================
# Bit packing
# =============================================================================

def pack_subblocks(subblocks):
    """Code four subblocks, least significant bit first. Returns (size, bits)."""
    bits = 0
    position = 0
    for residuals in subblocks:
        width = subblock_width(residuals)
        bits |= width << position
        position += WIDTH_CODE_BITS
        mask = (1 << width) - 1
        for value in residuals:
            bits |= (value & mask) << position
            position += width
    return position, bits


def split_words(bits, size):
    count = -(-size // WORD_BITS)
    return [(bits >> (WORD_BITS * i)) & ((1 << WORD_BITS) - 1) for i in range(count)]


def join_words(words):
    bits = 0
    for i, word in enumerate(words):
        bits |= word << (WORD_BITS * i)
    return bits


# =============================================================================
# Tile coding
# =============================================================================

def code_tile(tile_rows, ref_rows, key):
    """Code one tile. Returns (mode, size_bits, words)."""
    assert len(tile_rows) == 4 and all(len(row) == BEAT_BYTES for row in tile_rows)
    image = b"".join(tile_rows)
    options = [(TILE_BITS, MODE_RAW, int.from_bytes(image, "little"))]

    if not key:
        if ref_rows is None:
            raise ValueError("a delta tile needs its reference rows")
        delta = delta_residuals(tile_rows, ref_rows)
        if all(v == 0 for residuals in delta for v in residuals):
            return MODE_SKIP, 0, []
        size, bits = pack_subblocks(delta)
        options.append((size, MODE_DELTA, bits))

    size, bits = pack_subblocks(intra_residuals(tile_rows))
    options.append((size, MODE_INTRA, bits))

    # Mode codes are in tie order, so the lowest (size, mode) wins
    size, mode, bits = min(options, key=lambda option: (option[0], option[1]))
    return mode, size, split_words(bits, size)


def decode_tile(mode, size, words, ref_rows):
    """Rebuild the four rows of a tile from its code."""
    if mode == MODE_SKIP:
        if size != 0 or words:
            raise ValueError("skipped tile with a size or payload")
        if ref_rows is None:
            raise ValueError("skipped tile without a reference")
        return [bytes(row) for row in ref_rows]

    if len(words) != -(-size // WORD_BITS):
        raise ValueError(f"{len(words)} words for a {size}-bit tile")
    bits = join_words(words)
    if bits >> size:
        raise ValueError("padding bits are not zero")

    if mode == MODE_RAW:
        if size != TILE_BITS:
            raise ValueError(f"raw tile of {size} bits")
        image = bits.to_bytes(TILE_BITS // 8, "little")
        return [image[BEAT_BYTES * r:BEAT_BYTES * (r + 1)] for r in range(4)]

    # Unpack subblocks into residual rows
    residual_rows = [[0] * BEAT_BYTES for _ in range(4)]
    position = 0
    for sb in range(4):
        width = (bits >> position) & ((1 << WIDTH_CODE_BITS) - 1)
        position += WIDTH_CODE_BITS
        if width > MAX_SAMPLE_WIDTH:
            raise ValueError(f"width code {width}")
        for j in range(16):
            raw_value = (bits >> position) & ((1 << width) - 1)
            position += width
            if width and raw_value >> (width - 1):
                raw_value -= 1 << width
            residual_rows[j // 4][SUBBLOCK_BYTES[sb][j % 4]] = raw_value
    if position != size:
        raise ValueError(f"header size {size}, code size {position}")

    # Add the prediction back
    rows = []
    for r in range(4):
        row = [0] * BEAT_BYTES
        for byte in range(BEAT_BYTES):
            if mode == MODE_DELTA:
                if ref_rows is None:
                    raise ValueError("delta tile without a reference")
                predictor = ref_rows[r][byte]
            elif mode == MODE_INTRA:
                left = left_neighbour(byte)
                predictor = INTRA_ORIGIN if left is None else row[left]
            else:
                raise ValueError(f"mode {mode}")
            sample = predictor + residual_rows[r][byte]
            if not 0 <= sample <= 255:
                raise ValueError(f"decoded sample {sample} out of range")
            row[byte] = sample
        rows.append(bytes(row))
    return rows


# =============================================================================
# Frame coding
# =============================================================================

@dataclass
class CodedFrame:
    header_rows: list = field(default_factory=list)
    payload: list = field(default_factory=list)
    modes: list = field(default_factory=list)
    sizes: list = field(default_factory=list)
    offsets: list = field(default_factory=list)


def frame_geometry(width, height):
    if not (8 <= width <= 2048 and width % 8 == 0):
        raise ValueError(f"width {width}")
    if not (4 <= height <= 2048 and height % 4 == 0):
        raise ValueError(f"height {height}")
    tiles = width // 8
    return tiles, height // STRIP_LINES, -(-tiles // HEADERS_PER_WORD)


def check_lines(lines, width, height, name):
    if len(lines) != height or any(len(line) != 2 * width for line in lines):
        raise ValueError(f"{name} is not {height} lines of {2 * width} bytes")


def tile_rows_of(lines, strip, tile):
    start = BEAT_BYTES * tile
    return [lines[STRIP_LINES * strip + r][start:start + BEAT_BYTES] for r in range(4)]


def make_header(offset, size, mode):
    return (offset << 12) | (size << 2) | mode


def parse_header(header):
    return (header >> 12) & 0xFFFFF, (header >> 2) & 0x3FF, header & 0x3


def code_frame(lines, width, height, key, reference=None):
    tiles, strips, row_words = frame_geometry(width, height)
    check_lines(lines, width, height, "frame")
    if not key:
        if reference is None:
            raise ValueError("a delta frame needs its reference")
        check_lines(reference, width, height, "reference")

    coded = CodedFrame()
    offset = 0
    for strip in range(strips):
        headers = [0] * row_words
        strip_modes = []
        strip_sizes = []
        strip_offsets = []
        for tile in range(tiles):
            ref_rows = None if key else tile_rows_of(reference, strip, tile)
            mode, size, words = code_tile(tile_rows_of(lines, strip, tile), ref_rows, key)
            slot = 32 * (tile % HEADERS_PER_WORD)
            headers[tile // HEADERS_PER_WORD] |= make_header(offset, size, mode) << slot
            strip_modes.append(mode)
            strip_sizes.append(size)
            strip_offsets.append(offset)
            coded.payload.extend(words)
            offset += len(words)
        coded.header_rows.append(headers)
        coded.modes.append(strip_modes)
        coded.sizes.append(strip_sizes)
        coded.offsets.append(strip_offsets)
    return coded


def decode_frame(header_rows, payload, width, height, reference=None):
    tiles, strips, row_words = frame_geometry(width, height)
    if reference is not None:
        check_lines(reference, width, height, "reference")
    if len(header_rows) != strips:
        raise ValueError(f"{len(header_rows)} header rows for {strips} strips")

    lines = [bytearray(2 * width) for _ in range(height)]
    for strip, headers in enumerate(header_rows):
        if len(headers) != row_words:
            raise ValueError(f"strip {strip}: {len(headers)} header words, not {row_words}")
        for slot in range(tiles, row_words * HEADERS_PER_WORD):
            if (headers[slot // HEADERS_PER_WORD] >> (32 * (slot % HEADERS_PER_WORD))) & 0xFFFFFFFF:
                raise ValueError(f"strip {strip}: unused header slot {slot} is not zero")

        for tile in range(tiles):
            header = headers[tile // HEADERS_PER_WORD] >> (32 * (tile % HEADERS_PER_WORD))
            offset, size, mode = parse_header(header & 0xFFFFFFFF)
            count = -(-size // WORD_BITS)
            if offset + count > len(payload):
                raise ValueError(f"strip {strip} tile {tile}: payload ends at {len(payload)}")
            ref_rows = None if reference is None else tile_rows_of(reference, strip, tile)
            try:
                rows = decode_tile(mode, size, payload[offset:offset + count], ref_rows)
            except ValueError as error:
                raise ValueError(f"strip {strip} tile {tile}: {error}") from None
            for r in range(4):
                line = lines[STRIP_LINES * strip + r]
                line[BEAT_BYTES * tile:BEAT_BYTES * (tile + 1)] = rows[r]
    return [bytes(line) for line in lines]


# =============================================================================
# Self-test
# =============================================================================

class SelfTest:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")

    # Tile and frame sources

    def random_rows(self):
        return [bytes(self.random.randrange(256) for _ in range(BEAT_BYTES)) for _ in range(4)]

    def flat_rows(self, value):
        return [bytes([value] * BEAT_BYTES) for _ in range(4)]

    def varied_tile(self, ref_rows):
        choice = self.random.randrange(6)
        if choice == 0:
            return [bytes(row) for row in ref_rows]
        if choice == 1:
            spread = self.random.choice((1, 2, 8, 64))
            return [bytes(min(255, max(0, v + self.random.randint(-spread, spread))) for v in row)
                    for row in ref_rows]
        if choice == 2:
            base = self.random.randrange(256)
            step = self.random.randint(-3, 3)
            return [bytes(min(255, max(0, base + step * b + r)) for b in range(BEAT_BYTES))
                    for r in range(4)]
        if choice == 3:
            return self.flat_rows(self.random.choice((0, 127, 128, 255)))
        return self.random_rows()

    def random_frame(self, width, height, reference=None):
        lines = [bytearray(2 * width) for _ in range(height)]
        for strip in range(height // STRIP_LINES):
            for tile in range(width // 8):
                if reference is None:
                    rows = self.varied_tile(self.random_rows())
                else:
                    rows = self.varied_tile(tile_rows_of(reference, strip, tile))
                for r in range(4):
                    lines[STRIP_LINES * strip + r][BEAT_BYTES * tile:BEAT_BYTES * (tile + 1)] = rows[r]
        return [bytes(line) for line in lines]

    # Tile cases

    def check_tile(self, rows, ref_rows, key, label):
        mode, size, words = code_tile(rows, ref_rows, key)
        self.expect(len(words) == -(-size // WORD_BITS), f"{label}: word count")
        self.expect(size <= TILE_BITS, f"{label}: size {size}")
        if key:
            self.expect(mode in (MODE_INTRA, MODE_RAW), f"{label}: key tile in mode {mode}")
        try:
            decoded = decode_tile(mode, size, words, ref_rows)
        except ValueError as error:
            self.expect(False, f"{label}: {error}")
            return mode, size, words
        self.expect(decoded == [bytes(row) for row in rows], f"{label}: round trip")
        return mode, size, words

    def random_tiles(self, count):
        for n in range(count):
            ref_rows = self.random_rows()
            rows = self.varied_tile(ref_rows)
            key = self.random.random() < 0.3
            self.check_tile(rows, None if key else ref_rows, key, f"random tile {n}")

    def widths(self):
        for width in range(MAX_SAMPLE_WIDTH + 1):
            low = -(1 << (width - 1)) if width else 0
            high = (1 << (width - 1)) - 1 if width else 0
            self.expect(value_width(low) == width, f"width of {low}")
            self.expect(value_width(high) <= width, f"width of {high}")
            if width < MAX_SAMPLE_WIDTH:
                self.expect(value_width(low - 1) == width + 1, f"width of {low - 1}")
            if 0 < width < MAX_SAMPLE_WIDTH:
                self.expect(value_width(high + 1) == width + 1, f"width of {high + 1}")

        # Subblock 0 of a noisy reference carries one residual of each width
        for width in range(1, MAX_SAMPLE_WIDTH + 1):
            for residual in {-(1 << (width - 1)), (1 << (width - 1)) - 1} - {0, -256}:
                ref_rows = [bytearray(row) for row in self.random_rows()]
                ref_rows[2][4] = 0 if residual > 0 else 255
                rows = [bytearray(row) for row in ref_rows]
                rows[2][4] = ref_rows[2][4] + residual
                label = f"delta residual {residual}"
                mode, size, words = self.check_tile(rows, ref_rows, False, label)
                expected = WIDTH_CODE_BITS * 4 + 16 * value_width(residual)
                self.expect((mode, size) == (MODE_DELTA, expected), f"{label}: {mode}, {size} bits")
                self.expect(words and words[0] & 0xF == value_width(residual), f"{label}: width code")

    def minus_one_subblock(self):
        ref_rows = self.random_rows()
        ref_rows[1] = bytes([200] * BEAT_BYTES)
        rows = [bytearray(row) for row in ref_rows]
        rows[1][5] -= 1
        mode, size, words = self.check_tile(rows, ref_rows, False, "-1 only")
        # Subblock 2 sample 5 (U1 of row 1) is the only set sample bit
        expected = (1 << 8) | (1 << 17)
        self.expect((mode, size, words) == (MODE_DELTA, 32, [expected]),
                    f"-1 only: got {mode}, {size}, {[hex(w) for w in words]}")

    def skip_and_key(self):
        for rows in (self.random_rows(), self.flat_rows(128), self.flat_rows(0)):
            mode, size, words = self.check_tile(rows, rows, False, "all-zero delta")
            self.expect((mode, size, words) == (MODE_SKIP, 0, []), "all-zero delta: not skipped")
            mode, size, words = self.check_tile(rows, rows, True, "key copy")
            self.expect(mode in (MODE_INTRA, MODE_RAW), "key copy: skipped or delta")

        mode, size, words = self.check_tile(self.flat_rows(128), None, True, "flat key")
        self.expect((mode, size, words) == (MODE_INTRA, 16, [0]), "flat key: not a 16-bit intra")

    def ties(self):
        # Delta widths 8, 8, 8, 7 give 512 bits; intra costs 576
        ref_rows = self.flat_rows(128)
        rows = [bytearray(row) for row in ref_rows]
        rows[0][0] = 0
        rows[0][8] = 0
        rows[0][1] = 0
        rows[0][3] = 64
        mode, size, words = self.check_tile(rows, ref_rows, False, "delta 512")
        self.expect((mode, size, len(words)) == (MODE_DELTA, 512, 2), f"delta 512: {mode}, {size}")
        mode, size, words = self.check_tile(rows, None, True, "key 576")
        self.expect((mode, size) == (MODE_RAW, 512), f"key 576: {mode}, {size}")

        # Intra widths 8, 8, 8, 7 give 512 bits; the same tile also has delta 512
        rows = [bytearray(row) for row in ref_rows]
        for byte in range(BEAT_BYTES):
            rows[0][byte] = 0 if byte % 4 != 3 else 64
        for byte in (8, 10, 12, 14):
            rows[1][byte] = 0
        delta_size, _ = pack_subblocks(delta_residuals(rows, ref_rows))
        intra_size, _ = pack_subblocks(intra_residuals(rows))
        self.expect((delta_size, intra_size) == (512, 512), f"tie tile: {delta_size}, {intra_size}")
        mode, size, words = self.check_tile(rows, ref_rows, False, "delta-intra-raw tie")
        self.expect(mode == MODE_DELTA, f"delta-intra-raw tie: mode {mode}")
        mode, size, words = self.check_tile(rows, None, True, "intra-raw tie")
        self.expect(mode == MODE_INTRA, f"intra-raw tie: mode {mode}")

    # Frame cases

    def check_frame(self, lines, width, height, key, reference, label):
        coded = code_frame(lines, width, height, key, reference)
        tiles, strips, row_words = frame_geometry(width, height)
        self.expect(len(coded.header_rows) == strips, f"{label}: header rows")

        offset = 0
        for strip in range(strips):
            self.expect(len(coded.header_rows[strip]) == row_words, f"{label}: row length")
            for tile in range(tiles):
                header = coded.header_rows[strip][tile // 8] >> (32 * (tile % 8))
                fields = parse_header(header & 0xFFFFFFFF)
                mode = coded.modes[strip][tile]
                size = coded.sizes[strip][tile]
                self.expect(fields == (offset, size, mode), f"{label}: header {strip}.{tile}")
                if key:
                    self.expect(mode in (MODE_INTRA, MODE_RAW), f"{label}: key tile {strip}.{tile}")
                offset += -(-size // WORD_BITS)
            last_word = coded.header_rows[strip][-1]
            used = tiles - HEADERS_PER_WORD * (row_words - 1)
            self.expect(last_word >> (32 * used) == 0, f"{label}: unused slots of strip {strip}")
        self.expect(offset == len(coded.payload), f"{label}: payload length")

        try:
            decoded = decode_frame(coded.header_rows, coded.payload, width, height, reference)
        except ValueError as error:
            self.expect(False, f"{label}: {error}")
            return coded
        self.expect(decoded == lines, f"{label}: round trip")
        return coded

    def frames(self):
        for width, height in ((8, 4), (8, 12), (64, 8), (2008, 4), (2040, 8), (2048, 8)):
            key_lines = self.random_frame(width, height)
            self.check_frame(key_lines, width, height, True, None, f"key {width}x{height}")
            delta_lines = self.random_frame(width, height, key_lines)
            coded = self.check_frame(delta_lines, width, height, False, key_lines,
                                     f"delta {width}x{height}")
            used_modes = {mode for strip in coded.modes for mode in strip}
            if width >= 2008:
                self.expect(used_modes == {0, 1, 2, 3}, f"delta {width}x{height}: modes {used_modes}")

        # A flat key frame is one 16-bit intra word a tile
        width, height = 2040, 4
        lines = [bytes([128] * 2 * width)] * height
        coded = self.check_frame(lines, width, height, True, None, "flat key 2040")
        self.expect(len(coded.header_rows[0]) == 32, "flat key 2040: header row of 32 words")
        self.expect(len(coded.payload) == 255, "flat key 2040: 255 payload words")

        # Skipped tiles take the offset of the next coded tile
        reference = self.random_frame(64, 4)
        lines = [bytearray(line) for line in reference]
        lines[0][BEAT_BYTES * 3] ^= 1
        lines = [bytes(line) for line in lines]
        coded = self.check_frame(lines, 64, 4, False, reference, "one coded tile")
        self.expect(coded.modes[0] == [0, 0, 0, 1, 0, 0, 0, 0], f"one coded tile: {coded.modes[0]}")
        self.expect(coded.offsets[0] == [0, 0, 0, 0, 1, 1, 1, 1], f"one coded tile: {coded.offsets[0]}")

    def corrupt_image(self):
        width, height = 64, 4
        lines = self.random_frame(width, height)
        coded = code_frame(lines, width, height, True)
        headers = [list(row) for row in coded.header_rows]
        headers[0][0] ^= 1 << 2
        try:
            decode_frame(headers, coded.payload, width, height)
            self.expect(False, "corrupt size: not rejected")
        except ValueError:
            self.expect(True, "corrupt size")

    def run(self, tile_count):
        for name, step in (("random tiles", lambda: self.random_tiles(tile_count)),
                           ("widths 0 to 9", self.widths),
                           ("-1 only subblock", self.minus_one_subblock),
                           ("skip and key", self.skip_and_key),
                           ("ties at 512 bits", self.ties),
                           ("frames and header rows", self.frames),
                           ("corrupt image", self.corrupt_image)):
            before = self.failures
            step()
            print(f"{name:24s} {'ok' if self.failures == before else 'FAILED'}")
        print(f"{self.checks} checks, {self.failures} failed")
        return self.failures == 0


def main(argv):
    if len(argv) < 2 or argv[1] != "selftest":
        print("usage: fbc_model.py selftest [seed] [tiles]", file=sys.stderr)
        return 2
    seed = int(argv[2]) if len(argv) > 2 else 1
    tiles = int(argv[3]) if len(argv) > 3 else 5000
    return 0 if SelfTest(seed).run(tiles) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
