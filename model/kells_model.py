# Reference model of KELLS-FRA: fragment frames in, inner frames and counters out

SLICES = 6
SETS = 256
WAYS = 2
BLOCKS = 256
BLOCK_BYTES = 64
DESCRIPTORS = 256
DATAGRAM_LIMIT = 16384
# A completed datagram is taken as freed once the slice has taken its length
# again plus this many bytes of later input; the reader drains faster than the
# input fills. Tests with egress backpressure or near exhaustion drain instead.
PENDING_MARGIN = 4096
END_LIMIT = 65535
HASH_SEED = 0xFFFF
# base: the newest fragment's bytes win an overlap; eco: an overlap discards the datagram
REVISIONS = ("base", "eco")

# slice register addresses
REG_ID = 0x00
REG_TICK = 0x01
REG_TIMEOUT = 0x02
REG_SCAN = 0x03
REG_ACCEPTED = 0x10
REG_SENT = 0x11
REG_DROPS = 0x12
REG_TIMEOUTS = 0x13
REG_BYPASS = 0x14
REG_REFUSED = 0x15
REG_FREE = 0x16

# top register addresses
TOP_ID = 0x00
TOP_SLICES = 0x01
TOP_SEED = 0x02
TOP_ACCEPTED = 0x10
TOP_MALFORMED = 0x14
TOP_SENT = 0x18

SLICE_ID_VALUE = 0x4B530001
TOP_ID_VALUE = 0x4B460001


class AmbiguousCase(Exception):
    """The outcome depends on timing that the model does not know."""


# Hash

def crc16(value, seed=HASH_SEED, width=88):
    crc = seed & 0xFFFF
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def make_key(source, destination, protocol, ident):
    return (source << 56) | (destination << 24) | (protocol << 16) | ident


def hash_key(key, seed=HASH_SEED, slices=SLICES):
    crc = crc16(key, seed)
    set_index = crc & 0xFF
    slice_index = ((crc >> 8) * slices) >> 8
    return set_index, slice_index


# Tunnel headers

def vxlan_header(vni=0x123456, flags=0x08, port=4789, source_port=0xC000, udp_length=0):
    udp = bytes([source_port >> 8, source_port & 0xFF, port >> 8, port & 0xFF,
                 (udp_length >> 8) & 0xFF, udp_length & 0xFF, 0, 0])
    vxlan = bytes([flags, 0, 0, 0, (vni >> 16) & 0xFF, (vni >> 8) & 0xFF, vni & 0xFF, 0])
    return udp + vxlan


def gre_header(protocol_type, checksum=False, key=False, sequence=False,
               version=0, routing=False, erspan_o=False):
    flags = 0
    if checksum:
        flags |= 0x80
    if routing:
        flags |= 0x40
    if key:
        flags |= 0x20
    if sequence:
        flags |= 0x10
    header = bytes([flags, version & 7, protocol_type >> 8, protocol_type & 0xFF])
    if checksum:
        header += bytes([0xAB, 0xCD, 0, 0])
    if key:
        header += bytes([0x00, 0x00, 0x10, 0x01])
    if sequence:
        header += bytes([0x00, 0x00, 0x00, 0x07])
    if protocol_type == 0x88BE:
        header += bytes([0x10, 0x01, 0x00, 0x64, 0x00, 0x00, 0x00, 0x05])
    elif protocol_type == 0x22EB:
        header += bytes([0x20, 0x01, 0x00, 0x64, 0x12, 0x34, 0x56, 0x78,
                         0x00, 0x00, 0x00, 0x01 if erspan_o else 0x00])
        if erspan_o:
            header += bytes([0x08, 0x00, 0x00, 0x00, 0x9A, 0xBC, 0xDE, 0xF0])
    return header


def tunnel_strip(protocol, datagram):
    """Bytes removed ahead of the inner frame, or None for an unknown tunnel."""
    if protocol == 17:
        if len(datagram) < 16:
            return None
        destination_port = (datagram[2] << 8) | datagram[3]
        if destination_port != 4789:
            return None
        if not datagram[8] & 0x08:
            return None
        strip = 16
    elif protocol == 47:
        if len(datagram) < 4:
            return None
        flags = datagram[0]
        if datagram[1] & 7 or flags & 0x40:
            return None
        strip = 4
        for bit in (0x80, 0x20, 0x10):
            if flags & bit:
                strip += 4
        protocol_type = (datagram[2] << 8) | datagram[3]
        if protocol_type == 0x88BE:
            strip += 8
        elif protocol_type == 0x22EB:
            if len(datagram) < strip + 12:
                return None
            if datagram[strip + 11] & 1:
                strip += 20
            else:
                strip += 12
        else:
            return None
    else:
        return None

    # an empty inner frame is treated as no frame
    if strip >= len(datagram):
        return None
    return strip


