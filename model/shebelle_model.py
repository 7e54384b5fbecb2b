import sys
import zlib
from collections import deque
from dataclasses import dataclass, field

SEGMENT_BYTES = 32
SEQ_MODULUS = 512
WINDOW = 256

STREAM_ETH = 0
STREAM_USB = 1

KIND_ETH_FRAME = 1
KIND_USB_TOKEN = 1
KIND_USB_DATA = 2
KIND_USB_HANDSHAKE = 3
KIND_USB_NO_RESPONSE = 4

REPORT_NONE = 0
REPORT_ACK = 1
REPORT_NAK = 2

TYPE_CONTROL = 0
TYPE_START_REQUEST = 1
TYPE_START_REPLY = 2

PHASE_RESTART = 0
PHASE_CONFIRM = 1


# RECORDS

def record_header(kind, length):
    if not 1 <= kind <= 15:
        raise ValueError("kind must be 1 to 15")
    if not 0 <= length <= 0xFFF:
        raise ValueError("length must fit 12 bits")
    return bytes([(kind << 4) | (length >> 8), length & 0xFF])


def record(kind, payload):
    return record_header(kind, len(payload)) + bytes(payload)


# Bit 16 of the header entry asks the encapsulator to close the segment once
# the record is packed. It never reaches the link.
def fifo_entries(kind, payload, close=False):
    entries = [(int(close) << 16) | (kind << 12) | len(payload)]
    padded = bytes(payload) + bytes(-len(payload) % 4)
    for start in range(0, len(padded), 4):
        entries.append(int.from_bytes(padded[start:start + 4], "little"))
    return entries


class RecordParser:
    def __init__(self):
        self.pending = bytearray()
        self.records = []

    def take_segment(self, segment):
        assert len(segment) == SEGMENT_BYTES
        position = 0
        while position < SEGMENT_BYTES:
            if not self.pending and segment[position] == 0:
                break
            self.pending.append(segment[position])
            position += 1
            self._close_record()
        return self.records

    def _close_record(self):
        if len(self.pending) < 2:
            return
        kind = self.pending[0] >> 4
        length = ((self.pending[0] & 0xF) << 8) | self.pending[1]
        if len(self.pending) == 2 + length:
            self.records.append((kind, bytes(self.pending[2:])))
            self.pending = bytearray()

    def reset(self):
        self.pending = bytearray()


# SEGMENTS

class Segmenter:
    def __init__(self):
        self.partial = bytearray()

    def add_record(self, kind, payload, close=False):
        self.partial += record(kind, payload)
        segments = []
        while len(self.partial) >= SEGMENT_BYTES:
            segments.append(bytes(self.partial[:SEGMENT_BYTES]))
            del self.partial[:SEGMENT_BYTES]
        if close:
            segments += self.idle_timeout()
        return segments

    def idle_timeout(self):
        # The zero byte goes where the next header would start, so the parser
        # skips the rest of the segment.
        if not self.partial:
            return []
        segment = bytes(self.partial) + bytes(SEGMENT_BYTES - len(self.partial))
        self.partial = bytearray()
        return [segment]

    def drop_partial(self):
        self.partial = bytearray()


def segment_words(segment):
    return [int.from_bytes(segment[8 * k:8 * k + 8], "little") for k in range(4)]


# LINK PACKETS

@dataclass
class Header:
    data: bool = True
    stream: int = 0
    seq: int = 0
    packet_type: int = TYPE_CONTROL
    report: int = REPORT_NONE
    report_stream: int = 0
    report_seq: int = 0
    credit: int = 0
    phase: int = PHASE_RESTART

    def pack(self):
        word = (self.report & 0x3) << 19
        word |= (self.report_stream & 1) << 18
        word |= (self.report_seq & 0x1FF) << 9
        word |= self.credit & 0x1FF
        if self.data:
            word |= (self.stream & 1) << 30
            word |= (self.seq & 0x1FF) << 21
        else:
            word |= 1 << 31
            word |= ((self.packet_type >> 1) & 1) << 30
            word |= (self.packet_type & 1) << 29
            if self.packet_type in (TYPE_START_REQUEST, TYPE_START_REPLY):
                word |= (self.phase & 1) << 21
        return word

    @classmethod
    def unpack(cls, word):
        header = cls()
        header.data = (word >> 31) & 1 == 0
        header.report = (word >> 19) & 0x3
        header.report_stream = (word >> 18) & 1
        header.report_seq = (word >> 9) & 0x1FF
        header.credit = word & 0x1FF
        if header.data:
            header.stream = (word >> 30) & 1
            header.seq = (word >> 21) & 0x1FF
        else:
            header.packet_type = ((word >> 30) & 1) << 1 | (word >> 29) & 1
            # Bits 28:22 of a start packet are ignored on receipt
            if header.packet_type in (TYPE_START_REQUEST, TYPE_START_REPLY):
                header.phase = (word >> 21) & 1
            elif (word >> 21) & 0xFF:
                raise ValueError("bits 28:21 must be zero in a control packet")
        return header


