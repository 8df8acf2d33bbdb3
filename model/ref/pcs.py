from dataclasses import dataclass, field

from .framer import preamble
from .rs import rs_parity

# BLOCK TYPES
START_TYPE = 0x78
IDLE_TYPE = 0x1E
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
PARITY_HEADERS = (0b00, 0b11, 0b11, 0b00)
DATA_BLOCKS = 27
PARITY_BLOCKS = 4
SLOTS = DATA_BLOCKS + PARITY_BLOCKS
PAD_BITS = 29
PAYLOAD_MASK = (1 << 64) - 1


def _control(payload_bytes):
    return (int.from_bytes(bytes(payload_bytes), "little") << 2) | 0b01


def data_block(eight_bytes):
    assert len(eight_bytes) == 8
    return (int.from_bytes(bytes(eight_bytes), "little") << 2) | 0b10


def start_block(llid):
    return _control(bytes([START_TYPE]) + preamble(llid))


def terminate_block(tail):
    assert len(tail) < 8
    return _control(bytes([TERMINATE_TYPES[len(tail)]]) + bytes(tail) + bytes(7 - len(tail)))


def idle_block():
    return _control(bytes([IDLE_TYPE]) + bytes(7))


def parity_block(index, parity_bits):
    return (parity_bits << 2) | PARITY_HEADERS[index]


def gap_idles(tail_bytes):
    return 1 if tail_bytes <= 3 else 2


def frame_blocks(line_bytes, llid):
    """Start, data and terminate blocks of one frame (DA to FCS on the line)."""
    blocks = [start_block(llid)]
    full = len(line_bytes) // 8
    for index in range(full):
        blocks.append(data_block(line_bytes[8 * index:8 * index + 8]))
    blocks.append(terminate_block(line_bytes[8 * full:]))
    return blocks


# SCRAMBLER x^58 + x^39 + 1
class Scrambler:
    def __init__(self):
        self.state = (1 << 58) - 1

    def payload(self, value):
        out = 0
        for bit_index in range(64):
            bit = ((value >> bit_index) & 1) ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            self.state = ((self.state << 1) | bit) & ((1 << 58) - 1)
            out |= bit << bit_index
        return out

    def block(self, value):
        return (self.payload(value >> 2) << 2) | (value & 3)


class Descrambler:
    def __init__(self):
        self.state = (1 << 58) - 1

    def payload(self, value):
        out = 0
        for bit_index in range(64):
            bit = (value >> bit_index) & 1
            out |= (bit ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)) << bit_index
            self.state = ((self.state << 1) | bit) & ((1 << 58) - 1)
        return out

    def block(self, value):
        return (self.payload(value >> 2) << 2) | (value & 3)


# RS(255,223) OVER 27 BLOCKS
def codeword_bits(scrambled_blocks):
    bits = [0] * PAD_BITS
    for value in scrambled_blocks:
        bits.extend((value >> n) & 1 for n in range(1, 66))
    return bits


def codeword_parity(scrambled_blocks):
    """The four parity blocks that follow 27 scrambled blocks."""
    assert len(scrambled_blocks) == DATA_BLOCKS
    bits = codeword_bits(scrambled_blocks)
    message = [sum(bits[8 * k + i] << i for i in range(8)) for k in range(223)]
    parity_bits = 0
    position = 0
    for symbol in rs_parity(message):
        for i in range(8):
            parity_bits |= ((symbol >> i) & 1) << position
            position += 1
    return [parity_block(j, (parity_bits >> (64 * j)) & PAYLOAD_MASK) for j in range(PARITY_BLOCKS)]


# GEARBOX
def gearbox(blocks):
    """66-bit blocks to 64-bit words; a partial last word is dropped."""
    stream = 0
    count = 0
    words = []
    for value in blocks:
        stream |= value << count
        count += 66
        while count >= 64:
            words.append(stream & PAYLOAD_MASK)
            stream >>= 64
            count -= 64
    return words


def ungearbox(words, offset=0):
    stream = 0
    count = 0
    for word in words:
        stream |= word << count
        count += 64
    stream >>= offset
    count -= offset
    return [(stream >> (66 * index)) & ((1 << 66) - 1) for index in range(count // 66)]


# TRANSMITTER
@dataclass
class Transmitter:
    """Line path from the encoder input on, starting from reset."""
    fec: bool = True
    scrambler: Scrambler = field(default_factory=Scrambler)
    pending: list = field(default_factory=list)
    line: list = field(default_factory=list)

    def send(self, value):
        scrambled = self.scrambler.block(value)
        self.line.append(scrambled)
        if self.fec:
            self.pending.append(scrambled)
            if len(self.pending) == DATA_BLOCKS:
                self.line.extend(codeword_parity(self.pending))
                self.pending = []

    def frame(self, line_bytes, llid):
        for value in frame_blocks(line_bytes, llid):
            self.send(value)
        for _ in range(gap_idles(len(line_bytes) % 8)):
            self.send(idle_block())

    def idles(self, count):
        for _ in range(count):
            self.send(idle_block())


# RECEIVER
class Receiver:
    """Decodes aligned line blocks into frames and checks the block rules."""

    def __init__(self, fec=True):
        self.fec = fec
        self.descrambler = Descrambler()
        self.frames = []
        self.errors = []
        self.idle_runs = []
        self._codeword = []
        self._slot = 0
        self._bytes = None
        self._llid = None
        self._needed_idles = 0
        self._idles = 0

    def blocks(self, values):
        for value in values:
            self.block(value)

    def block(self, value):
        if self.fec:
            slot = self._slot
            self._slot = (self._slot + 1) % SLOTS
            if slot >= DATA_BLOCKS:
                self._codeword.append(value)
                if slot == SLOTS - 1:
                    data, parity = self._codeword[:DATA_BLOCKS], self._codeword[DATA_BLOCKS:]
                    if codeword_parity(data) != parity:
                        self.errors.append("parity")
                    self._codeword = []
                return
            self._codeword.append(value)
        self._decode(self.descrambler.block(value))

    def _decode(self, value):
        header, payload = value & 3, value >> 2
        if header == 0b10:
            if self._bytes is None:
                self.errors.append("data outside a frame")
            else:
                self._bytes += payload.to_bytes(8, "little")
            return
        if header != 0b01:
            self.errors.append("sync header")
            return
        kind = payload & 0xFF
        rest = (payload >> 8).to_bytes(7, "little")
        if kind == IDLE_TYPE and not any(rest):
            if self._bytes is not None:
                self.errors.append("idle inside a frame")
                self._bytes = None
            self._idles += 1
        elif kind == START_TYPE:
            if self._bytes is not None:
                self.errors.append("start inside a frame")
            if self._idles < self._needed_idles:
                self.errors.append("gap")
            if self.frames:
                self.idle_runs.append(self._idles - self._needed_idles)
            llid = int.from_bytes(rest[4:6], "big")
            if rest != preamble(llid):
                self.errors.append("preamble")
            self._bytes = b""
            self._llid = llid
        elif kind in TERMINATE_TYPES:
            tail = TERMINATE_TYPES.index(kind)
            if self._bytes is None or any(rest[tail:]):
                self.errors.append("terminate")
                self._bytes = None
                return
            self.frames.append((self._llid, self._bytes + rest[:tail]))
            self._bytes = None
            self._needed_idles = gap_idles(tail)
            self._idles = 0
        else:
            self.errors.append("block type %02X" % kind)
