"""gmunden-pat model"""

from .bitexact import (Settings, delays, flight_times, frame_offset, frame_payload,
                       pitch_register, run_chain, saturation_count)
from .framing import (HeaderFields, command_words, frame_header, frame_packet, frame_words,
                      packet_words, parse_header, response_packet, split_packet)
