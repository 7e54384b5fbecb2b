import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import shebelle_model as model
from shebelle_model import Header, Receiver, Sender


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# CRC

def test_crc_check_value():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert bitwise_crc32(b"123456789") == 0xCBF43926


def test_crc_of_known_data_packet():
    header = Header(data=True, stream=model.STREAM_ETH, seq=0)
    packet = model.link_packet(header, bytes(range(32)))
    assert packet[:4] == bytes(4)
    assert int.from_bytes(packet[-4:], "little") == bitwise_crc32(bytes(4) + bytes(range(32)))
    assert len(packet) == 40


def test_crc_residue_over_whole_packet():
    # Ethernet FCS property: the CRC over data and its LSB-first CRC is constant.
    for header in (Header(data=True, stream=1, seq=5), Header(data=False, report=1, report_seq=3, credit=4)):
        segment = bytes(range(100, 132)) if header.data else b""
        assert zlib.crc32(model.link_packet(header, segment)) == 0x2144DF1C


# HEADERS

def test_header_encodings():
    assert Header(data=True, stream=1, seq=0x1FF).pack() == 0x7FE00000
    assert Header(data=True, stream=0, seq=0, report=model.REPORT_ACK, report_stream=1,
                  report_seq=0x1FF, credit=0x1FF).pack() == 0x000FFFFF
    assert Header(data=False, packet_type=model.TYPE_CONTROL).pack() == 0x80000000
    assert Header(data=False, packet_type=model.TYPE_START_REQUEST).pack() == 0xA0000000
    assert Header(data=False, packet_type=model.TYPE_START_REPLY).pack() == 0xC0000000
    assert Header(data=False, packet_type=model.TYPE_START_REQUEST, phase=model.PHASE_CONFIRM).pack() == 0xA0200000
    assert Header(data=False, packet_type=model.TYPE_START_REPLY, phase=model.PHASE_CONFIRM).pack() == 0xC0200000
    assert Header(data=False, report=model.REPORT_NAK, report_stream=0, report_seq=2, credit=1).pack() == 0x80100401


def test_start_phase_ignores_bits_28_to_22():
    assert Header.unpack(0xA7C00000) == Header(data=False, packet_type=model.TYPE_START_REQUEST, phase=model.PHASE_RESTART)
    assert Header.unpack(0xDFE00000) == Header(data=False, packet_type=model.TYPE_START_REPLY, phase=model.PHASE_CONFIRM)


def test_header_round_trip():
    generator = random.Random(7)
    for _ in range(500):
        header = Header(data=generator.random() < 0.5, stream=generator.randrange(2), seq=generator.randrange(512),
                        report=generator.randrange(3), report_stream=generator.randrange(2),
                        report_seq=generator.randrange(512), credit=generator.randrange(512))
        if header.data:
            header.packet_type = model.TYPE_CONTROL
        else:
            header.packet_type = generator.randrange(3)
            header.stream = 0
            header.seq = 0
            if header.packet_type != model.TYPE_CONTROL:
                header.phase = generator.randrange(2)
        assert Header.unpack(header.pack()) == header


def test_byte_and_beat_order():
    header = Header(data=False, report=model.REPORT_ACK, report_seq=0x002, credit=0x003)
    packet = model.link_packet(header)
    word = header.pack()
    assert list(packet[:4]) == [word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF, word >> 24]
    beats = model.packet_beats(packet)
    assert len(beats) == 4
    assert beats[0] == word & 0xFFFF
    assert beats[1] == word >> 16
    assert len(model.packet_beats(model.link_packet(Header(), bytes(32)))) == 20


def test_receiver_drops_bad_packets():
    good = model.link_packet(Header(data=True, seq=3), bytes(32))
    assert model.parse_packet(good) is not None
    corrupt = bytearray(good)
    corrupt[10] ^= 0x01
    assert model.parse_packet(bytes(corrupt)) is None
    assert model.parse_packet(good[:-2]) is None

    body = (0x80000000 | 3 << 19).to_bytes(4, "little")
    reserved_report = body + zlib.crc32(body).to_bytes(4, "little")
    assert model.parse_packet(reserved_report) is None

    body = (0xE0000000).to_bytes(4, "little")
    assert model.parse_packet(body + zlib.crc32(body).to_bytes(4, "little")) is None

    body = Header(data=True).pack().to_bytes(4, "little")
    assert model.parse_packet(body + zlib.crc32(body).to_bytes(4, "little")) is None