# Outer frames

def ipv4_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def build_frame(source, destination, protocol, ident, offset, mf, payload,
                options=b"", total_length=None, ethertype=0x0800, version=4,
                ihl=None, truncate=None, pad=0):
    """Ethernet II + IPv4 frame carrying one fragment; offset in 8-byte units."""
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 4 * ihl + len(payload)
    ethernet = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                      0x02, 0x00, 0x00, 0x00, 0x00, 0x02,
                      ethertype >> 8, ethertype & 0xFF])
    flags_offset = (0x2000 if mf else 0) | (offset & 0x1FFF)
    header = bytearray([(version << 4) | (ihl & 0xF), 0,
                        (total_length >> 8) & 0xFF, total_length & 0xFF,
                        ident >> 8, ident & 0xFF,
                        flags_offset >> 8, flags_offset & 0xFF,
                        64, protocol, 0, 0])
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    header += options
    checksum = ipv4_checksum(header[:20])
    header[10] = checksum >> 8
    header[11] = checksum & 0xFF
    frame = ethernet + bytes(header) + payload + bytes(pad)
    if truncate is not None:
        frame = frame[:truncate]
    return frame


def beats(frame):
    """AXI4-Stream beats of a frame: list of (data int, keep int, last)."""
    result = []
    for start in range(0, len(frame), 16):
        chunk = frame[start:start + 16]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        result.append((data, keep, start + 16 >= len(frame)))
    return result


# Parser

class Fragment:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def meta(self):
        value = self.key
        value |= self.set_index << 88
        value |= self.offset << 96
        value |= self.mf << 109
        value |= self.length << 110
        value |= self.payload_start << 126
        value |= self.port << 133
        value |= self.bypass << 135
        return value


def parse_frame(frame, port, seed=HASH_SEED, slices=SLICES):
    """The top parser's checks and fields; None for a malformed frame."""
    if len(frame) < 34:
        return None
    ethertype = (frame[12] << 8) | frame[13]
    version = frame[14] >> 4
    ihl = frame[14] & 0xF
    if ethertype != 0x0800 or version != 4 or ihl < 5:
        return None
    protocol = frame[23]
    if protocol not in (17, 47):
        return None
    payload_start = 14 + 4 * ihl
    # the parser decides at beat 2: a longer frame that ends inside its options
    # reaches the slice as a short frame
    if len(frame) < payload_start and len(frame) <= 48:
        return None
    total_length = (frame[16] << 8) | frame[17]
    if total_length <= 4 * ihl:
        return None
    length = total_length - 4 * ihl
    flags_offset = (frame[20] << 8) | frame[21]
    mf = (flags_offset >> 13) & 1
    offset = flags_offset & 0x1FFF
    if mf and length % 8:
        return None
    if 8 * offset + length > END_LIMIT:
        return None
    ident = (frame[18] << 8) | frame[19]
    source = int.from_bytes(frame[26:30], "big")
    destination = int.from_bytes(frame[30:34], "big")
    key = make_key(source, destination, protocol, ident)
    set_index, slice_index = hash_key(key, seed, slices)
    payload = frame[payload_start:payload_start + length]
    return Fragment(key=key, protocol=protocol, set_index=set_index,
                    slice_index=slice_index, offset=offset, mf=mf,
                    length=length, payload_start=payload_start, port=port,
                    bypass=int(mf == 0 and offset == 0), payload=payload,
                    short=len(payload) < length)


# Slice

class Context:
    def __init__(self, key, protocol, port):
        self.key = key
        self.protocol = protocol
        self.port = port
        self.discard = False
        self.pieces = []
        self.data = bytearray()
        self.final_end = None
        self.blocks = 0
        self.descriptors = 0
        self.short = False
        self.tags = []


class Output:
    def __init__(self, port, data, station, tag=0):
        self.port = port
        self.data = data
        self.station = station
        self.tag = tag


