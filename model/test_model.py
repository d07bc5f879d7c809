import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tso_model import (  # noqa: E402
    CTX_IPID, CTX_IV, CTX_KEY_INDEX, CTX_NEXT_SEQ, CTX_RECORD_LENGTH, CTX_RECORD_NUMBER, CTX_RECORD_OFFSET,
    CTX_SPI, MODE_PSP, MODE_TCP, MODE_TLS, STATUS_DESCRIPTOR_INVALID, STATUS_RESYNC_MISS, STATUS_SENT,
    Descriptor, Engine, get_bits, get16, resync_entry, rfc1624_update, set_bits, visible_record_length,
)

ETHERNET = bytes.fromhex("021b21000001 0242ac000002 0800")
IPV4_UDP = bytes.fromhex("45000073 00004000 4011b861 c0a80001 c0a800c7")
IPV4_TCP = bytes.fromhex("45000073 00004000 4006b86c c0a80001 c0a800c7")
UDP = bytes.fromhex("d431 03e8 0000 0000")


def tcp_header(seq, flags, timestamps):
    words = 8 if timestamps else 5
    header = bytes.fromhex("c350 01bb") + seq.to_bytes(4, "big") + bytes.fromhex("00000001")
    header += bytes([words << 4, flags]) + bytes.fromhex("ffff 0000 0000")
    if timestamps:
        header += bytes.fromhex("0101080a 00000001 00000002")
    return header


CONTEXT_FIELDS = {
    "record_length": CTX_RECORD_LENGTH,
    "record_offset": CTX_RECORD_OFFSET,
    "key_index": CTX_KEY_INDEX,
    "record_number": CTX_RECORD_NUMBER,
    "spi": CTX_SPI,
    "iv": CTX_IV,
}


def context(next_seq, ipid=0, **fields):
    value = set_bits(0, *CTX_NEXT_SEQ, next_seq)
    value = set_bits(value, *CTX_IPID, ipid)
    for name, field_value in fields.items():
        value = set_bits(value, *CONTEXT_FIELDS[name], field_value)
    return value


def tls_record(length, fill):
    return bytes([0x17, 0x03, 0x03, length >> 8, length & 0xFF]) + bytes([fill]) * length


def test_psp64k_arithmetic():
    engine = Engine()
    engine.context_valid = True
    engine.write_context(37, context(5000, ipid=0x1234, spi=0x50530001, iv=0x100))
    template = ETHERNET + IPV4_UDP + UDP + tcp_header(5000, 0x18, True)
    desc = Descriptor(flow=37, hlen=len(template), vlan=0, ipv6=0, mode=MODE_PSP, mss=1448, plen=65536)
    result = engine.send(desc.encode(), template + bytes(65536))

    assert desc.hlen == 74 and desc.output_header_length == 90
    assert desc.input_beats == 1026
    assert len(result.segments) == 46
    assert [segment.beats for segment in result.segments] == [25] * 45 + [8]
    assert sum(segment.beats for segment in result.segments) == 1133
    assert get16(result.segments[0].data, 16) == 90 - 14 + 1448 + 16
    assert get16(result.segments[45].data, 16) == 90 - 14 + 376 + 16
    assert get_bits(engine.read_context(37), *CTX_IV) == 0x100 + 46
    assert get_bits(engine.read_context(37), *CTX_NEXT_SEQ) == 5000 + 65536


def test_rfc1624_update_by_hand():
    # total length 0x0073 -> 0x0604, then id 0x0000 -> 0x1234
    assert rfc1624_update(0xB861, 0x0073, 0x0604) == 0xB2D0
    assert rfc1624_update(0xB2D0, 0x0000, 0x1234) == 0xA09C

    engine = Engine()
    engine.context_valid = True
    engine.write_context(37, context(5000, ipid=0x1234, spi=0x50530001))
    template = ETHERNET + IPV4_UDP + UDP + tcp_header(5000, 0x18, True)
    desc = Descriptor(flow=37, hlen=len(template), vlan=0, ipv6=0, mode=MODE_PSP, mss=1448, plen=3000)
    first = engine.send(desc.encode(), template + bytes(3000)).segments[0].data
    assert first[14:34] == bytes.fromhex("45000604 12344000 4011a09c c0a80001 c0a800c7")