# RECORDS AND SEGMENTS

def test_record_header_and_fifo_entries():
    assert model.record_header(model.KIND_USB_DATA, 515) == bytes([0x22, 0x03])
    assert model.record_header(model.KIND_ETH_FRAME, 1514) == bytes([0x15, 0xEA])
    assert model.fifo_entries(model.KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18])) == [0x1003, 0x00188269]
    assert model.fifo_entries(model.KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18]), close=True) == [0x11003, 0x00188269]


def test_segments_cut_across_records():
    segmenter = model.Segmenter()
    first = segmenter.add_record(model.KIND_ETH_FRAME, bytes(range(40)))
    assert len(first) == 1
    assert first[0][:2] == bytes([0x10, 40])
    second = segmenter.add_record(model.KIND_ETH_FRAME, bytes([0xEE] * 30))
    assert len(second) == 1
    assert second[0][:10] == bytes(range(30, 40))
    assert second[0][10:12] == bytes([0x10, 30])
    closed = segmenter.idle_timeout()
    assert len(closed) == 1
    assert closed[0][:10] == bytes([0xEE] * 10)
    assert closed[0][10:] == bytes(22)
    assert segmenter.idle_timeout() == []


def test_closing_record_pads_at_once():
    segmenter = model.Segmenter()
    assert segmenter.add_record(model.KIND_ETH_FRAME, bytes(range(20))) == []
    closed = segmenter.add_record(model.KIND_USB_TOKEN, bytes([0x69, 0x82, 0x18]), close=True)
    assert len(closed) == 1
    assert closed[0][22:27] == bytes([0x10, 0x03, 0x69, 0x82, 0x18])
    assert closed[0][27:] == bytes(5)
    assert segmenter.add_record(model.KIND_USB_TOKEN, bytes(30), close=True)[0][:2] == bytes([0x10, 30])
    assert segmenter.add_record(model.KIND_USB_DATA, bytes(30), close=True) == [bytes([0x20, 30]) + bytes(30)]
    assert segmenter.idle_timeout() == []


def test_segment_words_are_little_endian():
    words = model.segment_words(bytes(range(32)))
    assert words[0] == 0x0706050403020100
    assert words[3] == 0x1F1E1D1C1B1A1918


def test_parser_restores_records_through_padding():
    generator = random.Random(3)
    segmenter = model.Segmenter()
    parser = model.RecordParser()
    sent = []
    for _ in range(300):
        kind = generator.choice([1, 2, 3, 4])
        payload = bytes(generator.randrange(256) for _ in range(generator.choice([1, 2, 3, 31, 32, 33, 515])))
        sent.append((kind, payload))
        for segment in segmenter.add_record(kind, payload):
            parser.take_segment(segment)
        if generator.random() < 0.3:
            for segment in segmenter.idle_timeout():
                parser.take_segment(segment)
    for segment in segmenter.idle_timeout():
        parser.take_segment(segment)
    assert parser.records == sent


# WINDOW RULES

def test_credit_rule_at_full_window():
    sender = Sender(window=256)
    assert sender.may_send()
    # The half-space compare "N behind R + W" is false when W is 256 and N = R.
    assert not model.ahead((0 + 256) % 512, 0)
    for _ in range(256):
        sender.send_new(bytes(32))
    assert not sender.may_send()
    sender.take_credit(1)
    assert sender.may_send()
    assert sender.base == 1


def test_duplicate_a_full_window_behind():
    receiver = Receiver(window=256)
    for seq in range(256):
        receiver.arrive(seq, bytes([seq & 0xFF]) * 32)
        receiver.release_next()
    assert receiver.release == 256
    assert receiver.arrive(0, bytes(32)) == [(model.REPORT_ACK, 0)]
    assert 0 not in receiver.slots


