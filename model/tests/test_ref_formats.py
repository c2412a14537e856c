import random
import zlib

import pytest

from normalizer_ref.formats import (cell_words, event_word, lane_of, parity, window_bytes, window_charge,
                                    window_crc)


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# CHARGE
@pytest.mark.parametrize("payload, units", [(44, 4), (512, 10), (1500, 25), (2016, 33)])
def test_charge_examples(payload, units):
    assert window_charge(payload) == units


def test_charge_minimum_and_steps():
    assert window_charge(1) == 4
    assert window_charge(172) == 4          # 256 bytes with the full tail
    assert window_charge(173) == 5
    assert window_charge(236) == 5
    assert window_charge(237) == 6


# CRC
def test_crc_check_value():
    assert window_crc(b"123456789") == (0xCBF43926).to_bytes(4, "little")


def test_crc_against_zlib_and_bitwise():
    rng = random.Random(7)
    for length in (16, 17, 80, 2096):
        body = bytes(rng.getrandbits(8) for _ in range(length))
        assert window_crc(body) == zlib.crc32(body).to_bytes(4, "little")
        assert int.from_bytes(window_crc(body), "little") == bitwise_crc32(body)


def test_window_crc_is_sent_least_significant_byte_first():
    data = window_bytes(0x8, 3, 5, 0, b"", b"\x11\x22")
    crc = zlib.crc32(data[:-4])
    assert data[-4] == crc & 0xFF
    assert data[-1] == crc >> 24


# WINDOW HEADER
def test_window_header_layout():
    tail = bytes(range(10))
    payload = bytes(range(100, 200)) + bytes(200)
    data = window_bytes(0x5, 63, 0x1ABCD, 0x01020304, tail, payload, lseq=0xBEEF)
    assert data[0] == 0x5
    assert data[1] == 63
    assert data[2:4] == len(payload).to_bytes(2, "big")
    assert data[4:8] == bytes([0x00, 0x01, 0xAB, 0xCD])
    assert data[8:12] == bytes([1, 2, 3, 4])
    assert data[12] == 10
    assert data[13] == 0
    assert data[14:16] == bytes([0xBE, 0xEF])
    assert data[16:26] == tail
    assert data[26:-4] == payload
    assert len(data) == 16 + len(tail) + len(payload) + 4


def test_largest_window_is_2100_bytes():
    assert len(window_bytes(0, 0, 0, 0, bytes(64), bytes(2016))) == 2100


# LANE HASH
def test_lane_hash_matches_interface_formula():
    rng = random.Random(3)
    for flow in [0, 1, 2, 3, 4, 0x1FFFF, 0x10000] + [rng.randrange(131072) for _ in range(2000)]:
        folded = (flow ^ flow >> 2 ^ flow >> 4 ^ flow >> 6 ^ flow >> 8 ^ flow >> 10 ^ flow >> 12
                  ^ flow >> 14 ^ flow >> 16)
        assert lane_of(flow) == folded & 3


@pytest.mark.parametrize("flow, lane", [(0, 0), (1, 1), (4, 1), (5, 0), (0x10000, 1), (0x1FFFF, 1), (0xFFFF, 0)])
def test_lane_examples(flow, lane):
    assert lane_of(flow) == lane


def test_lanes_are_balanced():
    counts = [0] * 4
    for flow in range(131072):
        counts[lane_of(flow)] += 1
    assert counts == [32768] * 4


# EVENT WORD
def test_event_word_layout():
    assert event_word(2, 5, None) == 0x80000000 | (2 << 27) | (5 << 21)
    assert event_word(10, 63, 0x1FFFF) == 0x80000000 | (10 << 27) | (63 << 21) | (1 << 20) | 0x1FFFF


# CELL WORDS
def test_cell_parity_is_even():
    payload = bytes(random.Random(1).getrandbits(8) for _ in range(56))
    words = cell_words(0x1ABCD, 42, True, False, False, 56, 1234, 77, payload)
    assert parity(words[0]) == 0
    for k in range(7):
        assert (parity(words[k + 1]) + (words[0] >> (k + 1) & 1)) % 2 == 0
    assert words[0] >> 47 == 0x1ABCD
    assert words[0] >> 41 & 0x3F == 42
    assert words[1] >> 56 == payload[0]
