"""Reference model of caledonia_enc, byte for byte at the ports."""

from dataclasses import dataclass, field

HASH_HEADS = 32
WINDOW = 2048
MAX_DISTANCE = 2032
MAX_MATCH = 258
MAX_PIXELS = 512
MIN_COMPRESSED = 12
ZLIB_HEADER = bytes([0x38, 0x11])
SYNC_FLUSH_TAIL = bytes([0x00, 0x00, 0xFF, 0xFF])

FILL = 0
BITMAP = 1
PALETTE = 2
GRADIENT = 3
COPY = 4
ENCODING_NAMES = ("fill", "bitmap", "palette", "gradient", "copy")
USUAL_STREAM = {COPY: 0, BITMAP: 1, PALETTE: 2, GRADIENT: 3}
FILTER_ID = {BITMAP: 1, PALETTE: 1, GRADIENT: 2}

RECTANGLE_HEADER = 0x1
CONFIG_HEADER = 0x2

ENABLE = 0x00
PALETTE_LIMIT = 0x01
GRADIENT_WIDTH = 0x02
STREAM_RESET = 0x03


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def tpixel(color):
    return bytes([(color >> 16) & 0xFF, (color >> 8) & 0xFF, color & 0xFF])


# Configuration

@dataclass
class Config:
    enable: int = 0xF
    palette_limit: int = 64
    gradient_width: int = 96

    def write(self, address, value):
        """Apply one register write. Returns the stream reset bits it asks for."""
        if address == ENABLE:
            self.enable = value & 0xF
        elif address == PALETTE_LIMIT:
            self.palette_limit = min(max(value & 0x7F, 2), 64)
        elif address == GRADIENT_WIDTH:
            self.gradient_width = min(value & 0x3FF, 96)
        elif address == STREAM_RESET:
            return value & 0xF
        return 0

    def copy(self):
        return Config(self.enable, self.palette_limit, self.gradient_width)


# Input parsing

@dataclass
class RectangleInput:
    width: int
    height: int
    pixels: list


@dataclass
class RegisterWrite:
    address: int
    value: int


def parse(words):
    """Yield the rectangles and register writes of an input word stream, in order.

    Dropped headers yield nothing. A rectangle cut off by the end of the words is not yielded.
    """
    stream = iter(words)
    for header in stream:
        kind = (header >> 28) & 0xF
        if kind == RECTANGLE_HEADER:
            height = (header >> 16) & 0x3FF
            width = header & 0x3FF
            count = width * height
            if count == 0 or count > MAX_PIXELS:
                continue
            pixels = []
            for word in stream:
                pixels.append(word & 0xFFFFFF)
                if len(pixels) == count:
                    break
            if len(pixels) == count:
                yield RectangleInput(width, height, pixels)
        elif kind == CONFIG_HEADER:
            for _, word in zip(range(header & 0xF), stream):
                yield RegisterWrite((word >> 24) & 0xFF, word & 0xFFFFFF)


# Color counting

def color_hash(color):
    red = (color >> 16) & 0xFF
    green = (color >> 8) & 0xFF
    blue = color & 0xFF
    return red ^ rotl8(green, 3) ^ rotl8(blue, 6)


def count_colors(pixels, limit):
    """Return (palette, stop) where palette lists the colors in order of first appearance.

    stop is None when counting ran to the end, else "overflow" or "limit", and palette then
    holds the colors counted before the stop.
    """
    table = [None] * 256
    palette = []
    for color in pixels:
        base = color_hash(color)
        for probe in range(4):
            entry = (base + probe) & 0xFF
            if table[entry] is None or table[entry] == color:
                break
        else:
            return palette, "overflow"
        if table[entry] == color:
            continue
        if len(palette) == limit:
            return palette, "limit"
        table[entry] = color
        palette.append(color)
    return palette, None


def choose_encoding(colors, stopped, width, config):
    enable = config.enable
    if not stopped:
        if colors == 1 and enable & 1:
            return FILL
        if colors == 2 and enable & 2:
            return BITMAP
        if 3 <= colors <= config.palette_limit and enable & 4:
            return PALETTE
    if enable & 8 and width <= config.gradient_width:
        return GRADIENT
    return COPY


# Filters

def filter_copy(pixels):
    return b"".join(tpixel(color) for color in pixels)


def filter_palette(pixels, palette):
    index = {color: position for position, color in enumerate(palette)}
    return bytes(index[color] for color in pixels)


def filter_bitmap(pixels, palette, width, height):
    data = bytearray()
    for row in range(height):
        line = pixels[row * width:(row + 1) * width]
        for start in range(0, width, 8):
            byte = 0
            for bit, color in enumerate(line[start:start + 8]):
                if color == palette[1]:
                    byte |= 0x80 >> bit
            data.append(byte)
    return bytes(data)