def valid_header(header):
    if header.report == 3:
        return False
    if not header.data and header.packet_type == 3:
        return False
    return True


def link_packet(header, segment=b""):
    if header.data and len(segment) != SEGMENT_BYTES:
        raise ValueError("a data packet carries one segment")
    if not header.data and segment:
        raise ValueError("only a data packet carries a segment")
    body = header.pack().to_bytes(4, "little") + bytes(segment)
    return body + zlib.crc32(body).to_bytes(4, "little")


def packet_beats(packet):
    return [packet[i] | packet[i + 1] << 8 for i in range(0, len(packet), 2)]


def parse_packet(packet):
    """Returns (header, segment), or None for a packet the receiver drops."""
    if len(packet) not in (8, 40):
        return None
    body, crc = packet[:-4], int.from_bytes(packet[-4:], "little")
    if zlib.crc32(body) != crc:
        return None
    try:
        header = Header.unpack(int.from_bytes(body[:4], "little"))
    except ValueError:
        return None
    if not valid_header(header):
        return None
    if header.data != (len(packet) == 40):
        return None
    return header, body[4:]


# WINDOW RULES

def distance(a, b):
    return (a - b) % SEQ_MODULUS


def ahead(a, b):
    return 1 <= distance(a, b) <= SEQ_MODULUS // 2 - 1


@dataclass
class Sender:
    window: int = WINDOW
    base: int = 0
    next_seq: int = 0
    credit: int = 0
    acked: set = field(default_factory=set)
    replays: deque = field(default_factory=deque)
    segments: dict = field(default_factory=dict)

    def outstanding(self):
        return distance(self.next_seq, self.base)

    def in_flight(self, seq):
        return distance(seq, self.base) < self.outstanding()

    def may_send(self):
        # Written as N - R < W: the half-space compare of N against R + W
        # never holds when W is 256 and N = R.
        return self.outstanding() < self.window and distance(self.next_seq, self.credit) < self.window

    def send_new(self, segment):
        if not self.may_send():
            raise RuntimeError("no window or credit")
        seq = self.next_seq
        self.segments[seq] = segment
        self.next_seq = (seq + 1) % SEQ_MODULUS
        return seq

    def take_report(self, report, seq):
        if report == REPORT_NONE or not self.in_flight(seq):
            return
        if report == REPORT_ACK:
            self._acknowledge(seq)
        elif seq not in self.acked and seq not in self.replays:
            self.replays.append(seq)
        self._advance()

    def take_credit(self, credit):
        if distance(credit, self.credit) > distance(self.next_seq, self.credit):
            raise RuntimeError("credit ahead of the segments sent")
        self.credit = credit
        if distance(credit, self.base) <= self.outstanding():
            seq = self.base
            while seq != credit:
                self._acknowledge(seq)
                seq = (seq + 1) % SEQ_MODULUS
        self._advance()

    def time_out(self):
        if self.outstanding() and self.base not in self.replays:
            self.replays.append(self.base)

    def next_replay(self):
        if not self.replays:
            return None
        seq = self.replays.popleft()
        return seq, self.segments[seq]

    def _acknowledge(self, seq):
        self.acked.add(seq)
        if seq in self.replays:
            self.replays.remove(seq)

    def _advance(self):
        while self.outstanding() and self.base in self.acked:
            self.acked.discard(self.base)
            del self.segments[self.base]
            self.base = (self.base + 1) % SEQ_MODULUS


@dataclass
class Receiver:
    window: int = WINDOW
    release: int = 0
    slots: dict = field(default_factory=dict)
    naked: int = None

    def expected(self):
        seq = self.release
        while distance(seq, self.release) < self.window and seq in self.slots:
            seq = (seq + 1) % SEQ_MODULUS
        return seq

    def arrive(self, seq, segment):
        """Returns the reports made, oldest first."""
        if distance(seq, self.release) >= self.window or seq in self.slots:
            return [(REPORT_ACK, seq)]
        self.slots[seq] = segment
        reports = [(REPORT_ACK, seq)]
        expected = self.expected()
        if distance(seq, self.release) > distance(expected, self.release) and self.naked != expected:
            reports.append((REPORT_NAK, expected))
            self.naked = expected
        return reports

    def release_next(self):
        segment = self.slots.pop(self.release, None)
        if segment is None:
            return None
        if self.naked == self.release:
            self.naked = None
        self.release = (self.release + 1) % SEQ_MODULUS
        return segment

    def report_still_valid(self, report, seq):
        # A queued ACK is sent only while its segment is held. The credit in
        # the same header covers a released one.
        if report != REPORT_ACK:
            return True
        return distance(seq, self.release) < self.window and seq in self.slots


# VECTORS

