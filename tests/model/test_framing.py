"""Frame header, packets and commands"""

import numpy as np
import pytest

from gmunden import framing
from gmunden.framing import HeaderFields


def test_header_words():
    print("header words and XOR checksum from known fields")
    words = framing.frame_header(pulse_index=0x12345678, wavelength=2, frame_type=1,
                                 invalid=True, frames_lost=True, right_lane_fault=True,
                                 settings_seq=0xBEEF, n_s=0xAB, phase=5, offset=-29,
                                 fire_cycle=0xCAFEF00D, saturated=70000, parity_errors=3)
    expected = [0x50410108, 0x12345678, 0xBEEF0856, 0x00004000, 0xFFE305AB, 0xCAFEF00D,
                0x0003FFFF]
    checksum = 0
    for word in expected:
        checksum ^= word
    assert [int(word) for word in words] == expected + [checksum]


def test_header_round_trip():
    print("header parse after build, and a corrupted checksum")
    fields = HeaderFields(pulse_index=77, wavelength=1, overrun=True, deadline_missed=True,
                          left_clock_lost=True, offset=-32, n_s=4, phase=0, saturated=12)
    words = framing.frame_header(fields)
    assert framing.parse_header(words) == fields
    for word in range(8):
        damaged = words.copy()
        damaged[word] ^= 1 << (word * 3)
        with pytest.raises(ValueError):
            framing.parse_header(damaged)


def test_frame_packet():
    print("frame packet header, length and trailer")
    header = framing.frame_header(pulse_index=3)
    payload = np.arange(16384, dtype=np.uint32)
    words = framing.frame_packet(header, payload, sequence=0x1FF)
    assert len(words) == 16394
    assert words[0] == 0xA5100000 | 16393
    assert (words[1:9] == header).all() and (words[9:-1] == payload).all()
    assert words[-1] == 0x5AFF0000
    kind, body, sequence, padded, abort = framing.split_packet(words)
    assert (kind, sequence, padded, abort) == (1, 0xFF, False, False) and len(body) == 16392


def test_padded_packet():
    print("packet cut after 1000 body words: zero padding and abort trailer")
    header = framing.frame_header(pulse_index=4)
    payload = np.full(16384, 0xFFFFFFFF, dtype=np.uint32)
    words = framing.frame_packet(header, payload, sequence=6, sent=1000)
    assert len(words) == 16394
    assert (words[1:9] == header).all()
    assert (words[9:1001] == 0xFFFFFFFF).all()
    assert not words[1001:-1].any()
    assert words[-1] == 0x5A060003
    assert framing.split_packet(words)[3:] == (True, True)

    # Check a cut before the frame header
    words = framing.frame_packet(header, payload, sequence=7, sent=0)
    assert not words[1:-1].any() and words[-1] == 0x5A070003


def test_response_and_command():
    print("register response packet and command words")
    words = framing.response_packet(0x0104, framing.STATUS_READ_ONLY, 1, 0xDEADBEEF, 9)
    assert [int(word) for word in words] == [0xA5200003, 0x01040201, 0xDEADBEEF, 0x5A090000]
    assert [int(word) for word in framing.command_words(1, 0x0200, 0x40000010)] == [
        0x80000200, 0x40000010]
    assert [int(word) for word in framing.command_words(0, 0x0418)] == [0x00000418, 0]


def test_bad_packets():
    print("split rejects a short packet and a bad trailer")
    words = framing.packet_words(framing.PACKET_RESPONSE, [1, 2], 0)
    with pytest.raises(ValueError):
        framing.split_packet(words[:-1])
    damaged = words.copy()
    damaged[-1] |= 0x100
    with pytest.raises(ValueError):
        framing.split_packet(damaged)