def filter_gradient(pixels, width, height):
    data = bytearray()
    for row in range(height):
        for column in range(width):
            here = pixels[row * width + column]
            left = pixels[row * width + column - 1] if column > 0 else 0
            above = pixels[(row - 1) * width + column] if row > 0 else 0
            corner = pixels[(row - 1) * width + column - 1] if row > 0 and column > 0 else 0
            for shift in (16, 8, 0):
                prediction = ((left >> shift) & 0xFF) + ((above >> shift) & 0xFF) - ((corner >> shift) & 0xFF)
                prediction = min(max(prediction, 0), 255)
                data.append((((here >> shift) & 0xFF) - prediction) & 0xFF)
    return bytes(data)


def filter_pixels(encoding, pixels, width, height, palette):
    if encoding == COPY:
        return filter_copy(pixels)
    if encoding == GRADIENT:
        return filter_gradient(pixels, width, height)
    if encoding == PALETTE:
        return filter_palette(pixels, palette)
    if encoding == BITMAP:
        return filter_bitmap(pixels, palette, width, height)
    return b""


# Fixed Huffman coding (RFC 1951, 3.2.5 and 3.2.6)

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fixed_code(symbol):
    """Return (code, length) of a literal/length symbol, code bits reversed for LSB-first packing."""
    if symbol < 144:
        code, length = 0x30 + symbol, 8
    elif symbol < 256:
        code, length = 0x190 + symbol - 144, 9
    elif symbol < 280:
        code, length = symbol - 256, 7
    else:
        code, length = 0xC0 + symbol - 280, 8
    return reverse_bits(code, length), length


FIXED_CODES = [fixed_code(symbol) for symbol in range(288)]


def length_symbol(length):
    for code in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[code]:
            return code, length - LENGTH_BASE[code]
    raise ValueError(length)


def distance_symbol(distance):
    for code in range(len(DISTANCE_BASE) - 1, -1, -1):
        if distance >= DISTANCE_BASE[code]:
            return code, distance - DISTANCE_BASE[code]
    raise ValueError(distance)


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0

    def write(self, value, width):
        self.accumulator |= value << self.count
        self.count += width
        while self.count >= 8:
            self.data.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def align(self):
        if self.count:
            self.write(0, 8 - self.count)

    def write_bytes(self, data):
        assert self.count == 0
        self.data += data


def encode_tokens(tokens, writer):
    for token in tokens:
        if isinstance(token, int):
            writer.write(*FIXED_CODES[token])
            continue
        length, distance = token
        code, extra = length_symbol(length)
        writer.write(*FIXED_CODES[257 + code])
        writer.write(extra, LENGTH_EXTRA[code])
        code, extra = distance_symbol(distance)
        writer.write(reverse_bits(code, 5), 5)
        writer.write(extra, DISTANCE_EXTRA[code])
    writer.write(*FIXED_CODES[256])


# Deflate stream

def head_index(first, second, third, hash_heads):
    shift = hash_heads.bit_length() - 1
    value = first ^ rotl8(second, 3) ^ rotl8(third, 6)
    return (value ^ (value >> shift)) % hash_heads