def covered(pieces, end):
    """True if the pieces cover [0, end) without a hole."""
    position = 0
    for start, stop, _mf in sorted(pieces):
        if stop <= start:
            continue
        if start > position:
            return False
        position = max(position, stop)
        if position >= end:
            return True
    return position >= end


def final_end(pieces):
    """End of the first piece that holds a byte and whose fragment had MF clear, or None."""
    ends = [stop for start, stop, mf in pieces if not mf and stop > start]
    return min(ends) if ends else None


def overlaps(pieces, start, end):
    """True if [start, end) meets a byte that the pieces hold."""
    for piece_start, piece_end, _mf in pieces:
        if piece_start < piece_end and piece_start < end and piece_end > start:
            return True
    return False


class SliceModel:
    def __init__(self, station, revision="base"):
        assert revision in REVISIONS
        self.station = station
        self.revision = revision
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.free_blocks = BLOCKS
        self.free_descriptors = DESCRIPTORS
        self.pending = []
        self.input_bytes = 0
        self.outputs = []
        self.counters = {REG_ACCEPTED: 0, REG_SENT: 0, REG_DROPS: 0,
                         REG_TIMEOUTS: 0, REG_BYPASS: 0, REG_REFUSED: 0}

    # resources

    def _retire(self):
        kept = []
        for count, blocks, descriptors in self.pending:
            if self.input_bytes >= count + BLOCK_BYTES * blocks + PENDING_MARGIN:
                self.free_blocks += blocks
                self.free_descriptors += descriptors
            else:
                kept.append((count, blocks, descriptors))
        self.pending = kept

    def _allocate(self, blocks, descriptors):
        self._retire()
        pending_blocks = sum(entry[1] for entry in self.pending)
        pending_descriptors = sum(entry[2] for entry in self.pending)
        fits_now = (self.free_blocks >= blocks
                    and self.free_descriptors >= descriptors)
        fits_later = (self.free_blocks + pending_blocks >= blocks
                      and self.free_descriptors + pending_descriptors >= descriptors)
        if fits_now != fits_later:
            raise AmbiguousCase("allocation depends on the reader's frees")
        if fits_now:
            self.free_blocks -= blocks
            self.free_descriptors -= descriptors
        return fits_now

    def _release_later(self, blocks, descriptors):
        self.pending.append((self.input_bytes, blocks, descriptors))

    def sync(self):
        """Every completed datagram has been read and freed."""
        for _count, blocks, descriptors in self.pending:
            self.free_blocks += blocks
            self.free_descriptors += descriptors
        self.pending = []

    def status_word(self):
        return (self.free_descriptors << 16) | self.free_blocks

    # contexts

    def _lookup(self, fragment):
        ways = self.sets[fragment.set_index]
        for way, context in enumerate(ways):
            if context is not None and context.key == fragment.key:
                return way, context
        return None, None

    def _free_way(self, set_index):
        ways = self.sets[set_index]
        for way, context in enumerate(ways):
            if context is None:
                return way
        return None

    def open_contexts(self):
        count = 0
        for ways in self.sets:
            for context in ways:
                if context is not None:
                    count += 1
        return count

    def expire_key(self, key, set_index):
        """The datagram of this key has passed its timeout and been evicted."""
        ways = self.sets[set_index]
        for way, context in enumerate(ways):
            if context is not None and context.key == key:
                self.counters[REG_DROPS] += 1
                self.counters[REG_TIMEOUTS] += 1
                self.free_blocks += context.blocks
                self.free_descriptors += context.descriptors
                ways[way] = None
                return
        raise ValueError("no open datagram of that key")

    def expire_all(self):
        """Every open context has passed its timeout and been evicted."""
        for ways in self.sets:
            for way, context in enumerate(ways):
                if context is None:
                    continue
                self.counters[REG_DROPS] += 1
                self.counters[REG_TIMEOUTS] += 1
                self.free_blocks += context.blocks
                self.free_descriptors += context.descriptors
                ways[way] = None

    # one fragment at the slice input, in arrival order

    def fragment(self, fragment, tag=0):
        self.input_bytes += fragment.payload_start + len(fragment.payload)
        blocks = -(-fragment.length // BLOCK_BYTES)
        end = 8 * fragment.offset + fragment.length

        # a bypass frame is refused for the same causes as a fragment
        if fragment.bypass:
            if end > DATAGRAM_LIMIT or not self._allocate(blocks, 1):
                self.counters[REG_REFUSED] += 1
                self.counters[REG_DROPS] += 1
                return
            self.counters[REG_BYPASS] += 1
            self._release_later(blocks, 1)
            if fragment.short:
                self.counters[REG_REFUSED] += 1
                self.counters[REG_DROPS] += 1
                return
            self._deliver(fragment.protocol, bytes(fragment.payload), fragment.port, tag)
            return

        refused = end > DATAGRAM_LIMIT or not self._allocate(blocks, 1)

        way, context = self._lookup(fragment)
        if context is None:
            way = self._free_way(fragment.set_index)
            if way is None:
                # set full: the fragment is dropped on its own
                self.counters[REG_REFUSED] += 1
                self.counters[REG_DROPS] += 1
                if not refused:
                    self._release_later(blocks, 1)
                return
            context = Context(fragment.key, fragment.protocol, fragment.port)
            self.sets[fragment.set_index][way] = context

        if refused:
            self.counters[REG_REFUSED] += 1
            context.discard = True
            return

        self.counters[REG_ACCEPTED] += 1
        context.blocks += blocks
        context.descriptors += 1
        if tag:
            context.tags.append(tag)
        if fragment.short:
            self.counters[REG_REFUSED] += 1
            context.short = True

        start = 8 * fragment.offset
        if self.revision == "eco" and overlaps(context.pieces, start, end):
            context.discard = True
        self._insert(context, start, end, fragment.mf)
        if len(context.data) < end:
            context.data.extend(bytes(end - len(context.data)))
        context.data[start:start + len(fragment.payload)] = fragment.payload
        context.final_end = final_end(context.pieces)

        if context.final_end is not None and covered(context.pieces, context.final_end):
            self.sets[fragment.set_index][way] = None
            self._release_later(context.blocks, context.descriptors)
            if context.discard or context.short:
                self.counters[REG_DROPS] += 1
                return
            # the tunnel header is parsed from the datagram, across pieces
            datagram = bytes(context.data[:context.final_end])
            self._deliver(context.protocol, datagram, context.port,
                          context.tags[-1] if context.tags else 0)

    def _insert(self, context, start, end, mf):
        """Base overlap: the newest fragment wins; an enclosing piece splits."""
        kept = []
        for piece_start, piece_end, piece_mf in context.pieces:
            if piece_end <= start or piece_start >= end:
                kept.append((piece_start, piece_end, piece_mf))
            elif piece_start < start and piece_end > end:
                if self._allocate(0, 1):
                    context.descriptors += 1
                else:
                    context.discard = True
                kept.append((piece_start, start, 1))
                kept.append((end, piece_end, piece_mf))
            elif piece_start >= start and piece_end <= end:
                kept.append((piece_start, piece_start, piece_mf))
            elif piece_start < start:
                kept.append((piece_start, start, 1))
            else:
                kept.append((end, piece_end, piece_mf))
        kept.append((start, end, mf))
        context.pieces = kept

    def _deliver(self, protocol, datagram, port, tag):
        strip = tunnel_strip(protocol, datagram)
        if strip is None:
            self.counters[REG_DROPS] += 1
            return
        self.counters[REG_SENT] += 1
        self.outputs.append(Output(port, datagram[strip:], self.station, tag))


# Block

class BlockModel:
    def __init__(self, slices=SLICES, seed=HASH_SEED, revision="base"):
        self.slice_count = slices
        self.seed = seed
        self.revision = revision
        self.slices = [SliceModel(index + 1, revision) for index in range(slices)]
        self.accepted = [0] * 4
        self.malformed = [0] * 4
        self.sent = [0] * 4

    def ingress(self, port, frame, tag=0):
        # every frame counts as accepted at its port, malformed ones too
        self.accepted[port] += 1
        fragment = parse_frame(frame, port, self.seed, self.slice_count)
        if fragment is None:
            self.malformed[port] += 1
            return None
        self.slices[fragment.slice_index].fragment(fragment, tag)
        return fragment

    def sync(self):
        for slice_model in self.slices:
            slice_model.sync()

    def expire_all(self):
        for slice_model in self.slices:
            slice_model.expire_all()

    def collect(self):
        """Outputs produced since the last call, with port counters updated."""
        result = []
        for slice_model in self.slices:
            for output in slice_model.outputs:
                self.sent[output.port] += 1
                result.append(output)
            slice_model.outputs = []
        return result
