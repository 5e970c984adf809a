import filecmp
import random
import sys
import tempfile
import unittest
import zlib
from contextlib import redirect_stdout
from io import StringIO
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import generate_cases  # noqa: E402
from model import tight_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["encodings", "streams", "incompressible", "workload", "calibration", "overlap", "random_1",
              "random_2", "reset_core.p1", "reset_core.p2", "reset_out.p1", "reset_out.p2"]


# Input words

def rectangle(width, height, pixels):
    return [0x10000000 | (height << 16) | width] + list(pixels)


def config(*writes):
    return [0x20000000 | len(writes)] + [(address << 24) | value for address, value in writes]


def rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue


def run(words, start=None, hash_heads=model.HASH_HEADS):
    encoder = model.Encoder(start, hash_heads, trace=True)
    packets = encoder.run(words)
    assert [rect.packet for rect in encoder.rectangles] == packets
    return encoder.rectangles


def same_hash(target, count):
    colors = []
    for green in range(count):
        blue = 0x11 * (green + 1)
        colors.append(rgb(target ^ model.rotl8(green, 3) ^ model.rotl8(blue, 6), green, blue))
    assert {model.color_hash(color) for color in colors} == {target}
    return colors


def noise(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(24) for _ in range(count)]


def read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    if values[0] != len(values) - 1:
        raise ValueError(f"{path.name}: count {values[0]} for {len(values) - 1} entries")
    return values[1:]


def read_compact(data, position):
    length = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        length |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return length, position