def vector_header_lines():
    cases = [
        Header(data=True, stream=STREAM_ETH, seq=0, credit=0),
        Header(data=True, stream=STREAM_USB, seq=0x1FF, report=REPORT_ACK, report_stream=STREAM_USB, report_seq=0x155, credit=0x0AA),
        Header(data=True, stream=STREAM_ETH, seq=0x080, report=REPORT_NAK, report_stream=STREAM_ETH, report_seq=0x07F, credit=0x100),
        Header(data=False, packet_type=TYPE_CONTROL, report=REPORT_ACK, report_stream=STREAM_ETH, report_seq=0x001, credit=0x002),
        Header(data=False, packet_type=TYPE_CONTROL, report=REPORT_NONE, report_stream=STREAM_USB, credit=0x1FF),
        Header(data=False, packet_type=TYPE_START_REQUEST, phase=PHASE_RESTART),
        Header(data=False, packet_type=TYPE_START_REPLY, phase=PHASE_RESTART),
        Header(data=False, packet_type=TYPE_START_REQUEST, phase=PHASE_CONFIRM),
        Header(data=False, packet_type=TYPE_START_REPLY, phase=PHASE_CONFIRM),
    ]
    lines = ["// not_data stream_or_type seq_or_phase report report_stream report_seq credit header"]
    for header in cases:
        kind = header.stream if header.data else header.packet_type
        seq = header.seq if header.data else header.phase
        lines.append(f"{int(not header.data):x} {kind:x} {seq:03x} {header.report:x} "
                     f"{header.report_stream:x} {header.report_seq:03x} {header.credit:03x} {header.pack():08x}")
    return lines


def vector_packet_lines():
    lines = ["// header crc32 beats (first beat first)"]
    segments = [bytes(range(32)), bytes(32), bytes([0xFF] * 32)]
    headers = [
        Header(data=True, stream=STREAM_ETH, seq=0),
        Header(data=True, stream=STREAM_USB, seq=0x1FF, report=REPORT_ACK, report_stream=STREAM_ETH, report_seq=0x010, credit=0x011),
        Header(data=True, stream=STREAM_ETH, seq=0x100, report=REPORT_NAK, report_stream=STREAM_USB, report_seq=0x0FF, credit=0x0FE),
    ]
    for header, segment in zip(headers, segments):
        packet = link_packet(header, segment)
        crc = int.from_bytes(packet[-4:], "little")
        lines.append(f"{header.pack():08x} {crc:08x} " + " ".join(f"{beat:04x}" for beat in packet_beats(packet)))
    for header in (Header(data=False, report=REPORT_ACK, report_stream=STREAM_USB, report_seq=0x002, credit=0x003),
                   Header(data=False, packet_type=TYPE_START_REQUEST)):
        packet = link_packet(header)
        crc = int.from_bytes(packet[-4:], "little")
        lines.append(f"{header.pack():08x} {crc:08x} " + " ".join(f"{beat:04x}" for beat in packet_beats(packet)))
    return lines


def vector_segment_lines():
    lines = ["// stream step: 'record kind length', 'close kind length' (record with header bit 16) or 'idle', then each segment sent as word0 word1 word2 word3"]
    segmenter = Segmenter()
    steps = [
        ("record", KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18])),
        ("record", KIND_USB_DATA, bytes([0xC3]) + bytes(range(1, 41)) + bytes([0x5A, 0xA5])),
        ("idle",),
        ("record", KIND_USB_HANDSHAKE, bytes([0x5A])),
        ("record", KIND_USB_NO_RESPONSE, bytes([0x05, 0x01])),
        ("idle",),
        ("close", KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18])),
    ]
    for step in steps:
        if step[0] in ("record", "close"):
            segments = segmenter.add_record(step[1], step[2], close=step[0] == "close")
            lines.append(f"// {step[0]} kind {step[1]} length {len(step[2])} payload " + step[2].hex())
        else:
            segments = segmenter.idle_timeout()
            lines.append("// idle")
        for segment in segments:
            lines.append(" ".join(f"{word:016x}" for word in segment_words(segment)))
    return lines


def vector_fifo_lines():
    lines = ["// close kind length then the 32-bit entries of the record, header entry first"]
    for close, kind, payload in ((False, KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18])),
                                 (True, KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18])),
                                 (False, KIND_USB_HANDSHAKE, bytes([0xD2])),
                                 (False, KIND_ETH_FRAME, bytes(range(14)))):
        entries = fifo_entries(kind, payload, close)
        lines.append(f"{int(close)} {kind:x} {len(payload):03x} " + " ".join(f"{entry:08x}" for entry in entries))
    return lines


def write_vectors(folder):
    stamp = "// Generated by model/shebelle_model.py (python3 model/shebelle_model.py tests/cases/vectors). Do not edit."
    files = {
        "link_header.txt": vector_header_lines(),
        "link_packet.txt": vector_packet_lines(),
        "segments.txt": vector_segment_lines(),
        "fifo_records.txt": vector_fifo_lines(),
    }
    for name, lines in files.items():
        with open(f"{folder}/{name}", "w") as handle:
            handle.write("\n".join([stamp] + lines) + "\n")


if __name__ == "__main__":
    write_vectors(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/vectors")
