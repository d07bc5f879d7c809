from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
RECORD_NUMBER_MASK = (1 << 37) - 1
RECORD_OFFSET_LIMIT = 1 << 15

BEAT_BYTES = 64
PSP_HEADER_BYTES = 16
PSP_TRAILER_BYTES = 16
RESYNC_WAYS = 4

MODE_TCP = 0
MODE_TLS = 1
MODE_PSP = 2

STATUS_SENT = 0
STATUS_RESYNC_MISS = 1
STATUS_CONTEXT_INVALID = 2
STATUS_DESCRIPTOR_INVALID = 3

TCP_FIN = 0x01
TCP_PSH = 0x08
TCP_CWR = 0x80

# flow context fields (high, low)
CTX_NEXT_SEQ = (31, 0)
CTX_IPID = (47, 32)
CTX_RECORD_LENGTH = (63, 48)
CTX_RECORD_OFFSET = (78, 64)
CTX_KEY_INDEX = (90, 79)
CTX_RECORD_NUMBER = (127, 91)
CTX_SPI = (79, 48)
CTX_IV = (127, 80)

# resync entry fields
RS_VALID = (0, 0)
RS_FLOW_HIGH = (3, 1)
RS_START = (35, 4)
RS_LENGTH = (50, 36)
RS_NUMBER_LOW = (63, 51)


