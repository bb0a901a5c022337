"""Frame header, packets and commands"""

from dataclasses import dataclass

import numpy as np

from .bitexact import PAYLOAD_WORDS

HEADER_WORDS = 8
FRAME_PACKET_LENGTH = HEADER_WORDS + PAYLOAD_WORDS + 1

PACKET_FRAME = 1
PACKET_RESPONSE = 2

TAG_FIRST = 1
TAG_LAST = 2
TAG_ABORT = 3

STATUS_OK = 0
STATUS_UNKNOWN = 1
STATUS_READ_ONLY = 2


@dataclass
class HeaderFields:
    pulse_index: int = 0
    wavelength: int = 0
    frame_type: int = 0
    invalid: bool = False
    overrun: bool = False
    frames_lost: bool = False
    deadline_missed: bool = False
    left_clock_lost: bool = False
    right_clock_lost: bool = False
    left_lane_fault: bool = False
    right_lane_fault: bool = False
    settings_seq: int = 0
    n_s: int = 0
    phase: int = 0
    offset: int = 0
    fire_cycle: int = 0
    saturated: int = 0
    parity_errors: int = 0
    payload_length: int = PAYLOAD_WORDS


def frame_header(header_fields=None, **values):
    """Return the 8 header words from a HeaderFields or keyword values."""
    if header_fields is None:
        header_fields = HeaderFields(**values)
    elif isinstance(header_fields, dict):
        header_fields = HeaderFields(**header_fields)
    header = header_fields

    words = [0] * HEADER_WORDS
    words[0] = (0x5041 << 16) | (1 << 8) | HEADER_WORDS
    words[1] = header.pulse_index & 0xFFFFFFFF
    words[2] = ((header.wavelength & 3)
                | (header.frame_type & 3) << 2
                | int(bool(header.invalid)) << 4
                | int(bool(header.overrun)) << 5
                | int(bool(header.frames_lost)) << 6
                | int(bool(header.deadline_missed)) << 7
                | int(bool(header.left_clock_lost)) << 8
                | int(bool(header.right_clock_lost)) << 9
                | int(bool(header.left_lane_fault)) << 10
                | int(bool(header.right_lane_fault)) << 11
                | (header.settings_seq & 0xFFFF) << 16)
    words[3] = header.payload_length & 0xFFFFFFFF
    words[4] = (header.n_s & 0xFF) | (header.phase & 7) << 8 | (header.offset & 0xFFFF) << 16
    words[5] = header.fire_cycle & 0xFFFFFFFF
    words[6] = min(header.saturated, 0xFFFF) | min(header.parity_errors, 0xFFFF) << 16

    # Close with the XOR of words 0 to 6
    checksum = 0
    for word in words[:7]:
        checksum ^= word
    words[7] = checksum
    return np.array(words, dtype=np.uint32)


def parse_header(words):
    """Return HeaderFields from 8 header words, or raise ValueError."""
    words = [int(word) for word in words]
    if len(words) != HEADER_WORDS:
        raise ValueError("a frame header has 8 words, got %d" % len(words))
    if words[0] != (0x5041 << 16) | (1 << 8) | HEADER_WORDS:
        raise ValueError("bad header word 0: 0x%08x" % words[0])
    checksum = 0
    for word in words[:7]:
        checksum ^= word
    if checksum != words[7]:
        raise ValueError("header checksum 0x%08x, expected 0x%08x" % (words[7], checksum))

    offset = words[4] >> 16
    return HeaderFields(
        pulse_index=words[1],
        wavelength=words[2] & 3,
        frame_type=(words[2] >> 2) & 3,
        invalid=bool(words[2] >> 4 & 1),
        overrun=bool(words[2] >> 5 & 1),
        frames_lost=bool(words[2] >> 6 & 1),
        deadline_missed=bool(words[2] >> 7 & 1),
        left_clock_lost=bool(words[2] >> 8 & 1),
        right_clock_lost=bool(words[2] >> 9 & 1),
        left_lane_fault=bool(words[2] >> 10 & 1),
        right_lane_fault=bool(words[2] >> 11 & 1),
        settings_seq=words[2] >> 16,
        n_s=words[4] & 0xFF,
        phase=(words[4] >> 8) & 7,
        offset=offset - 0x10000 if offset & 0x8000 else offset,
        fire_cycle=words[5],
        saturated=words[6] & 0xFFFF,
        parity_errors=words[6] >> 16,
        payload_length=words[3],
    )