class DeflateStream:
    """One zlib stream: its 2 KB history, hash heads and byte count since the last reset."""

    def __init__(self, hash_heads=HASH_HEADS):
        assert hash_heads & (hash_heads - 1) == 0
        self.hash_heads = hash_heads
        self.reset()

    def reset(self):
        self.window = bytearray(WINDOW)
        self.heads = [None] * self.hash_heads
        self.count = 0

    def tokenize(self, data, runs=None):
        """Run the token procedure over one rectangle. Literals are ints, matches (length, distance).

        When runs is a list, every candidate tried is appended to it as (index of its first
        byte, bytes matched, distance).
        """
        window = self.window
        heads = self.heads
        hash_heads = self.hash_heads
        n = len(data)
        tokens = []
        length = 0
        distance = 0
        for i, byte in enumerate(data):
            total = self.count + i
            position = total % WINDOW
            head = None
            if i <= n - 3:
                head = head_index(byte, data[i + 1], data[i + 2], hash_heads)
            if length == 0:
                candidate = None
                if head is not None and heads[head] is not None:
                    candidate = (position - heads[head]) % WINDOW
                    if candidate < 1 or candidate > min(MAX_DISTANCE, total):
                        candidate = None
                if head is not None:
                    heads[head] = position
                if candidate is not None and window[(position - candidate) % WINDOW] == byte:
                    length = 1
                    distance = candidate
                else:
                    tokens.append(byte)
                    if candidate is not None and runs is not None:
                        runs.append((i, 0, candidate))
            else:
                if head is not None:
                    heads[head] = position
                if window[(position - distance) % WINDOW] == byte:
                    length += 1
                    if length == MAX_MATCH:
                        tokens.append((MAX_MATCH, distance))
                        length = 0
                        if runs is not None:
                            runs.append((i + 1 - MAX_MATCH, MAX_MATCH, distance))
                else:
                    if runs is not None:
                        runs.append((i - length, length, distance))
                    if length >= 3:
                        tokens.append((length, distance))
                    else:
                        tokens.extend(data[i - length:i])
                    tokens.append(byte)
                    length = 0
            window[position] = byte
        if length and runs is not None:
            runs.append((n - length, length, distance))
        if length >= 3:
            tokens.append((length, distance))
        else:
            tokens.extend(data[n - length:n])
        self.count += n
        return tokens

    def compress(self, data, take_reset, runs=None):
        """Return (compressed bytes, tokens) for one rectangle's filtered data."""
        writer = BitWriter()
        if take_reset:
            self.reset()
            writer.write_bytes(ZLIB_HEADER)
        tokens = self.tokenize(data, runs)

        # fixed Huffman block, BFINAL 0, BTYPE 01
        writer.write(0, 1)
        writer.write(1, 2)
        encode_tokens(tokens, writer)

        # sync flush
        writer.write(0, 3)
        writer.align()
        writer.write_bytes(SYNC_FLUSH_TAIL)
        return bytes(writer.data), tokens


# Packets

def compact_length(length):
    data = bytearray()
    while True:
        group = length & 0x7F
        length >>= 7
        if length:
            data.append(group | 0x80)
        else:
            data.append(group)
            return bytes(data)


@dataclass
class Rectangle:
    width: int
    height: int
    pixels: list
    config: Config
    palette: list
    stop: object
    encoding: int
    stream: object = None
    reset: bool = False
    filtered: bytes = b""
    compressed: object = None
    tokens: list = field(default_factory=list)
    runs: object = None
    packet: bytes = b""


def make_packet(rect):
    if rect.encoding == FILL:
        return bytes([0x80]) + tpixel(rect.palette[0])
    control = rect.stream << 4
    if rect.reset:
        control |= 1 << rect.stream
    packet = bytearray()
    if rect.encoding in FILTER_ID:
        control |= 0x40
        packet.append(FILTER_ID[rect.encoding])
    if rect.encoding in (BITMAP, PALETTE):
        packet.append(len(rect.palette) - 1)
        for color in rect.palette:
            packet += tpixel(color)
    if rect.compressed is not None:
        packet += compact_length(len(rect.compressed))
        packet += rect.compressed
    else:
        packet += rect.filtered
    return bytes([control]) + bytes(packet)


# Block

class Encoder:
    """The block from a reset: default configuration, or the one given, and fresh streams."""

    def __init__(self, config=None, hash_heads=HASH_HEADS, trace=False):
        self.config = config.copy() if config else Config()
        self.trace = trace
        self.streams = [DeflateStream(hash_heads) for _ in range(4)]
        self.stream_pending = 0xF
        self.previous_stream = None
        self.rectangles = []

    def run(self, words):
        packets = []
        for item in parse(words):
            if isinstance(item, RegisterWrite):
                self.stream_pending |= self.config.write(item.address, item.value)
            else:
                packets.append(self.encode_rectangle(item).packet)
        return packets

    def encode_rectangle(self, item):
        config = self.config.copy()
        palette, stop = count_colors(item.pixels, config.palette_limit)
        encoding = choose_encoding(len(palette), stop is not None, item.width, config)
        rect = Rectangle(item.width, item.height, item.pixels, config, palette, stop, encoding)

        if encoding != FILL:
            usual = USUAL_STREAM[encoding]
            if usual == self.previous_stream:
                rect.stream = 1 if usual == 0 else 0
            else:
                rect.stream = usual
            rect.filtered = filter_pixels(encoding, item.pixels, item.width, item.height, palette)
            if len(rect.filtered) >= MIN_COMPRESSED:
                rect.reset = bool(self.stream_pending >> rect.stream & 1)
                self.stream_pending &= ~(1 << rect.stream)
                stream = self.streams[rect.stream]
                rect.runs = [] if self.trace else None
                rect.compressed, rect.tokens = stream.compress(rect.filtered, rect.reset, rect.runs)
        self.previous_stream = rect.stream

        rect.packet = make_packet(rect)
        self.rectangles.append(rect)
        return rect


def encode(words, config=None, hash_heads=HASH_HEADS):
    """Packets (bytes) for an input word stream, from a reset."""
    return Encoder(config, hash_heads).run(words)