def get_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def set_bits(value, high, low, field_value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | ((field_value << low) & mask)


def get16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def get32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


def put32(data, offset, value):
    data[offset:offset + 4] = (value & MASK32).to_bytes(4, "big")


def ceil_div(a, b):
    return -(-a // b)


# descriptor decode and checks

@dataclass(frozen=True)
class Descriptor:
    flow: int
    hlen: int
    vlan: int
    ipv6: int
    mode: int
    mss: int
    plen: int
    tag: int = 0
    creq: int = 0
    coff: int = 0
    pver: int = 0

    LAYOUT = (
        ("flow", 10, 0),
        ("hlen", 18, 11),
        ("vlan", 20, 19),
        ("ipv6", 21, 21),
        ("mode", 23, 22),
        ("mss", 37, 24),
        ("plen", 54, 38),
        ("tag", 70, 55),
        ("creq", 71, 71),
        ("coff", 77, 72),
        ("pver", 81, 78),
    )

    @classmethod
    def decode(cls, tuser):
        return cls(**{name: get_bits(tuser, high, low) for name, high, low in cls.LAYOUT})

    def encode(self):
        value = 0
        for name, high, low in self.LAYOUT:
            field_value = getattr(self, name)
            if field_value >> (high - low + 1):
                raise ValueError(f"descriptor field {name} out of range: {field_value}")
            value = set_bits(value, high, low, field_value)
        return value

    @property
    def l3(self):
        return 14 + 4 * self.vlan

    @property
    def l4(self):
        return self.l3 + (40 if self.ipv6 else 20)

    @property
    def tcp(self):
        return self.l4 + 8 if self.mode == MODE_PSP else self.l4

    @property
    def valid(self):
        return (self.vlan != 3
                and self.mode != 3
                and self.mss >= 64
                and 0 < self.plen <= 65536
                and self.tcp + 20 <= self.hlen <= 128)

    @property
    def psp(self):
        return self.mode == MODE_PSP

    @property
    def output_header_length(self):
        return self.hlen + (PSP_HEADER_BYTES if self.psp else 0)

    @property
    def trailer_length(self):
        return PSP_TRAILER_BYTES if self.psp else 0

    @property
    def segment_count(self):
        return ceil_div(self.plen, self.mss)

    @property
    def input_beats(self):
        # a send always has its first beat, even when hlen + plen is zero
        return max(1, ceil_div(self.hlen + self.plen, BEAT_BYTES))


# tls record tracking

@dataclass
class RecordState:
    offset: int
    length: int
    number: int

    def copy(self):
        return RecordState(self.offset, self.length, self.number)


def visible_record_length(length, offset):
    if offset <= 3:
        return 0
    if offset == 4:
        return length & 0xFF00
    return length


class RecordTracker:
    def __init__(self, state):
        self.state = state.copy()

    # only the bytes at offsets 3 and 4 change the length, so the previous record's length bytes stay until they pass
    def advance(self, data, seq, write_entry=None):
        state = self.state
        position = 0
        while position < len(data):
            if state.offset < 5:
                byte = data[position]
                if state.offset == 3:
                    state.length = (byte << 8) | (state.length & 0xFF)
                elif state.offset == 4:
                    state.length = (state.length & 0xFF00) | byte
                    if write_entry is not None:
                        write_entry((seq + position - 4) & MASK32, state.length, state.number)
                self._step(1)
                position += 1
            else:
                remaining = state.length + 5 - state.offset
                if remaining <= 0:
                    raise ValueError(f"record offset {state.offset} beyond record length {state.length}")
                run = min(len(data) - position, remaining)
                self._step(run)
                position += run

    def _step(self, count):
        state = self.state
        if state.offset + count == state.length + 5:
            state.offset = 0
            state.number = (state.number + 1) & RECORD_NUMBER_MASK
        else:
            state.offset += count
            if state.offset >= RECORD_OFFSET_LIMIT:
                raise ValueError("record offset does not fit its 15-bit field")


# resync table

def resync_entry(flow, start, length, number):
    entry = set_bits(0, *RS_VALID, 1)
    entry = set_bits(entry, *RS_FLOW_HIGH, flow >> 8)
    entry = set_bits(entry, *RS_START, start & MASK32)
    entry = set_bits(entry, *RS_LENGTH, length & 0x7FFF)
    return set_bits(entry, *RS_NUMBER_LOW, number & 0x1FFF)


def resync_hit(entry, flow, sequence, context_number):
    if not get_bits(entry, *RS_VALID):
        return None
    if get_bits(entry, *RS_FLOW_HIGH) != flow >> 8:
        return None
    start = get_bits(entry, *RS_START)
    length = get_bits(entry, *RS_LENGTH)
    offset = (sequence - start) & MASK32
    if offset >= length + 5:
        return None
    number_low = get_bits(entry, *RS_NUMBER_LOW)
    number = (context_number - ((context_number - number_low) % 8192)) & RECORD_NUMBER_MASK
    return RecordState(offset, length, number)


# header patch

def ones_complement_add(a, b):
    total = a + b
    return (total & MASK16) + (total >> 16)


def rfc1624_update(checksum, old, new):
    total = ones_complement_add(~checksum & MASK16, ~old & MASK16)
    total = ones_complement_add(total, new & MASK16)
    return ~total & MASK16


def ipv4_header_sum(header):
    total = 0
    for offset in range(0, len(header), 2):
        total = ones_complement_add(total, get16(header, offset))
    return total


def psp_header(desc, spi, iv):
    header = bytearray([6, 1, desc.coff, (desc.pver << 2) | 1])
    header += spi.to_bytes(4, "big")
    header += iv.to_bytes(8, "big")
    return header


def patch_header(desc, template, index, count, payload_length, ipid, psp):
    if desc.psp:
        split = desc.l4 + 8
        header = bytearray(template[:split]) + psp + bytearray(template[split:])
    else:
        header = bytearray(template)
    header_length = len(header)
    trailer = desc.trailer_length
    l3 = desc.l3
    l4 = desc.l4

    if desc.ipv6:
        put16(header, l3 + 4, header_length - l3 - 40 + payload_length + trailer)
    else:
        checksum = get16(template, l3 + 10)
        total_length = header_length - l3 + payload_length + trailer
        checksum = rfc1624_update(checksum, get16(template, l3 + 2), total_length)
        checksum = rfc1624_update(checksum, get16(template, l3 + 4), ipid)
        put16(header, l3 + 2, total_length)
        put16(header, l3 + 4, ipid)
        put16(header, l3 + 10, checksum)

    if desc.psp:
        put16(header, l4 + 4, header_length - l4 + payload_length + trailer)
        put16(header, l4 + 6, 0)

    tcp = desc.tcp + (PSP_HEADER_BYTES if desc.psp else 0)
    sequence = get32(template, desc.tcp + 4)
    put32(header, tcp + 4, sequence + index * desc.mss)
    flags = header[tcp + 13]
    if index != count - 1:
        flags &= ~(TCP_FIN | TCP_PSH)
    if index != 0:
        flags &= ~TCP_CWR
    header[tcp + 13] = flags & 0xFF
    return header


# segment metadata and completions

def segment_tuser(desc, index, count, retransmission, payload_length, record=None, key_index=0,
                  spi=0, iv=0):
    tuser = desc.flow
    tuser |= desc.mode << 11
    tuser |= int(index == 0) << 13
    tuser |= int(index == count - 1) << 14
    tuser |= int(retransmission) << 15
    tuser |= payload_length << 16
    tuser |= desc.output_header_length << 30
    tuser |= (index % 1024) << 38
    if desc.mode == MODE_TLS:
        tuser |= visible_record_length(record.length, record.offset) << 48
        tuser |= (record.offset & 0x7FFF) << 64
        tuser |= key_index << 79
        tuser |= record.number << 91
    elif desc.mode == MODE_PSP:
        tuser |= spi << 48
        tuser |= iv << 80
    return tuser


def completion_record(desc, status, sequence):
    return desc.tag | (desc.flow << 16) | (status << 27) | ((sequence & MASK32) << 29)


@dataclass
class Segment:
    tuser: int
    data: bytes
    index: int
    payload_length: int
    header_length: int
    record: RecordState = None
    iv: int = 0

    @property
    def beats(self):
        return ceil_div(len(self.data), BEAT_BYTES)


@dataclass
class SendResult:
    descriptor: Descriptor
    status: int
    retransmission: bool = False
    sequence: int = 0
    segments: list = field(default_factory=list)
    completion: int = None
    resync: RecordState = None


def beats_of(data):
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep))
    return beats