# Upstream packets

def packet_header(packet_type, length):
    return (0xA5 << 24) | (packet_type & 0xF) << 20 | (length & 0xFFFFF)


def packet_trailer(sequence, padded=False, abort=False):
    return (0x5A << 24) | (sequence & 0xFF) << 16 | int(bool(padded)) << 1 | int(bool(abort))


def packet_words(packet_type, body, sequence, sent=None):
    """Return a whole upstream packet around body words.

    When sent is given, only the first sent body words leave and the rest of
    the packet is padded with zero words and an abort trailer.
    """
    body = np.asarray(body, dtype=np.uint32)
    cut = sent is not None and sent < len(body)
    if cut:
        body = np.concatenate([body[:sent], np.zeros(len(body) - sent, dtype=np.uint32)])
    words = np.empty(len(body) + 2, dtype=np.uint32)
    words[0] = packet_header(packet_type, len(body) + 1)
    words[1:-1] = body
    words[-1] = packet_trailer(sequence, padded=cut, abort=cut)
    return words


def frame_packet(header, payload, sequence, sent=None):
    body = np.concatenate([np.asarray(header, dtype=np.uint32),
                           np.asarray(payload, dtype=np.uint32)])
    return packet_words(PACKET_FRAME, body, sequence, sent)


def response_packet(address, status, rw, data, sequence):
    first = (address & 0xFFFF) << 16 | (status & 0xFF) << 8 | int(bool(rw))
    return packet_words(PACKET_RESPONSE, [first, data & 0xFFFFFFFF], sequence)


def split_packet(words):
    """Return (type, body, sequence, padded, abort) of one whole packet."""
    words = [int(word) for word in words]
    if words[0] >> 24 != 0xA5:
        raise ValueError("bad packet header 0x%08x" % words[0])
    length = words[0] & 0xFFFFF
    if len(words) != length + 1:
        raise ValueError("packet declares %d words after its header, has %d"
                         % (length, len(words) - 1))
    trailer = words[-1]
    if trailer >> 24 != 0x5A or trailer & 0xFFFC != 0:
        raise ValueError("bad packet trailer 0x%08x" % trailer)
    return ((words[0] >> 20) & 0xF, words[1:-1], (trailer >> 16) & 0xFF,
            bool(trailer >> 1 & 1), bool(trailer & 1))


# Downstream commands

def command_words(rw, address, data=0):
    """Return the two downstream words of a register command."""
    return np.array([int(bool(rw)) << 31 | (address & 0xFFFF), data & 0xFFFFFFFF],
                    dtype=np.uint32)


# Frame word stream

def stream_tags(frame_words):
    """Return the framer tags of a whole frame (first and last word marked)."""
    tags = np.zeros(len(frame_words), dtype=np.uint8)
    tags[0] = TAG_FIRST
    tags[-1] = TAG_LAST
    return tags


# Whole frame

def frame_words(adc, settings, n_s, phase, **header_values):
    """Return header and payload of a normal frame (8 + 16,384 words)."""
    from .bitexact import frame_offset, frame_payload, saturation_count

    values = dict(header_values)
    values.setdefault("frame_type", 1 if settings.raw else 0)
    values.setdefault("saturated", saturation_count(adc, settings))
    values.update(n_s=n_s, phase=phase,
                  offset=frame_offset(settings.delay_offset, phase))
    payload = frame_payload(adc, settings, n_s, phase)
    if values.get("overrun"):
        payload = np.zeros(PAYLOAD_WORDS, dtype=np.uint32)
    return np.concatenate([frame_header(**values), payload])