def split_packet(packet, width, height):
    """Packet fields read from the bytes alone, given the rectangle size from its header."""
    control = packet[0]
    if control == 0x80:
        return {"fill": packet[1:]}
    fields = {"stream": (control >> 4) & 3, "resets": control & 0xF, "palette": []}
    position = 1
    filtered_length = 3 * width * height
    if control & 0x40:
        filter_id = packet[1]
        position = 2
        if filter_id == 1:
            count = packet[2] + 1
            fields["palette"] = [packet[3 + 3 * k:6 + 3 * k] for k in range(count)]
            position = 3 + 3 * count
            filtered_length = height * ((width + 7) // 8) if count == 2 else width * height
    if filtered_length >= 12:
        length, position = read_compact(packet, position)
        fields["compressed"] = packet[position:]
        if len(fields["compressed"]) != length:
            raise ValueError("compact length does not match the data")
    else:
        fields["stored"] = packet[position:]
    return fields


class DecodedStreams:
    """zlib decoders for the four streams, each restarted at a reset."""

    def __init__(self, test):
        self.test = test
        self.decoders = [None] * 4

    def check(self, rect, packet):
        fields = split_packet(packet, rect.width, rect.height)
        if "fill" in fields:
            self.test.assertEqual(fields["fill"], model.tpixel(rect.pixels[0]))
            return
        stream = fields["stream"]
        if "stored" in fields:
            self.test.assertEqual(fields["resets"], 0)
            self.test.assertEqual(fields["stored"], rect.filtered)
            return
        if fields["resets"]:
            self.test.assertEqual(fields["resets"], 1 << stream)
            self.test.assertEqual(fields["compressed"][:2], b"\x38\x11")
            self.decoders[stream] = zlib.decompressobj()
        self.test.assertIsNotNone(self.decoders[stream], "stream used before its first reset")
        self.test.assertEqual(self.decoders[stream].decompress(fields["compressed"]), rect.filtered)


def packets_from_entries(entries):
    packets = []
    current = bytearray()
    for entry in entries:
        if entry >> 9:
            raise ValueError(f"output entry {entry:#x} has bits above 8")
        current.append(entry & 0xFF)
        if entry & 0x100:
            packets.append(bytes(current))
            current = bytearray()
    if current:
        raise ValueError("last packet has no end")
    return packets


class CaseFiles(unittest.TestCase):
    def test_every_case_decodes_with_zlib(self):
        missing = [name for name in CASE_NAMES if not (CASES / f"{name}.in.hex").exists()]
        self.assertEqual(missing, [])
        end_config = {}
        for name in CASE_NAMES:
            with self.subTest(case=name):
                words = read_hex(CASES / f"{name}.in.hex")
                packets = packets_from_entries(read_hex(CASES / f"{name}.out.hex"))
                start = end_config.get("reset_out") if name == "reset_out.p2" else None
                encoder = model.Encoder(start)
                self.assertEqual(encoder.run(words), packets)
                end_config[name.split(".")[0]] = encoder.config
                streams = DecodedStreams(self)
                for rect, packet in zip(encoder.rectangles, packets):
                    streams.check(rect, packet)

    def test_other_hash_head_counts_decode(self):
        words = read_hex(CASES / "random_1.in.hex")
        for hash_heads in (64, 128):
            streams = DecodedStreams(self)
            for rect in run(words, hash_heads=hash_heads):
                streams.check(rect, rect.packet)

    def test_calibration_sends_literals_only(self):
        rects = run(read_hex(CASES / "calibration.in.hex"))
        calibration = len(generate_cases.CALIBRATION_PLAN) * (generate_cases.CALIBRATION_ROUNDS + 1)
        self.assertEqual({rect.stream for rect in rects[:calibration]}, {0, 1, 2, 3})
        for rect in rects[:calibration]:
            self.assertTrue(all(isinstance(token, int) for token in rect.tokens))
            self.assertTrue(all(length == 0 for _, length, _ in rect.runs))
        self.assertEqual(len(rects), calibration + len(generate_cases.MEASURED_PLAN))
        for rect in rects[calibration:]:
            self.assertTrue(any(isinstance(token, tuple) for token in rect.tokens))

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as directory:
            with redirect_stdout(StringIO()):
                generate_cases.generate(directory)
            generated = sorted(path.name for path in Path(directory).iterdir())
            committed = sorted(path.name for path in CASES.iterdir())
            self.assertEqual(generated, committed)
            match, mismatch, errors = filecmp.cmpfiles(directory, CASES, generated, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


class Packets(unittest.TestCase):
    def test_fill_example(self):
        rects = run(rectangle(16, 16, [0x102030] * 256))
        self.assertEqual(rects[0].packet, bytes([0x80, 0x10, 0x20, 0x30]))

    def test_copy_compressed_by_hand(self):
        # literal 0, then match (11, 1), fixed codes, end of block, sync flush
        rects = run(config((model.ENABLE, 0)) + rectangle(4, 1, [0] * 4))
        self.assertEqual(rects[0].tokens, [0, (11, 1)])
        self.assertEqual(rects[0].packet.hex(), "010b381162400200000000ffff")

    def test_copy_stored(self):
        rects = run(config((model.ENABLE, 0)) + rectangle(1, 1, [0xABCDEF]) + rectangle(3, 1, [0x010203] * 3))
        self.assertEqual(rects[0].packet, bytes([0x00, 0xAB, 0xCD, 0xEF]))
        self.assertEqual(rects[1].packet, bytes([0x10]) + bytes([1, 2, 3]) * 3)

    def test_bitmap_stored(self):
        a, b = 0x112233, 0x445566
        rects = run(rectangle(3, 2, [a, b, a, b, b, a]))
        self.assertEqual(rects[0].packet.hex(), "50" "01" "01" "112233" "445566" "40" "c0")

    def test_bitmap_row_padding(self):
        a, b = 0x000000, 0xFFFFFF
        pixels = [a] * 8 + [b] + [a] + [b] * 8
        rects = run(rectangle(9, 2, pixels))
        self.assertEqual(rects[0].filtered, bytes([0x00, 0x80, 0x7F, 0x80]))

    def test_indexed_stored(self):
        colors = [0x0000FF, 0x00FF00, 0xFF0000]
        rects = run(rectangle(5, 1, [colors[1], colors[0], colors[2], colors[0], colors[1]]))
        self.assertEqual(rects[0].packet.hex(), "60" "01" "02" "00ff00" "0000ff" "ff0000" "0001020100")

    def test_gradient_stored(self):
        rects = run(config((model.ENABLE, 0x8)) + rectangle(2, 1, [rgb(10, 20, 30), rgb(15, 10, 250)]))
        self.assertEqual(rects[0].packet.hex(), "70" "02" "0a141e" "05f6dc")

    def test_gradient_clamps_prediction(self):
        high = model.filter_gradient([rgb(0, 0, 0), rgb(250, 0, 0), rgb(250, 0, 0), rgb(10, 0, 0)], 2, 2)
        low = model.filter_gradient([rgb(250, 0, 0), rgb(0, 0, 0), rgb(0, 0, 0), rgb(10, 0, 0)], 2, 2)
        self.assertEqual(high[9:], bytes([11, 0, 0]))
        self.assertEqual(low[9:], bytes([10, 0, 0]))

    def test_compact_length(self):
        self.assertEqual(model.compact_length(12), bytes([12]))
        self.assertEqual(model.compact_length(127), bytes([0x7F]))
        self.assertEqual(model.compact_length(128), bytes([0x80, 0x01]))
        self.assertEqual(model.compact_length(1736), bytes([0xC8, 0x0D]))

        # short packet with one length byte, long one with two
        short = run(config((model.ENABLE, 0)) + rectangle(4, 1, [0] * 4))[0]
        long = run(rectangle(128, 4, noise(5, 512)))[0]
        self.assertEqual(short.packet[1], len(short.compressed))
        self.assertGreater(len(long.compressed), 1536)
        self.assertEqual(read_compact(long.packet, 1), (len(long.compressed), 3))


class Input(unittest.TestCase):
    def test_malformed_headers(self):
        words = []
        for width, height in [(0, 5), (5, 0), (513, 1), (23, 23), (1023, 1023)]:
            words += [0x10000000 | (height << 16) | width, 0x00000001, 0x0FFFFFFF]
        words += [0x30000000, 0xF1234567, 0x00000000, 0x20000000]
        words += rectangle(1, 1, [0x123456])
        rects = run(words)
        self.assertEqual([rect.packet for rect in rects], [bytes([0x80, 0x12, 0x34, 0x56])])

    def test_unknown_register_is_counted(self):
        words = config((0x05, 0x0), (model.ENABLE, 0x0)) + rectangle(4, 4, [0x123456] * 16)
        self.assertEqual(run(words)[0].encoding, model.COPY)

    def test_ignored_bits(self):
        words = [0x1C00FC00 | (1 << 16) | 1, 0xFF123456, 0x2FFFFFF1, 0x00FFFFF0]
        words += rectangle(1, 1, [0x1F654321])
        rects = run(words)
        self.assertEqual(rects[0].packet, bytes([0x80, 0x12, 0x34, 0x56]))
        self.assertEqual(rects[1].encoding, model.COPY)
        self.assertEqual(rects[1].packet, bytes([0x00, 0x65, 0x43, 0x21]))

    def test_configuration_applies_from_next_header(self):
        two = [0x000000, 0xFFFFFF] * 8
        words = rectangle(4, 4, two) + config((model.ENABLE, 0xD), (model.ENABLE, 0x0)) + rectangle(4, 4, two)
        self.assertEqual([rect.encoding for rect in run(words)], [model.BITMAP, model.COPY])

    def test_palette_limit_clamps(self):
        def encodings(limit, counts):
            words = config((model.PALETTE_LIMIT, limit))
            for count in counts:
                words += rectangle(100, 1, [rgb(k % count, 7, 9) for k in range(100)])
            return [rect.encoding for rect in run(words)]

        for limit in (0, 1, 2, 128):
            self.assertEqual(encodings(limit, [2, 3]), [model.BITMAP, model.COPY], limit)
        self.assertEqual(encodings(3, [3, 4]), [model.PALETTE, model.COPY])
        for limit in (64, 65, 127, 0xFFFFFF):
            self.assertEqual(encodings(limit, [64, 65]), [model.PALETTE, model.COPY], limit)
        self.assertEqual(encodings(0x41, [64, 65]), [model.PALETTE, model.COPY])

    def test_gradient_width_clamps(self):
        def encodings(limit, widths):
            words = config((model.GRADIENT_WIDTH, limit))
            if limit == 0:
                words += config((model.ENABLE, 0x8))
            for width in widths:
                words += rectangle(width, 5, noise(width, width * 5))
            return [rect.encoding for rect in run(words)]

        self.assertEqual(encodings(128, [96, 97]), [model.GRADIENT, model.COPY])
        self.assertEqual(encodings(1023, [96, 97]), [model.GRADIENT, model.COPY])
        self.assertEqual(encodings(50, [50, 51]), [model.GRADIENT, model.COPY])
        self.assertEqual(encodings(0x400 + 50, [50, 51]), [model.GRADIENT, model.COPY])
        self.assertEqual(encodings(0, [1, 2]), [model.COPY, model.COPY])


class Colors(unittest.TestCase):
    def test_probe_overflow(self):
        for target in (0x00, 0x7C, 0xFE, 0xFF):
            four = same_hash(target, 4)
            five = same_hash(target, 5)
            self.assertEqual(model.count_colors(four * 3, 64), (four, None))
            self.assertEqual(model.count_colors(five, 64), (four, "overflow"))
            rects = run(rectangle(10, 1, five * 2))
            self.assertEqual(rects[0].encoding, model.GRADIENT)

    def test_probe_chain_across_hashes(self):
        # two colors of hash 0x40 push a color of hash 0x41 to entry 0x42, so two more of 0x40 overflow
        first = same_hash(0x40, 4)
        other = same_hash(0x41, 1)
        self.assertEqual(model.count_colors(first[:2] + other + first[2:3], 64)[1], None)
        self.assertEqual(model.count_colors(first[:2] + other + first[2:4], 64)[1], "overflow")

    def test_ramp_overflows_before_limit(self):
        palette, stop = model.count_colors(generate_cases.overflow_ramp(), 64)
        self.assertEqual((len(palette), stop), (63, "overflow"))

    def test_palette_order_is_first_appearance(self):
        colors = [0x0000FF, 0x00FF00, 0xFF0000, 0xFFFFFF]
        pixels = [colors[2], colors[2], colors[0], colors[3], colors[1], colors[0]] * 2
        rects = run(rectangle(12, 1, pixels))
        self.assertEqual(rects[0].palette, [colors[2], colors[0], colors[3], colors[1]])
        self.assertEqual(rects[0].filtered, bytes([0, 0, 1, 2, 3, 1] * 2))


class Streams(unittest.TestCase):
    def test_assignment_rule(self):
        copy = rectangle(128, 1, noise(1, 128))
        bitmap = rectangle(16, 2, [0x000000, 0xFFFFFF] * 16)
        indexed = rectangle(16, 2, [0x000000, 0xFFFFFF, 0x808080, 0x404040] * 8)
        gradient = rectangle(20, 5, noise(2, 100))
        fill = rectangle(4, 4, [0x555555] * 16)
        stored = rectangle(2, 1, noise(3, 2))
        sequence = (copy + copy + copy + bitmap + bitmap + indexed + indexed + gradient + gradient
                    + copy + fill + copy + fill + bitmap + gradient + indexed + gradient + copy + fill + copy)
        streams = [rect.stream for rect in run(sequence)]
        self.assertEqual(streams, [0, 1, 0, 1, 0, 2, 0, 3, 0, 1, None, 0, None, 1, 3, 2, 3, 0, None, 0])

        words = config((model.ENABLE, 0x0)) + copy + stored + copy + stored + stored
        rects = run(words)
        self.assertEqual([rect.stream for rect in rects], [0, 1, 0, 1, 0])
        self.assertEqual([rect.compressed is None for rect in rects], [False, True, False, True, True])

    def test_reset_after_last_pixel(self):
        copy = rectangle(128, 1, noise(4, 128))
        indexed = rectangle(16, 2, [0x000000, 0xFFFFFF, 0x808080, 0x404040] * 8)
        small = rectangle(3, 1, noise(5, 3))
        words = (copy + indexed + copy + config((model.STREAM_RESET, 0x1)) + indexed
                 + config((model.ENABLE, 0x0)) + small + config((model.ENABLE, 0xF))
                 + indexed + copy + indexed + copy)
        rects = run(words)
        self.assertEqual([rect.stream for rect in rects], [0, 2, 0, 2, 0, 2, 0, 2, 0])
        self.assertEqual([rect.reset for rect in rects], [True, True, False, False, False, False, True, False, False])
        self.assertIsNone(rects[4].compressed)
        self.assertEqual(rects[4].packet[0], 0x00)
        self.assertEqual(rects[6].packet[0], 0x01)
        self.assertEqual(rects[2].packet[0], 0x00)
        streams = DecodedStreams(self)
        for rect in rects:
            streams.check(rect, rect.packet)

    def test_repeated_request_adds_nothing(self):
        indexed = rectangle(16, 2, [0x000000, 0xFFFFFF, 0x808080, 0x404040] * 8)
        fill = rectangle(1, 1, [0])
        words = indexed + config((model.STREAM_RESET, 0x4)) + config((model.STREAM_RESET, 0x5))
        words += fill + indexed + fill + indexed
        rects = run(words)
        self.assertEqual([rect.reset for rect in rects], [True, False, True, False, False])

    def test_reset_clears_history(self):
        indexed = rectangle(16, 2, [0x000000, 0xFFFFFF, 0x808080, 0x404040] * 8)
        fill = rectangle(1, 1, [0])
        rects = run(indexed + fill + indexed + config((model.STREAM_RESET, 0x4)) + fill + indexed)
        self.assertEqual(rects[2].tokens, [(32, 4)])
        self.assertEqual(rects[4].tokens, [0, 1, 2, 3, (28, 4)])


class Tokens(unittest.TestCase):
    def test_match_cap(self):
        stream = model.DeflateStream()
        stream.reset()
        tokens = stream.tokenize(bytes(300))
        self.assertEqual(tokens, [0, (258, 1), (41, 1)])
        self.assertEqual(zlib.decompressobj().decompress(stream.compress(bytes(300), True)[0]), bytes(300))

    def test_ending_byte_is_a_literal(self):
        data = b"abcdabcX" + b"cdabcdZZ"
        tokens = model.DeflateStream().tokenize(data)
        self.assertEqual(tokens[:4], [0x61, 0x62, 0x63, 0x64])
        self.assertIn((3, 4), tokens)
        self.assertEqual(tokens[tokens.index((3, 4)) + 1], ord("X"))

    def test_early_failures_are_literals(self):
        # 0x61 0x62 0x63 and 0x61 0x62 0x2B share a head, the candidate fails after two bytes
        first = bytes([0x61, 0x62, 0x63])
        heads = model.HASH_HEADS
        target = model.head_index(*first, heads)
        third = next(value for value in range(256)
                     if value != 0x63 and model.head_index(0x61, 0x62, value, heads) == target)
        data = first + bytes([0x61, 0x62, third, 0x70, 0x71])
        runs = []
        stream = model.DeflateStream()
        tokens = stream.tokenize(data, runs)
        self.assertEqual(tokens, list(data))
        self.assertIn((3, 2, 3), runs)

    def window_edge(self, distance):
        """Candidates tried at a trigram seen at stream position 0 and again at distance, with
        zero bytes between."""
        stream = model.DeflateStream()
        head = bytes([0xA1, 0xB2, 0xC3])
        data = head + bytes(distance - 4) + bytes([0x55]) + head + bytes(3)
        target = model.head_index(*head, model.HASH_HEADS)
        self.assertFalse(any(model.head_index(*data[k:k + 3], model.HASH_HEADS) == target for k in range(1, distance)))
        runs = []
        stream.tokenize(data[:1500])
        tokens = stream.tokenize(data[1500:], runs)
        return [(length, candidate) for start, length, candidate in runs if start == distance - 1500], tokens

    def test_distance_limit(self):
        self.assertEqual(self.window_edge(2031)[0], [(6, 2031)])
        runs, tokens = self.window_edge(2032)
        self.assertEqual(runs, [(6, 2032)])
        self.assertIn((6, 2032), tokens)
        self.assertEqual(self.window_edge(2033)[0], [])
        self.assertEqual(self.window_edge(2048)[0], [])

        # a head 2049 bytes back aliases to distance 1, and the compare fails
        self.assertEqual(self.window_edge(2049)[0], [(0, 1)])

    def test_reset_clears_heads(self):
        # Without the clear, the head of 0xA1 0xB2 0xC3 left at position 5 would offer a
        # candidate at 40 - 5 in the new stream, where 0xA1 0xB2 0x44 sits.
        head = bytes([0xA1, 0xB2, 0xC3])
        old = bytes(5) + head + bytes(4)
        new = bytes([0x11] * 5) + bytes([0xA1, 0xB2, 0x44]) + bytes([0x11] * 31 + [0x55]) + head + bytes([0x11] * 3)
        target = model.head_index(*head, model.HASH_HEADS)
        self.assertEqual([k for k in range(len(old) - 2) if model.head_index(*old[k:k + 3], model.HASH_HEADS) == target], [5])
        self.assertFalse(any(model.head_index(*new[k:k + 3], model.HASH_HEADS) == target for k in range(40)))
        stream = model.DeflateStream()
        stream.compress(old, True)
        runs = []
        stream.compress(new, True, runs)
        self.assertEqual([run for run in runs if run[0] == 40], [])

    def test_stored_rectangle_leaves_stream(self):
        words = config((model.ENABLE, 0x1)) + rectangle(8, 1, noise(6, 8))
        words += rectangle(1, 1, [0]) + rectangle(3, 1, noise(6, 3)) + rectangle(1, 1, [0]) + rectangle(8, 1, noise(6, 8))
        rects = run(words)
        self.assertIsNone(rects[2].compressed)
        self.assertEqual(rects[4].stream, 0)
        matches = [token for token in rects[4].tokens if isinstance(token, tuple)]
        self.assertTrue(matches)
        self.assertTrue(all(distance == 24 for _, distance in matches))


if __name__ == "__main__":
    unittest.main()
