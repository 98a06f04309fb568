# ----------------------------------------------------------------------
# test_hnf_model.py
# Unit tests of the Tufa-HNF reference model
# ----------------------------------------------------------------------

import random
import subprocess
import sys
from pathlib import Path

import pytest

import hnf_model as model

MODEL_PATH = Path(__file__).with_name('hnf_model.py')

# ----------------------------------------------------------------------
# Frame and beat builders
# ----------------------------------------------------------------------


def ip_checksum(header):
    words = [(header[index] << 8) | header[index + 1] for index in range(0, len(header), 2)]
    return ~model.ones_complement_sum(words) & 0xFFFF


def tcp_checksum(frame, layer3, layer4, total_length):
    segment = bytearray(frame[layer4:layer3 + total_length])
    segment[16:18] = b'\0\0'
    if len(segment) % 2:
        segment.append(0)
    pseudo = frame[layer3 + 12:layer3 + 20] + bytes([0, 6]) + len(segment).to_bytes(2, 'big')
    return ip_checksum(pseudo + segment)


def build_frame(tagged=True, version=4, ihl=5, total_length=None, ttl=64, dscp_ecn=0x00,
                fragment=0x4000, protocol=6, flags=0x18, tcp_byte12=0x50, payload=8,
                options=None, fix_checksum=True):
    """66-byte tagged TCP frame by default, with both checksums right."""
    ethernet = bytes(6 * [0x02]) + bytes(6 * [0x04])
    if tagged:
        ethernet += bytes([0x81, 0x00, 0x00, 0x05])
    ethernet += bytes([0x08, 0x00])
    layer3 = len(ethernet)
    header_length = 4 * ihl if ihl >= 5 else 20
    natural_length = header_length + 20 + payload
    if total_length is None:
        total_length = natural_length
    header = bytearray(header_length)
    header[0] = (version << 4) | ihl
    header[1] = dscp_ecn
    header[2:4] = total_length.to_bytes(2, 'big')
    header[4:6] = b'\x12\x34'
    header[6:8] = fragment.to_bytes(2, 'big')
    header[8] = ttl
    header[9] = protocol
    header[12:16] = bytes([10, 0, 0, 1])
    header[16:20] = bytes([10, 0, 0, 2])
    header[20:] = options if options is not None else bytes(header_length - 20)
    if fix_checksum:
        header[10:12] = ip_checksum(header).to_bytes(2, 'big')
    tcp = bytearray(20)
    tcp[0:4] = bytes([0x04, 0xD2, 0x00, 0x50])
    tcp[12] = tcp_byte12
    tcp[13] = flags
    tcp[14:16] = b'\xff\xff'
    frame = bytearray(ethernet + header + tcp + bytes((index & 0xFF) for index in range(1, payload + 1)))
    layer4 = layer3 + header_length
    if len(frame) >= layer3 + total_length >= layer4 + 18:
        frame[layer4 + 16:layer4 + 18] = tcp_checksum(frame, layer3, layer4, total_length).to_bytes(2, 'big')
    return bytes(frame)


def pack(frames, start_segment=0, idle_beats=1):
    """Frames back to back from start_segment, as (valid, sop, eop, empty, data) beats."""
    segments = [None] * start_segment
    for frame in frames:
        pieces = [frame[offset:offset + 16] for offset in range(0, len(frame), 16)]
        for number, piece in enumerate(pieces):
            last = number == len(pieces) - 1
            segments.append((piece, number == 0, last, 16 - len(piece) if last else 0))
    segments += [None] * (-len(segments) % 8 + 8 * idle_beats)
    beats = []
    for base in range(0, len(segments), 8):
        beat = model.InBeat()
        data = bytearray(128)
        for segment, entry in enumerate(segments[base:base + 8]):
            if entry is None:
                continue
            piece, start, end, empty = entry
            data[16 * segment:16 * segment + len(piece)] = piece
            beat.valid[segment] = 1
            beat.sop[segment] = int(start)
            beat.eop[segment] = int(end)
            beat.empty[segment] = empty
        beat.data = bytes(data)
        beats.append(beat)
    return beats