# engine

class Engine:
    def __init__(self):
        self.contexts = {}
        self.resync = {}
        self.context_valid = False
        self.sends = 0
        self.segments = 0
        self.drops = 0

    def write_context(self, flow, value):
        self.contexts[flow] = value

    def read_context(self, flow):
        return self.contexts.get(flow, 0)

    def write_resync(self, set_index, way, entry):
        self.resync[(set_index, way)] = entry

    def read_resync(self, set_index, way):
        return self.resync.get((set_index, way), 0)

    def resync_lookup(self, flow, sequence, context_number):
        for way in range(RESYNC_WAYS):
            state = resync_hit(self.read_resync(flow & 0xFF, way), flow, sequence, context_number)
            if state is not None:
                return state
        return None

    def _write_record_entry(self, flow):
        def write(start, length, number):
            self.write_resync(flow & 0xFF, number % RESYNC_WAYS, resync_entry(flow, start, length, number))
        return write

    def _drop(self, desc, status, sequence):
        self.drops += 1
        return SendResult(desc, status, sequence=sequence,
                          completion=completion_record(desc, status, sequence))

    def send(self, tuser, data):
        desc = Descriptor.decode(tuser)
        self.sends += 1

        # descriptor checks come before the context-valid bit, because a bad descriptor has no sequence to report
        if not desc.valid:
            return self._drop(desc, STATUS_DESCRIPTOR_INVALID, 0)

        template = bytes(data[:desc.hlen])
        payload = bytes(data[desc.hlen:desc.hlen + desc.plen])
        if len(payload) != desc.plen:
            raise ValueError("send is shorter than its descriptor")
        sequence = get32(template, desc.tcp + 4)
        if not self.context_valid:
            return self._drop(desc, STATUS_CONTEXT_INVALID, sequence)

        # context read and retransmission detection
        # sends run one at a time in arrival order, so each sees every earlier send and host write of its flow
        context = self.read_context(desc.flow)
        retransmission = sequence != get_bits(context, *CTX_NEXT_SEQ)
        ipid = get_bits(context, *CTX_IPID)
        key_index = get_bits(context, *CTX_KEY_INDEX)
        spi = get_bits(context, *CTX_SPI)
        iv = get_bits(context, *CTX_IV)

        # record state at the first payload byte
        tracker = None
        resync = None
        if desc.mode == MODE_TLS:
            if retransmission:
                resync = self.resync_lookup(desc.flow, sequence, get_bits(context, *CTX_RECORD_NUMBER))
                if resync is None:
                    return self._drop(desc, STATUS_RESYNC_MISS, sequence)
                tracker = RecordTracker(resync)
            else:
                tracker = RecordTracker(RecordState(get_bits(context, *CTX_RECORD_OFFSET),
                                                    get_bits(context, *CTX_RECORD_LENGTH),
                                                    get_bits(context, *CTX_RECORD_NUMBER)))
        write_entry = None if retransmission else self._write_record_entry(desc.flow)

        # segmentation
        count = desc.segment_count
        result = SendResult(desc, STATUS_SENT, retransmission, sequence, resync=resync)
        for index in range(count):
            start = index * desc.mss
            payload_length = min(desc.mss, desc.plen - start)
            chunk = payload[start:start + payload_length]
            record = None
            if tracker is not None:
                record = tracker.state.copy()
                tracker.advance(chunk, sequence + start, write_entry)
            segment_iv = (iv + index) & MASK48
            psp = psp_header(desc, spi, segment_iv) if desc.psp else None
            header = patch_header(desc, template, index, count, payload_length, (ipid + index) & MASK16, psp)
            data_out = bytes(header) + chunk + bytes(desc.trailer_length)
            tuser_out = segment_tuser(desc, index, count, retransmission, payload_length, record, key_index,
                                      spi, segment_iv)
            result.segments.append(Segment(tuser_out, data_out, index, payload_length, len(header), record,
                                           segment_iv))
        self.segments += count

        # context write-back
        # the ipv4 id field advances for ipv6 sends as well, since the interface makes no exception for them
        context = set_bits(context, *CTX_IPID, ipid + count)
        if desc.psp:
            context = set_bits(context, *CTX_IV, iv + count)
        if not retransmission:
            context = set_bits(context, *CTX_NEXT_SEQ, sequence + desc.plen)
            if desc.mode == MODE_TLS:
                state = tracker.state
                context = set_bits(context, *CTX_RECORD_OFFSET, state.offset)
                context = set_bits(context, *CTX_RECORD_LENGTH, state.length)
                context = set_bits(context, *CTX_RECORD_NUMBER, state.number)
        self.write_context(desc.flow, context)

        if desc.creq:
            result.completion = completion_record(desc, STATUS_SENT, sequence)
        return result