def test_resync_offset_4344():
    engine = Engine()
    engine.context_valid = True
    number = (1 << 33) + 5
    engine.write_context(40, context(1000, key_index=0x0A1, record_number=number))
    payload = tls_record(16400, 0xAA) + tls_record(3590, 0xBB)
    assert len(payload) == 20000

    template = ETHERNET + IPV4_TCP + tcp_header(1000, 0x18, False)
    desc = Descriptor(flow=40, hlen=len(template), vlan=0, ipv6=0, mode=MODE_TLS, mss=1448, plen=20000)
    assert engine.send(desc.encode(), template + payload).status == STATUS_SENT
    assert engine.read_resync(40, number % 4) == resync_entry(40, 1000, 16400, number)

    template = ETHERNET + IPV4_TCP + tcp_header(5344, 0x18, False)
    desc = Descriptor(flow=40, hlen=len(template), vlan=0, ipv6=0, mode=MODE_TLS, mss=1448, plen=2896)
    result = engine.send(desc.encode(), template + payload[4344:4344 + 2896])
    assert result.status == STATUS_SENT and result.retransmission
    tuser = result.segments[0].tuser
    assert get_bits(tuser, 78, 64) == 4344
    assert get_bits(tuser, 63, 48) == 16400
    assert get_bits(tuser, 90, 79) == 0x0A1
    assert get_bits(tuser, 127, 91) == number
    assert get_bits(tuser, 15, 15) == 1
    assert get_bits(result.segments[1].tuser, 78, 64) == 4344 + 1448

    after = engine.read_context(40)
    assert get_bits(after, *CTX_NEXT_SEQ) == 21000
    assert get_bits(after, *CTX_RECORD_NUMBER) == number + 2
    assert get_bits(after, *CTX_IPID) == 14 + 2


def test_record_number_from_low_bits():
    engine = Engine()
    engine.write_resync(80, 3, resync_entry(80, 7000, 500, 8191))
    engine.write_resync(80, 0, resync_entry(80, 7505, 500, 8192))
    assert engine.resync_lookup(80, 7010, 8195).number == 8191
    assert engine.resync_lookup(80, 7600, 8195).number == 8192
    assert engine.resync_lookup(80, 7600, 8195).offset == 95
    assert engine.resync_lookup(80 + 256, 7600, 8195) is None
    assert engine.resync_lookup(80, 8010, 8195) is None


def test_lowest_hitting_way():
    engine = Engine()
    engine.write_resync(60, 0, resync_entry(60 + 256, 9950, 2000, 93))
    engine.write_resync(60, 1, resync_entry(60, 9900, 1000, 97))
    engine.write_resync(60, 2, resync_entry(60, 9980, 2000, 98) & ~1)
    engine.write_resync(60, 3, resync_entry(60, 9990, 1500, 99))
    state = engine.resync_lookup(60, 10000, 100)
    assert (state.offset, state.length, state.number) == (100, 1000, 97)
    state = engine.resync_lookup(60, 10950, 100)
    assert (state.offset, state.length, state.number) == (960, 1500, 99)
    assert engine.resync_lookup(60, 11600, 100) is None


def test_metadata_masks_unseen_length_bytes():
    assert visible_record_length(0x1234, 0) == 0
    assert visible_record_length(0x1234, 3) == 0
    assert visible_record_length(0x1234, 4) == 0x1200
    assert visible_record_length(0x1234, 5) == 0x1234

    engine = Engine()
    engine.context_valid = True
    engine.write_context(7, context(100, record_offset=3, record_length=0x12FF, record_number=9))
    payload = bytes([0x12, 0x34]) + bytes(0x1234) + tls_record(100, 0)
    template = ETHERNET + IPV4_TCP + tcp_header(100, 0x18, False)
    desc = Descriptor(flow=7, hlen=len(template), vlan=0, ipv6=0, mode=MODE_TLS, mss=64, plen=1)
    first = engine.send(desc.encode(), template + payload[:1]).segments[0].tuser
    assert get_bits(first, 78, 64) == 3 and get_bits(first, 63, 48) == 0

    template = ETHERNET + IPV4_TCP + tcp_header(101, 0x18, False)
    desc = Descriptor(flow=7, hlen=len(template), vlan=0, ipv6=0, mode=MODE_TLS, mss=64, plen=200)
    segments = engine.send(desc.encode(), template + payload[1:201]).segments
    assert get_bits(segments[0].tuser, 78, 64) == 4 and get_bits(segments[0].tuser, 63, 48) == 0x1200
    assert get_bits(segments[1].tuser, 78, 64) == 68 and get_bits(segments[1].tuser, 63, 48) == 0x1234
    assert get_bits(engine.read_context(7), *CTX_RECORD_LENGTH) == 0x1234
    assert get_bits(engine.read_context(7), *CTX_RECORD_OFFSET) == 204


