# Hand-worked cases for the reference model
import itertools

import kells_model as km


SOURCE = 0x0A000001
DESTINATION = 0x0A000002


def vxlan_datagram(inner_length, seed=1):
    inner = bytes((seed * 7 + i * 13) & 0xFF for i in range(inner_length))
    return km.vxlan_header() + inner, inner


def fragment(ident, offset_bytes, payload, mf, port=0, protocol=17, **extra):
    frame = km.build_frame(SOURCE, DESTINATION, protocol, ident,
                           offset_bytes // 8, mf, payload, **extra)
    return km.parse_frame(frame, port)


def split(datagram, sizes):
    pieces = []
    position = 0
    for size in sizes:
        pieces.append((position, datagram[position:position + size]))
        position += size
    pieces.append((position, datagram[position:]))
    return pieces


# hash

def test_crc_check_value():
    # CRC-16 with polynomial 0x1021, start 0xFFFF, no reflection: "123456789" gives 0x29B1
    value = int.from_bytes(b"123456789", "big")
    assert km.crc16(value, 0xFFFF, 72) == 0x29B1


def test_slice_index_range():
    for ident in range(2000):
        key = km.make_key(SOURCE, DESTINATION, 17, ident)
        set_index, slice_index = km.hash_key(key)
        assert 0 <= set_index < 256
        assert 0 <= slice_index < km.SLICES
        crc = km.crc16(key)
        assert slice_index == (crc >> 8) * km.SLICES // 256


def test_meta_fields():
    parsed = fragment(5, 1480, bytes(64), 1, port=2)
    meta = parsed.meta()
    assert meta & ((1 << 88) - 1) == parsed.key
    assert (meta >> 96) & 0x1FFF == 185
    assert (meta >> 109) & 1 == 1
    assert (meta >> 110) & 0xFFFF == 64
    assert (meta >> 126) & 0x7F == 34
    assert (meta >> 133) & 3 == 2
    assert (meta >> 135) & 1 == 0


# parser checks

def test_malformed():
    good = km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(64))
    assert km.parse_frame(good, 0) is not None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 6, 1, 0, 1, bytes(64)), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(64), ethertype=0x86DD), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(64), version=6), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(64), ihl=4), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(60)), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, b"", total_length=20), 0) is None
    assert km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 8190, 0, bytes(64)), 0) is None
    assert km.parse_frame(good[:30], 0) is None
    # options: the header ends at byte 38
    options = km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 1, bytes(64), options=bytes(4))
    assert km.parse_frame(options, 0).payload_start == 38
    assert km.parse_frame(options[:37], 0) is None
    # a short frame passes the parser and is caught in the slice
    short = km.parse_frame(km.build_frame(SOURCE, DESTINATION, 17, 1, 0, 0, bytes(1480), truncate=64), 0)
    assert short is not None and short.short


# tunnels

def test_tunnel_strip_lengths():
    inner = bytes(range(60))
    assert km.tunnel_strip(17, km.vxlan_header() + inner) == 16
    assert km.tunnel_strip(17, km.vxlan_header(port=53) + inner) is None
    assert km.tunnel_strip(17, km.vxlan_header(flags=0) + inner) is None
    assert km.tunnel_strip(47, km.gre_header(0x88BE) + inner) == 12
    assert km.tunnel_strip(47, km.gre_header(0x88BE, key=True, sequence=True) + inner) == 20
    assert km.tunnel_strip(47, km.gre_header(0x22EB) + inner) == 16
    assert km.tunnel_strip(47, km.gre_header(0x22EB, erspan_o=True) + inner) == 24
    assert km.tunnel_strip(47, km.gre_header(0x22EB, checksum=True, key=True, sequence=True) + inner) == 28
    assert km.tunnel_strip(47, km.gre_header(0x88BE, routing=True) + inner) is None
    assert km.tunnel_strip(47, km.gre_header(0x88BE, version=1) + inner) is None
    assert km.tunnel_strip(47, km.gre_header(0x6558) + inner) is None


# reassembly

def reassemble(pieces, order, protocol=17, ident=1):
    slice_model = km.SliceModel(1)
    for index in order:
        offset, payload = pieces[index]
        mf = int(index != len(pieces) - 1)
        slice_model.fragment(fragment(ident, offset, payload, mf, protocol=protocol))
    return slice_model


def test_dr1_every_order():
    datagram, inner = vxlan_datagram(3460 - 16)
    pieces = split(datagram, [1480, 1480])
    for order in itertools.permutations(range(3)):
        slice_model = reassemble(pieces, order)
        assert len(slice_model.outputs) == 1
        assert slice_model.outputs[0].data == inner
        slice_model.sync()
        assert slice_model.status_word() == (256 << 16) | 256


def test_six_fragments_every_order():
    datagram, inner = vxlan_datagram(6 * 24 - 16 - 4)
    pieces = split(datagram, [24] * 5)
    for order in itertools.permutations(range(6)):
        slice_model = reassemble(pieces, order)
        assert [output.data for output in slice_model.outputs] == [inner]