def unpack(out_beats):
    """Frames of the output bus, with their slow and error marks."""
    frames = []
    current = None
    for beat in out_beats:
        for segment in range(8):
            if not beat.valid[segment]:
                continue
            piece = beat.data[16 * segment:16 * segment + 16]
            if beat.sop[segment]:
                current = [bytearray(), beat.slow[segment], 0]
                frames.append(current)
            if beat.eop[segment]:
                piece = piece[:16 - beat.empty[segment]]
                current[2] = beat.error[segment]
            current[0] += piece
    return [(bytes(data), slow, error) for data, slow, error in frames]


def default_tile():
    return model.TileConfig()

# ----------------------------------------------------------------------
# Packet level
# ----------------------------------------------------------------------


def test_good_frame_passes_unchanged():
    frame = build_frame()
    assert len(frame) == 66
    assert model.ones_complement_sum(
        [(frame[index] << 8) | frame[index + 1] for index in range(18, 38, 2)]) == 0xFFFF
    result = model.judge(frame, False, default_tile(), 60)
    assert (result.verdict, result.reason, result.expected_length) == ('PASS', None, 66)
    assert result.data == frame


RULE_CASES = [
    (1,  dict(), 'DROP', 'RUNT'),
    (2,  dict(), 'PASS', None),
    (3,  dict(version=6), 'DROP', model.BAD_VERSION),
    (4,  dict(ihl=4), 'DROP', model.BAD_IHL),
    (5,  dict(ihl=15, options=bytes(40)), 'SLOW', model.SLOW_PATH),
    (6,  dict(payload=4, total_length=100), 'DROP', model.BAD_LENGTH),
    (7,  dict(fix_checksum=False), 'DROP', model.BAD_CHECKSUM),
    (8,  dict(total_length=30), 'DROP', model.TINY_FRAGMENT),
    (9,  dict(fragment=0x0001), 'DROP', model.OVERLAP_FRAGMENT),
    (10, dict(ihl=8, options=bytes(12)), 'SLOW', model.SLOW_PATH),
    (11, dict(flags=0x03), 'DROP', model.SYN_FIN),
    (12, dict(ttl=3), 'PASS', None),
]


@pytest.mark.parametrize('rule, fields, verdict, reason', RULE_CASES)
def test_each_verdict_rule(rule, fields, verdict, reason):
    frame = build_frame(**fields)
    tile = default_tile()
    tile.ttl_floor = 10
    tile.rules |= model.RULE_TTL_FLOOR
    if rule == 1:
        frame = frame[:59]
    if rule == 2:
        frame = frame[:16] + b'\x86\xdd' + frame[18:]
    result = model.judge(frame, len(frame) <= 64, tile, 60)
    assert (result.verdict, result.reason) == (verdict, reason)
    if verdict != 'PASS' or rule == 2:
        assert result.data == frame
    if rule == 12:
        assert result.data[18 + 8] == 10
        assert result.data != frame


def test_checksum_update_matches_full_recompute():
    generator = random.Random(5)
    for _ in range(300):
        ihl = generator.choice([5, 6])
        options = bytes(generator.randrange(256) for _ in range(4 * ihl - 20))
        frame = build_frame(ihl=ihl, options=options, ttl=generator.randrange(256),
                            dscp_ecn=generator.randrange(256), flags=generator.randrange(256) & ~0x01,
                            tcp_byte12=0x50 | generator.randrange(16))
        tile = model.TileConfig(dscp_map=[generator.randrange(64) for _ in range(64)],
                                ttl_floor=generator.randrange(256),
                                scrub_mask=generator.randrange(4096),
                                rules=0x0F | (generator.randrange(8) << 4) & ~0x40)
        result = model.judge(frame, False, tile, 60)
        assert result.verdict == 'PASS'
        data = result.data
        header = data[18:18 + 4 * ihl]
        assert model.ones_complement_sum(
            [(header[index] << 8) | header[index + 1] for index in range(0, len(header), 2)]) == 0xFFFF
        cleared = bytearray(header)
        cleared[10:12] = b'\0\0'
        assert header[10:12] == ip_checksum(cleared).to_bytes(2, 'big')
        layer4 = 18 + 4 * ihl
        total_length = (data[20] << 8) | data[21]
        assert data[layer4 + 16:layer4 + 18] == tcp_checksum(data, 18, layer4, total_length).to_bytes(2, 'big')
        assert data[layer4 + 13] & tile.scrub_mask == 0