def test_zero_length_record_at_send_start():
    engine = Engine()
    engine.context_valid = True
    engine.write_context(12, context(500, record_offset=1, record_number=6))
    payload = tls_record(0, 0)[1:] + tls_record(3000, 0x5A)
    template = ETHERNET + IPV4_TCP + tcp_header(500, 0x18, False)
    desc = Descriptor(flow=12, hlen=54, vlan=0, ipv6=0, mode=MODE_TLS, mss=1448, plen=10)
    assert engine.send(desc.encode(), template + payload[:10]).status == STATUS_SENT

    # the send carries the length bytes of both records, so it writes both entries
    assert engine.read_resync(12, 2) == resync_entry(12, 499, 0, 6)
    assert engine.read_resync(12, 3) == resync_entry(12, 504, 3000, 7)
    after = engine.read_context(12)
    assert get_bits(after, *CTX_RECORD_OFFSET) == 6
    assert get_bits(after, *CTX_RECORD_LENGTH) == 3000
    assert get_bits(after, *CTX_RECORD_NUMBER) == 7


def test_invalid_descriptors():
    engine = Engine()
    engine.context_valid = True
    template = ETHERNET + IPV4_TCP + tcp_header(100, 0x18, False)
    good = Descriptor(flow=3, hlen=54, vlan=0, ipv6=0, mode=MODE_TCP, mss=64, plen=10, tag=0xBEEF)
    assert engine.send(good.encode(), template + bytes(10)).status == STATUS_SENT
    changes = [dict(vlan=3), dict(mode=3), dict(mss=63), dict(plen=0), dict(plen=65537), dict(hlen=53),
               dict(hlen=129)]
    for change in changes:
        fields = {name: getattr(good, name) for name, _, _ in Descriptor.LAYOUT}
        fields.update(change)
        desc = Descriptor(**fields)
        data = (template + bytes(200))[:desc.hlen] + bytes(desc.plen)
        result = engine.send(desc.encode(), data)
        assert result.status == STATUS_DESCRIPTOR_INVALID, change
        assert result.completion == 0xBEEF | (3 << 16) | (3 << 27)
        assert not result.segments


def test_tcp_flags_and_sequence():
    engine = Engine()
    engine.context_valid = True
    engine.write_context(5, context(0xFFFFFF00, ipid=0xFFFF))
    template = ETHERNET + IPV4_TCP + tcp_header(0xFFFFFF00, 0x99, False)
    desc = Descriptor(flow=5, hlen=54, vlan=0, ipv6=0, mode=MODE_TCP, mss=200, plen=500)
    segments = engine.send(desc.encode(), template + bytes(500)).segments
    assert [segment.data[47] for segment in segments] == [0x90, 0x10, 0x19]
    assert [segment.data[38:42].hex() for segment in segments] == ["ffffff00", "ffffffc8", "00000090"]
    assert [get16(segment.data, 18) for segment in segments] == [0xFFFF, 0x0000, 0x0001]


def test_resync_miss_changes_nothing():
    engine = Engine()
    engine.context_valid = True
    before = context(1000, ipid=7, key_index=0x55, record_number=3)
    engine.write_context(9, before)
    template = ETHERNET + IPV4_TCP + tcp_header(600, 0x18, False)
    desc = Descriptor(flow=9, hlen=54, vlan=0, ipv6=0, mode=MODE_TLS, mss=536, plen=100, tag=0x42)
    result = engine.send(desc.encode(), template + bytes(100))
    assert result.status == STATUS_RESYNC_MISS
    assert result.completion == 0x42 | (9 << 16) | (1 << 27) | (600 << 29)
    assert engine.read_context(9) == before


def test_case_files_are_current():
    import gen_cases

    for build in gen_cases.CASES:
        case = build()
        path = os.path.join(gen_cases.CASE_DIR, f"{case.name}.txt")
        with open(path) as handle:
            assert handle.read() == "\n".join(case.lines()) + "\n", f"{case.name}.txt is stale"