def test_overlap_newest_wins():
    datagram, inner = vxlan_datagram(200)
    slice_model = km.SliceModel(1)
    older = bytes([0xAA]) * 64
    slice_model.fragment(fragment(1, 64, older, 1))
    slice_model.fragment(fragment(1, 0, datagram[0:96], 1))
    slice_model.fragment(fragment(1, 96, datagram[96:], 0))
    expected = datagram[16:]
    assert slice_model.outputs[0].data == expected


def test_fragment_inside_older():
    # A [0,1024), B [256,512), C [1024,1200) MF=0
    datagram, _inner = vxlan_datagram(1200 - 16)
    newer = bytes([0x5A]) * 256
    slice_model = km.SliceModel(1)
    slice_model.fragment(fragment(1, 0, datagram[0:1024], 1))
    slice_model.fragment(fragment(1, 256, newer, 1))
    assert slice_model.free_descriptors == 256 - 3
    slice_model.fragment(fragment(1, 1024, datagram[1024:], 0))
    expected = datagram[0:256] + newer + datagram[512:1024] + datagram[1024:]
    assert slice_model.outputs[0].data == expected[16:]
    slice_model.sync()
    assert slice_model.status_word() == (256 << 16) | 256


def test_stale_fragment_beyond_final():
    datagram, _inner = vxlan_datagram(1600 - 16)
    slice_model = km.SliceModel(1)
    slice_model.fragment(fragment(1, 1600, bytes(800), 1))
    slice_model.fragment(fragment(1, 0, datagram[0:800], 1))
    slice_model.fragment(fragment(1, 800, datagram[800:1600], 0))
    assert slice_model.outputs[0].data == datagram[16:]
    assert slice_model.open_contexts() == 0
    slice_model.sync()
    assert slice_model.status_word() == (256 << 16) | 256


def test_covered_final_piece_ends_nothing():
    # [800,1000) MF=0, then [800,1200) MF=1 over it, then [0,800): no end, so no frame
    datagram, _inner = vxlan_datagram(1200 - 16)
    for revision in km.REVISIONS:
        slice_model = km.SliceModel(1, revision)
        slice_model.fragment(fragment(1, 800, datagram[800:1000], 0))
        slice_model.fragment(fragment(1, 800, datagram[800:1200], 1))
        slice_model.fragment(fragment(1, 0, datagram[0:800], 1))
        assert slice_model.outputs == []
        assert slice_model.open_contexts() == 1
        slice_model.expire_all()
        assert slice_model.counters[km.REG_DROPS] == 1
        assert slice_model.counters[km.REG_TIMEOUTS] == 1
        assert slice_model.status_word() == (256 << 16) | 256


def test_trimmed_final_piece_loses_its_end():
    # the back of the MF-clear piece [128,400) is overwritten by [256,512) MF=1
    datagram, inner = vxlan_datagram(640 - 16)
    slice_model = km.SliceModel(1)
    slice_model.fragment(fragment(1, 128, datagram[128:400], 0))
    slice_model.fragment(fragment(1, 256, datagram[256:512], 1))
    slice_model.fragment(fragment(1, 0, datagram[0:128], 1))
    assert slice_model.outputs == []
    slice_model.fragment(fragment(1, 512, datagram[512:], 0))
    assert [output.data for output in slice_model.outputs] == [inner]


def test_exhaust_two_jumbo_datagrams():
    # two 9,016 B datagrams in 1,480 B fragments (24 blocks each, 3 for the last)
    # need 2 x 147 blocks; interleaved, the sixth fragment of each is refused
    slice_model = km.SliceModel(1)
    first, _ = vxlan_datagram(9016 - 16, seed=1)
    second, _ = vxlan_datagram(9016 - 16, seed=2)
    for position in range(0, 9016, 1480):
        for ident, datagram in ((1, first), (2, second)):
            payload = datagram[position:position + 1480]
            mf = int(position + 1480 < 9016)
            slice_model.fragment(fragment(ident, position, payload, mf))
    assert slice_model.counters[km.REG_REFUSED] == 2
    assert slice_model.counters[km.REG_SENT] == 0
    assert slice_model.free_blocks == 256 - 10 * 24 - 2 * 3
    slice_model.sync()
    slice_model.expire_all()
    assert slice_model.counters[km.REG_DROPS] == 2
    assert slice_model.status_word() == (256 << 16) | 256


def test_datagram_over_limit():
    datagram, _ = vxlan_datagram(20000 - 16)
    slice_model = km.SliceModel(1)
    for position in range(0, 20000, 1480):
        payload = datagram[position:position + 1480]
        slice_model.fragment(fragment(1, position, payload, int(position + 1480 < 20000)))
    # the eleventh fragment finds 16 blocks of 24 free; the last three end past 16,384 B
    assert slice_model.counters[km.REG_REFUSED] == 4
    assert slice_model.outputs == []
    slice_model.expire_all()
    assert slice_model.counters[km.REG_DROPS] == 1
    assert slice_model.status_word() == (256 << 16) | 256