def test_unchanged_packet_keeps_every_byte():
    frame = bytearray(build_frame())
    frame[22:24] = b'\0\0'
    frame[28:30] = b'\0\0'
    rest = model.ones_complement_sum([(frame[index] << 8) | frame[index + 1] for index in range(18, 38, 2)])
    frame[22:24] = ((0xFFFF - rest) % 0xFFFF).to_bytes(2, 'big')
    frame[28:30] = b'\xff\xff'
    tile = model.TileConfig(rules=0x7F)
    result = model.judge(bytes(frame), False, tile, 60)
    assert result.verdict == 'PASS'
    assert result.data == bytes(frame)


# ----------------------------------------------------------------------
# Bus level
# ----------------------------------------------------------------------


def test_compaction_and_drop_across_beats():
    good = build_frame()
    bad = build_frame(version=5, payload=40)
    beats = pack([good, bad, good], start_segment=1)
    block = model.Block()
    out = block.run(beats)
    assert len(out) == len(beats)
    assert unpack(out) == [(good, 0, 0), (good, 0, 0)]
    assert out[0].valid == [1, 1, 1, 1, 1, 0, 0, 0]
    assert out[1].valid == [1, 1, 1, 0, 0, 0, 0, 0] and out[1].sop[0] == 1
    assert out[2].valid == [1, 1, 0, 0, 0, 0, 0, 0] and out[2].eop[1] == 1
    assert out[1].data[:16] == good[:16]
    assert out[1].data[48:] == bytes(80)
    assert block.tile_counters[6][model.BAD_VERSION] == 1


def test_runt_is_removed_and_counted():
    runt = build_frame(payload=0)[:40]
    good = build_frame()
    block = model.Block()
    out = block.run(pack([runt, good]))
    assert unpack(out) == [(good, 0, 0)]
    assert block.top_counters[model.RUNTS] == 1
    assert out[0].sop[0] == 1


def test_long_frame_has_length_error():
    long = build_frame(payload=1600 - 66 + 8)
    short = build_frame(total_length=200, payload=100)
    block = model.Block()
    out = block.run(pack([long, short], start_segment=5))
    assert unpack(out) == [(long, 0, 1), (short, 0, 1)]
    assert block.top_counters[model.LENGTH_ERRORS] == 2


def test_orphans_after_reset_are_discarded():
    good = build_frame()
    beats = pack([good, good])
    beats[0].sop[0] = 0
    block = model.Block()
    out = block.run(beats)
    assert unpack(out) == [(good, 0, 0)]
    assert block.top_counters[model.DISCARDED_SEGMENTS] == 5
    assert out[0].valid == [1, 1, 1, 0, 0, 0, 0, 0]


def test_slow_mark_and_tile_counter():
    slow = build_frame(ihl=8, options=bytes(12))
    block = model.Block()
    out = block.run(pack([slow], start_segment=6))
    assert unpack(out) == [(slow, 1, 0)]
    assert block.tile_counters[6][model.SLOW_PATH] == 1

# ----------------------------------------------------------------------
# Files and command line
# ----------------------------------------------------------------------


def test_files_and_command_line(tmp_path):
    prefix = tmp_path / 'case'
    beats = pack([build_frame(ttl=1), build_frame()], start_segment=2)
    beats[1].sop[7] = 1
    model.write_rx_hex(f'{prefix}.rx.hex', beats)
    writes = [(15, 0x040, 5), (15, 0x042, 0x71), (8, 0x003, 1000)]
    model.write_cfg_hex(f'{prefix}.cfg.hex', writes)
    assert model.read_cfg_hex(f'{prefix}.cfg.hex') == writes
    assert model.read_rx_hex(f'{prefix}.rx.hex') == beats
    subprocess.run([sys.executable, str(MODEL_PATH), str(prefix)], check=True)
    tx_lines = Path(f'{prefix}.tx.hex').read_text().split()
    cnt_lines = Path(f'{prefix}.cnt.hex').read_text().split()
    assert len(tx_lines) == len(beats) and all(len(line) == 274 for line in tx_lines)
    assert len(cnt_lines) == 68 and int(cnt_lines[64 + model.PROTOCOL_ERRORS], 16) == 1
    first = int(tx_lines[0], 16)
    assert (first >> 1024) & 0xFF == 0x3F
    assert (first >> 8 * (18 + 8)) & 0xFF == 5