def test_nak_once_per_value_of_expected():
    receiver = Receiver(window=8)
    assert receiver.arrive(0, b"a") == [(model.REPORT_ACK, 0)]
    assert receiver.arrive(2, b"c") == [(model.REPORT_ACK, 2), (model.REPORT_NAK, 1)]
    assert receiver.arrive(3, b"d") == [(model.REPORT_ACK, 3)]
    assert receiver.arrive(1, b"b") == [(model.REPORT_ACK, 1)]
    assert receiver.arrive(5, b"f") == [(model.REPORT_ACK, 5), (model.REPORT_NAK, 4)]


def test_queued_ack_dropped_once_released():
    receiver = Receiver(window=2)
    receiver.arrive(0, b"a")
    assert receiver.report_still_valid(model.REPORT_ACK, 0)
    receiver.release_next()
    assert not receiver.report_still_valid(model.REPORT_ACK, 0)
    assert receiver.report_still_valid(model.REPORT_NAK, 0)


def test_sender_ignores_reports_outside_window():
    sender = Sender(window=4)
    for _ in range(3):
        sender.send_new(bytes(32))
    sender.take_report(model.REPORT_ACK, 7)
    sender.take_report(model.REPORT_NAK, 3)
    assert sender.outstanding() == 3
    assert not sender.replays
    sender.take_report(model.REPORT_NAK, 1)
    sender.take_report(model.REPORT_NAK, 1)
    assert list(sender.replays) == [1]
    sender.take_report(model.REPORT_ACK, 1)
    assert not sender.replays
    sender.take_report(model.REPORT_ACK, 0)
    assert sender.base == 2


def run_lossy_link(window, loss, seed, count):
    generator = random.Random(seed)
    sender = Sender(window=window)
    receiver = Receiver(window=window)
    forward = []
    backward = []
    reports = []
    delivered = []
    source = 0
    steps = 0
    while len(delivered) < count:
        steps += 1
        assert steps < 200000, "no progress"

        # sender
        replay = sender.next_replay()
        if replay is not None:
            forward.append(replay)
        elif sender.may_send() and source < count:
            segment = source.to_bytes(32, "little")
            forward.append((sender.send_new(segment), segment))
            source += 1
        elif generator.random() < 0.05:
            sender.time_out()

        # forward wire
        if forward and generator.random() < 0.7:
            seq, segment = forward.pop(0)
            if generator.random() >= loss:
                reports.extend(receiver.arrive(seq, segment))

        # release and report
        while True:
            segment = receiver.release_next()
            if segment is None:
                break
            delivered.append(int.from_bytes(segment, "little"))
        if generator.random() < 0.6:
            report, seq = reports.pop(0) if reports else (model.REPORT_NONE, 0)
            if not receiver.report_still_valid(report, seq):
                report = model.REPORT_NONE
            backward.append((report, seq, receiver.release))

        # backward wire
        if backward and generator.random() < 0.7:
            report, seq, credit = backward.pop(0)
            if generator.random() >= loss:
                sender.take_report(report, seq)
                sender.take_credit(credit)
    return delivered


def test_lossy_link_delivers_in_order():
    for window, seed in ((2, 1), (4, 2), (256, 3)):
        delivered = run_lossy_link(window, loss=0.2, seed=seed, count=1200)
        assert delivered == list(range(1200))


def test_vectors_match_the_model():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "vectors")
    header_lines = open(os.path.join(folder, "link_header.txt")).read().splitlines()
    assert header_lines[0].startswith("// Generated by model/shebelle_model.py")
    assert header_lines[2:] == model.vector_header_lines()[1:]
    packet_lines = open(os.path.join(folder, "link_packet.txt")).read().splitlines()
    assert packet_lines[2:] == model.vector_packet_lines()[1:]
    for line in packet_lines[2:]:
        beats = [int(beat, 16) for beat in line.split()[2:]]
        packet = b"".join(beat.to_bytes(2, "little") for beat in beats)
        assert zlib.crc32(packet) == 0x2144DF1C


if __name__ == "__main__":
    failures = 0
    names = sorted(name for name in globals() if name.startswith("test_"))
    for name in names:
        try:
            globals()[name]()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(names) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