def test_set_full():
    slice_model = km.SliceModel(1)
    for ident in (1, 2, 3):
        parsed = fragment(ident, 0, bytes(64), 1)
        parsed.set_index = 17
        slice_model.fragment(parsed)
    assert slice_model.counters[km.REG_REFUSED] == 1
    assert slice_model.counters[km.REG_DROPS] == 1
    assert slice_model.counters[km.REG_ACCEPTED] == 2


def test_unknown_tunnel_counted_once():
    datagram = km.vxlan_header(port=53) + bytes(100)
    slice_model = reassemble(split(datagram, [64]), (1, 0))
    assert slice_model.outputs == []
    assert slice_model.counters[km.REG_DROPS] == 1


def test_short_frame_dropped():
    datagram, _ = vxlan_datagram(200)
    slice_model = km.SliceModel(1)
    slice_model.fragment(fragment(1, 0, datagram[0:128], 1, truncate=64))
    slice_model.fragment(fragment(1, 128, datagram[128:], 0))
    assert slice_model.outputs == []
    assert slice_model.counters[km.REG_DROPS] == 1
    assert slice_model.counters[km.REG_REFUSED] == 1


def test_ambiguous_allocation_detected():
    # a 9,000 B datagram completes and holds 146 blocks until the reader frees them
    slice_model = km.SliceModel(1)
    datagram = km.vxlan_header() + bytes(9000 - 16)
    for position in range(0, 9000, 1480):
        slice_model.fragment(fragment(1, position, datagram[position:position + 1480],
                                      int(position + 1480 < len(datagram))))
    assert slice_model.free_blocks == 110
    for position in range(0, 4 * 1480, 1480):
        slice_model.fragment(fragment(2, position, bytes(1480), 1))
    try:
        slice_model.fragment(fragment(2, 4 * 1480, bytes(1480), 1))
    except km.AmbiguousCase:
        return
    raise AssertionError("allocation against pending frees not flagged")


def test_tunnel_header_outside_first_piece():
    # an 8-byte first piece can't hold the 16-byte VXLAN header: unknown tunnel
    datagram, _ = vxlan_datagram(100)
    slice_model = reassemble(split(datagram, [8]), (0, 1))
    assert slice_model.outputs == []
    assert slice_model.counters[km.REG_DROPS] == 1


def test_hash_worked_example():
    # the specification's example: 10.0.0.1 to 10.0.0.2, protocol 47, id 0x1234
    key = km.make_key(0x0A000001, 0x0A000002, 47, 0x1234)
    assert km.crc16(key) == 0x36F6
    assert km.hash_key(key) == (0xF6, 1)


def test_block_counters():
    block = km.BlockModel()
    datagram = km.vxlan_header() + bytes(100)
    block.ingress(2, km.build_frame(SOURCE, DESTINATION, 17, 7, 0, 0, datagram))
    block.ingress(2, km.build_frame(SOURCE, DESTINATION, 6, 7, 0, 0, datagram))
    outputs = block.collect()
    assert block.accepted[2] == 2
    assert block.malformed[2] == 1
    assert block.sent[2] == 1
    assert outputs[0].data == bytes(100)
    assert sum(s.counters[km.REG_BYPASS] for s in block.slices) == 1


# eco revision: an overlap discards the datagram

def test_eco_overlap_discards_once():
    datagram, _inner = vxlan_datagram(400 - 16)
    for order in ([(0, 200), (128, 400)], [(128, 400), (0, 136)], [(0, 200), (0, 200), (200, 400)]):
        slice_model = km.SliceModel(1, "eco")
        for start, end in order:
            slice_model.fragment(fragment(1, start, datagram[start:end], int(end < 400)))
        assert slice_model.outputs == []
        assert slice_model.counters[km.REG_DROPS] == 1
        assert slice_model.open_contexts() == 0
        slice_model.sync()
        assert slice_model.status_word() == (256 << 16) | 256


def test_eco_touching_pieces_kept():
    datagram, inner = vxlan_datagram(400 - 16)
    for order in ([(256, 400), (0, 128), (128, 256)], [(0, 128), (256, 400), (128, 256)]):
        slice_model = km.SliceModel(1, "eco")
        for start, end in order:
            slice_model.fragment(fragment(1, start, datagram[start:end], int(end < 400)))
        assert [output.data for output in slice_model.outputs] == [inner]
        assert slice_model.counters[km.REG_DROPS] == 0


def test_eco_discarded_datagram_times_out_once():
    datagram, _inner = vxlan_datagram(400 - 16)
    slice_model = km.SliceModel(1, "eco")
    slice_model.fragment(fragment(1, 0, datagram[0:200], 1))
    slice_model.fragment(fragment(1, 128, datagram[128:264], 1))
    slice_model.expire_all()
    assert slice_model.counters[km.REG_DROPS] == 1
    assert slice_model.counters[km.REG_TIMEOUTS] == 1
    assert slice_model.status_word() == (256 << 16) | 256


def test_base_overlap_unchanged():
    datagram, inner = vxlan_datagram(400 - 16)
    slice_model = km.SliceModel(1)
    for start, end in [(0, 200), (128, 400)]:
        slice_model.fragment(fragment(1, start, datagram[start:end], int(end < 400)))
    assert [output.data for output in slice_model.outputs] == [inner]
