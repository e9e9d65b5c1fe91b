#!/usr/bin/env python3
"""Reference model of the tunnel adapter's packet path, credits and error rules."""

import argparse
import math
import random
import sys

SLOTS = 64
LINES_PER_SLOT = 16
SEGMENT_DWS = 64
MIN_TLP_DWS = 5
MAX_TLP_DWS = 1031
DLLP_DWS = 2
SDP_TOKEN = 0xACF0
IDLE = 0x00000000

KIND_TLP = 0
KIND_DLLP = 1
KIND_LINK_STATE = 2

ENTER_L1 = 1
EXIT_L1 = 2

HOP_ID_RESET = 1
CONTROL_REGISTER_RESET = 0x0000_0001
HOP_ID_REGISTER_RESET = 0x0001_0001

# The top level's default FIFO_DEPTH, which the testbench runs with
FIFO_DEPTH = 8

# Beats between a buffer and its output port: the encapsulator holds four lines (six tunnel beats
# at most), its output register and one header-shifted beat, the framer four lines, and each port a
# skid buffer and an output register.
USB_OUTPUT_LOSS_BEATS = FIFO_DEPTH + 10
PCIE_OUTPUT_LOSS_BEATS = FIFO_DEPTH + 6
INPUT_LOSS_BEATS = FIFO_DEPTH + 12

# Release 1.0.1 ran the tunnel on the reset values until the reload landed, within this bound. Its
# testbench still reads it.
CONFIG_RELOAD_RING_CYCLES = 20

# First grant after a core reset, counted from the later release of core_rst_n and ring_rst_n. The
# second status request flips at ring_clk edge 6 (7 when the reset synchronizer takes a third edge,
# and edge 1 then came at the release), the core's synchronizer, cfg_loaded, the grant step and the
# Gray counter take 6 core cycles, and the USB4 end samples the step and raises valid within 4
# usb_clk cycles. Edge 6 comes five ring periods after edge 1, which is after the release.
CORE_RESET_GRANT_RING_CYCLES = 6
CORE_RESET_GRANT_CORE_CYCLES = 3 + 1 + 2
CORE_RESET_GRANT_USB_CYCLES = 2 + 2
CORE_RESET_GRANT_EARLIEST_RING_CYCLES = CORE_RESET_GRANT_RING_CYCLES - 1

# A DLLP alone is half a payload beat and takes a write and a read of the single-port descriptor
# macro, so a buffer moves one DLLP per two core cycles
DESCRIPTOR_CYCLES_PER_PACKET = 2
DLLP_BEATS_PER_1000_CYCLES = 1000 * DLLP_DWS // 4 // DESCRIPTOR_CYCLES_PER_PACKET


# Header check code

def hec8(fields):
    """CRC-8 x^8 + x^2 + x + 1, initial value 0, over header bits 31 down to 8."""
    crc = 0
    for i in range(23, -1, -1):
        feedback = ((crc >> 7) ^ (fields >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def hec8_by_division(fields):
    """The same code as the remainder of fields * x^8 divided by 0x107."""
    value = fields << 8
    for bit in range(31, 7, -1):
        if value & (1 << bit):
            value ^= 0x107 << (bit - 8)
    return value & 0xFF


def make_header(hop_id, first, last, kind, length, reserved=0):
    fields = ((hop_id & 0x7FF) << 13) | (first << 12) | (last << 11) | ((kind & 7) << 8)
    fields |= (reserved << 7) | (length & 0x7F)
    return (fields << 8) | hec8(fields)


def split_header(header):
    return {
        "hop_id": (header >> 21) & 0x7FF,
        "first": (header >> 20) & 1,
        "last": (header >> 19) & 1,
        "kind": (header >> 16) & 7,
        "reserved": (header >> 15) & 1,
        "length": (header >> 8) & 0x7F,
        "hec": header & 0xFF,
    }


def header_hec_ok(header):
    return hec8(header >> 8) == (header & 0xFF)


# PCIe data-link packets

def stp_token(length, rng):
    """STP DW with a random sequence number, parity and frame CRC (the adapter ignores them)."""
    upper = rng.getrandbits(16)
    parity = rng.getrandbits(1)
    return (upper << 16) | (parity << 15) | (((length >> 4) & 0x7F) << 8) | ((length & 0xF) << 4) | 0xF


def stp_length(token):
    return (((token >> 8) & 0x7F) << 4) | ((token >> 4) & 0xF)


def make_tlp(length, rng):
    return [stp_token(length, rng)] + [rng.getrandbits(32) for _ in range(length - 1)]


def make_dllp(rng):
    return [(rng.getrandbits(16) << 16) | SDP_TOKEN, rng.getrandbits(32)]


class Packet:
    def __init__(self, words, kind):
        self.words = list(words)
        self.kind = kind

    def __eq__(self, other):
        return self.words == other.words and self.kind == other.kind

    def __repr__(self):
        return f"Packet(kind={self.kind}, dws={len(self.words)}, token={self.words[0]:08x})"


def tlp(length, rng):
    return Packet(make_tlp(length, rng), KIND_TLP)


def dllp(rng):
    return Packet(make_dllp(rng), KIND_DLLP)


def line_location(slot, line):
    """Bank and bank address of line 0..15 of a slot: consecutive slots start two banks apart."""
    return (line + 2 * slot) % 4, 4 * slot + line // 4


def descriptor(start_slot, length, kind):
    """28-bit descriptor: flags (slot count), kind, length in bytes and start slot."""
    return (segments_of(length) << 22) | (kind << 19) | ((4 * length) << 6) | start_slot


def segments_of(length):
    return (length + SEGMENT_DWS - 1) // SEGMENT_DWS


def lines_of(length):
    return (length + 3) // 4


# Offsets of mix A between writer and reader

MIX_A_GROUP = (2, 2, 2, 2, 1)


def banks_of(slot, lines):
    return {line_location(slot, line)[0] for line in range(lines)}


# Slots left free while the writer of a full buffer waits for each freed slot. The free count
# passes through registers before the parser admits a packet, and RTL simulation shows 4 or 5.
FULL_END_FREE_SLOTS = (4, 5)


def offset_timing(offset):
    """At the empty end the reader waits for each descriptor push, and at the full end the writer
    waits for each freed slot, so the cycle of one side follows the other. In between both run
    free."""
    if offset == 0:
        return "reader follows writer"
    if SLOTS - offset in FULL_END_FREE_SLOTS:
        return "writer follows reader"
    return "free"


def settle_offsets():
    """Every offset of 0 to 64 slots between the writer and the reader of mix A and every phase of
    the reader in two groups (both slot parities), with the packets out of ten whose writes share
    a bank with the read of the packet that the reader takes at the same point of the descriptor
    schedule."""
    rows = []
    for offset in range(SLOTS + 1):
        for phase in range(2 * len(MIX_A_GROUP)):
            shared = 0
            for step in range(2 * len(MIX_A_GROUP)):
                written = phase + step + offset
                read = phase + step
                write_banks = banks_of(written % SLOTS, MIX_A_GROUP[written % len(MIX_A_GROUP)])
                read_banks = banks_of(read % SLOTS, MIX_A_GROUP[read % len(MIX_A_GROUP)])
                shared += bool(write_banks & read_banks)
            rows.append((offset, phase, shared, offset_timing(offset)))
    return rows


def mix_a_figure(cycles_per_two_groups):
    """Payload beats per 1000 cycles of mix A, 11 beats in two groups."""
    return 1000 * 2 * (4 * MIN_TLP_DWS + DLLP_DWS) / 4 / cycles_per_two_groups


# Ingress parser

class IngressParser:
    """Token rules at every token position: IDL, STP with a length of 5..1031, SDP, else a framing error.

    FRAMING_ERRORS counts every DW that is a framing error, so one beat can add up to four.
    """

    def __init__(self):
        self.packets = []
        self.framing_errors = 0
        self.words = []
        self.remaining = 0
        self.kind = None

    def dword(self, word):
        if self.remaining:
            self.words.append(word)
            self.remaining -= 1
        elif word == IDLE:
            return
        elif (word & 0xF) == 0xF:
            length = stp_length(word)
            if MIN_TLP_DWS <= length <= MAX_TLP_DWS:
                self.words = [word]
                self.remaining = length - 1
                self.kind = KIND_TLP
            else:
                self.framing_errors += 1
        elif (word & 0xFFFF) == SDP_TOKEN:
            self.words = [word]
            self.remaining = DLLP_DWS - 1
            self.kind = KIND_DLLP
        else:
            self.framing_errors += 1
        if self.words and not self.remaining:
            self.packets.append(Packet(self.words, self.kind))
            self.words = []

    def beat(self, words):
        for word in words:
            self.dword(word)

    def reset(self):
        """A PCIe reset drops the packet being stored."""
        self.words = []
        self.remaining = 0


def to_beats(words):
    """Pack a DW stream into beats, padding the last beat with IDL."""
    padded = list(words) + [IDLE] * (-len(words) % 4)
    return [padded[i:i + 4] for i in range(0, len(padded), 4)]


# Framer

def frame(packets):
    """PCIe output beats: every packet starts at DW 0 and the rest of its last beat is IDL."""
    beats = []
    for packet in packets:
        beats.extend(to_beats(packet.words))
    return beats


# Encapsulation

def tunneled_beats(header, payload, rng=None):
    """Beats of one tunneled packet as (words, last); unused DWs are zero, or random when rng is given."""
    words = [header] + list(payload)
    fill = -len(words) % 4
    words += [rng.getrandbits(32) if rng else 0 for _ in range(fill)]
    beats = [words[i:i + 4] for i in range(0, len(words), 4)]
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def segment(packet, hop_id, rng=None):
    """Tunneled packets of one PCIe packet: full 64-DW segments and one remainder."""
    count = segments_of(len(packet.words))
    result = []
    for index in range(count):
        payload = packet.words[index * SEGMENT_DWS:(index + 1) * SEGMENT_DWS]
        header = make_header(hop_id, int(index == 0), int(index == count - 1), packet.kind, len(payload))
        result.append(tunneled_beats(header, payload, rng))
    return result


def link_state_packet(hop_id, state):
    return tunneled_beats(make_header(hop_id, 1, 1, KIND_LINK_STATE, 1), [state])


class TransmitCredits:
    """The encapsulator starts a packet only when its credits cover every segment."""

    def __init__(self):
        self.credits = 0

    def grant(self, count):
        self.credits += count

    def can_send(self, packet):
        return self.credits >= segments_of(len(packet.words))

    def spend(self, packet):
        needed = segments_of(len(packet.words))
        if needed > self.credits:
            raise ValueError("packet started without credits for every segment")
        self.credits -= needed


# Decapsulation

class Decapsulator:
    """Header checks, the drop table, credit returns and link-state events of the receive side.

    RX_DROPS counts every segment that is discarded: an error segment, a segment discarded while
    resynchronizing, and each stored segment of a dropped packet.
    """

    def __init__(self, hop_id=HOP_ID_RESET):
        self.hop_id = hop_id
        self.delivered = []
        self.link_states = []
        self.hec_errors = 0
        self.protocol_errors = 0
        self.drops = 0
        self.credits_returned = 0
        self.resync = False
        self.open_words = None
        self.open_kind = None
        self.open_segments = 0

    def drop_open(self):
        if self.open_words is not None:
            self.credits_returned += self.open_segments
            self.drops += self.open_segments
        self.open_words = None
        self.open_segments = 0

    def error_segment(self, returns_credit=True):
        self.protocol_errors += 1
        self.drops += 1
        self.drop_open()
        if returns_credit:
            self.credits_returned += 1

    def packet(self, beats, has_credit=True):
        """One tunneled packet: a list of 4-DW beats whose last one carries usb_in_last."""
        header = beats[0][0]
        fields = split_header(header)
        if not header_hec_ok(header):
            self.hec_errors += 1
            self.drops += 1
            self.drop_open()
            self.credits_returned += int(has_credit)
            self.resync = True
            return
        if self.resync and not fields["first"]:
            self.credits_returned += int(has_credit)
            self.drops += 1
            return
        self.resync = False
        if not has_credit:
            self.error_segment(returns_credit=False)
            return
        length = fields["length"]
        kind = fields["kind"]
        well_formed = (fields["hop_id"] == self.hop_id and kind in (KIND_TLP, KIND_DLLP, KIND_LINK_STATE)
                       and fields["reserved"] == 0 and 1 <= length <= SEGMENT_DWS
                       and len(beats) == (length + 1 + 3) // 4)
        if kind == KIND_LINK_STATE and well_formed:
            state = beats[0][1]
            well_formed = length == 1 and fields["first"] and fields["last"] and state in (ENTER_L1, EXIT_L1)
        if well_formed and kind != KIND_LINK_STATE:
            well_formed = (fields["last"] or length == SEGMENT_DWS) and (fields["first"] or self.open_words is not None)
        if not well_formed:
            self.error_segment()
            return
        if kind == KIND_LINK_STATE:
            self.link_states.append(beats[0][1])
            self.credits_returned += 1
            return
        words = [word for beat in beats for word in beat][1:length + 1]
        if fields["first"]:
            if self.open_words is not None:
                self.protocol_errors += 1
                self.drop_open()
            self.open_words = []
            self.open_kind = kind
        self.open_words += words
        self.open_segments += 1
        if fields["last"]:
            self.delivered.append(Packet(self.open_words, self.open_kind))
            self.credits_returned += self.open_segments
            self.open_words = None
            self.open_segments = 0


class ReceiveCredits:
    """Credits that the far end holds: 64 after reset, one back for every freed or returned slot."""

    def __init__(self, free_slots=SLOTS):
        self.far_end_holds = free_slots
        self.granted = free_slots
        self.spent = 0

    def spend(self):
        if self.far_end_holds == 0:
            return False
        self.far_end_holds -= 1
        self.spent += 1
        return True

    def give_back(self, count):
        self.far_end_holds += count
        self.granted += count
        if self.far_end_holds > SLOTS:
            raise ValueError("more credits granted than receive slots")


# Link state

class LinkStateUnit:
    """L1 emulation toward the controller and the link-state packets that tell the far end."""

    def __init__(self, l1_enable=True):
        self.l1_enable = l1_enable
        self.state = "L0"
        self.request = False
        self.exit_request = False
        self.remote_l1 = False
        self.sent = []

    @property
    def acknowledge(self):
        return self.state == "L1"

    def controller(self, request, tx_idle=True):
        self.request = request
        if not request:
            self.exit_request = False
        if self.state == "L0" and request and self.l1_enable and tx_idle:
            self.state = "ENTER_PENDING"
        elif self.state == "L1" and not request:
            self.state = "EXIT_PENDING"

    def commit(self):
        """The encapsulator commits the requested link-state packet, which spends a credit."""
        if self.state == "ENTER_PENDING":
            self.sent.append(ENTER_L1)
            self.state = "L1" if self.request else "EXIT_PENDING"
        elif self.state == "EXIT_PENDING":
            self.sent.append(EXIT_L1)
            self.state = "L0"

    def far_end(self, state):
        self.remote_l1 = state == ENTER_L1
        if state == EXIT_L1 and self.acknowledge:
            self.exit_request = True

    def pcie_reset(self):
        """The controller's request is gone, so our side leaves L1 as if it had been withdrawn."""
        self.controller(False)

    def core_reset(self):
        """The far end resets its path with the core, so nothing is sent."""
        self.__init__(self.l1_enable)


# Configuration crossing

class Configuration:
    """CONTROL and HOP_ID: the words held in the ring domain and the copy that the core uses."""

    RESET = {"CONTROL": CONTROL_REGISTER_RESET, "HOP_ID": HOP_ID_REGISTER_RESET}
    MASK = {"CONTROL": 0x0000_0001, "HOP_ID": 0x07FF_07FF}

    def __init__(self):
        self.ring = dict(self.RESET)
        self.core = dict(self.RESET)
        self.core_updates = 0
        self.loaded = True

    def write(self, name, value):
        self.ring[name] = value & self.MASK[name]
        self.update()

    def update(self):
        self.core = dict(self.ring)
        self.core_updates += 1

    def core_reset(self):
        """The core restarts with the reset values and waits for the words that the ring holds."""
        self.core = dict(self.RESET)
        self.loaded = False

    def load(self):
        """The second status request after both ends left reset: the core's copy equals the ring's words."""
        self.update()
        self.loaded = True

    def ring_reset(self):
        """The ring registers return to their defaults, and the core sees no update."""
        self.ring = dict(self.RESET)


def core_reset_grant_window(ring_ns, core_ns, usb_ns):
    """Earliest and latest first grant after the later release of core_rst_n and ring_rst_n."""
    latest = (CORE_RESET_GRANT_RING_CYCLES * ring_ns + CORE_RESET_GRANT_CORE_CYCLES * core_ns +
              CORE_RESET_GRANT_USB_CYCLES * usb_ns)
    return CORE_RESET_GRANT_EARLIEST_RING_CYCLES * ring_ns, latest


# Packets lost to a reset

def loss_window(beats, limit, ahead=0):
    """How many packets at the head of an output queue a reset of that output may lose.

    beats are the output beats of the waiting packets in order, and ahead the beats still due of a
    packet cut at the port. Only the packet being read and the packets wholly past the buffer, at
    most limit beats, can be lost, so a packet with more than limit beats ahead of it is kept.
    """
    count = 0
    for size in beats:
        if ahead > limit:
            break
        count += 1
        ahead += size
    return count


# Directed vectors

def transmit_directed(rng):
    """A PCIe stream of framing corner cases, with the packets that the parser must store."""
    words = [IDLE, IDLE, IDLE]
    for idle in range(4):
        words += [IDLE] * idle + make_dllp(rng)
    for length in range(5, 14):
        words += make_tlp(length, rng)
    words += make_dllp(rng) + make_tlp(5, rng) + make_dllp(rng) + make_dllp(rng)
    words += [0x12345678]
    words += make_tlp(6, rng)
    words += [0x0000ACF1, 0x000000F0]
    words += make_dllp(rng)
    for bad_length in (0, 4, 1032, 2047):
        words += [stp_token(bad_length, rng)] + make_dllp(rng)
    words += [stp_token(3, rng), IDLE, IDLE]
    for length in (63, 64, 65, 128, 129, MAX_TLP_DWS, 7):
        words += make_tlp(length, rng)
    words += [0xFFFFFFFF] + make_dllp(rng) + [IDLE] * 5 + make_tlp(5, rng)
    parser = IngressParser()
    for beat in to_beats(words):
        parser.beat(beat)
    if parser.remaining:
        raise ValueError("directed stream ends inside a packet")
    return words, parser.packets, parser.framing_errors


def receive_directed(rng, hop_id=HOP_ID_RESET):
    """Tunneled packets with header errors, and what the receive side must deliver and count."""
    sequence = []

    def send(packet, corrupt=None):
        segments = segment(packet, hop_id, rng)
        if corrupt:
            corrupt(segments)
        sequence.extend(segments)

    def flip_header(index, mask):
        def corrupt(segments):
            beats = segments[index]
            beats[0][0][0] ^= mask
        return corrupt

    def rewrite_header(index, **changes):
        def corrupt(segments):
            beats = segments[index]
            fields = split_header(beats[0][0][0])
            fields.update(changes)
            beats[0][0][0] = make_header(fields["hop_id"], fields["first"], fields["last"], fields["kind"],
                                         fields["length"], fields["reserved"])
        return corrupt

    def raw(header, payload, last_beat=None):
        beats = tunneled_beats(header, payload, rng)
        if last_beat is not None:
            beats = [(words, index == last_beat) for index, (words, _) in enumerate(beats[:last_beat + 1])]
        sequence.append(beats)

    send(tlp(150, rng))
    send(tlp(150, rng), flip_header(0, 0x01))
    send(tlp(9, rng))
    send(tlp(150, rng), flip_header(1, 0x80))
    send(dllp(rng))
    send(tlp(150, rng), flip_header(2, 0x00100000))
    send(tlp(5, rng))
    send(tlp(100, rng), flip_header(1, 0x00000300))
    send(tlp(20, rng), rewrite_header(0, length=10))
    send(tlp(20, rng), rewrite_header(0, length=30))
    send(tlp(150, rng), flip_header(0, 0x00004000))
    send(tlp(128, rng))
    send(tlp(12, rng), rewrite_header(0, hop_id=hop_id ^ 3))
    send(tlp(12, rng), rewrite_header(0, kind=5))
    send(tlp(12, rng), rewrite_header(0, reserved=1))
    short_first = tlp(96, rng)
    segments = segment(short_first, hop_id, rng)
    raw(make_header(hop_id, 1, 0, KIND_TLP, 32), short_first.words[:32])
    sequence.append(segments[1])
    orphan = tlp(80, rng)
    sequence.append(segment(orphan, hop_id, rng)[1])
    interrupted = tlp(200, rng)
    sequence.append(segment(interrupted, hop_id, rng)[0])
    send(tlp(11, rng))
    raw(make_header(hop_id, 1, 1, KIND_LINK_STATE, 1), [3])
    raw(make_header(hop_id, 1, 1, KIND_LINK_STATE, 2), [ENTER_L1, 0])
    bad_link_state = link_state_packet(hop_id, ENTER_L1)
    bad_link_state[0][0][0] ^= 0x2
    sequence.append(bad_link_state)
    raw(make_header(hop_id, 1, 1, KIND_TLP, 0), [], last_beat=0)
    send(tlp(MAX_TLP_DWS, rng))
    send(tlp(64, rng))
    send(dllp(rng))

    decapsulator = Decapsulator(hop_id)
    for beats in sequence:
        decapsulator.packet([words for words, _ in beats])
    return sequence, decapsulator


# Generated testbench include

def sv_array(name, width, values):
    digits = (width + 3) // 4
    lines = [f"localparam int {name.upper()}_COUNT = {len(values)};",
             f"localparam logic [{width - 1}:0] {name.upper()} [{len(values)}] = '{{"]
    body = [f"  {width}'h{value:0{digits}x}" for value in values]
    lines.append(",\n".join(body))
    lines.append("};")
    return "\n".join(lines)


def write_vectors(path, seed):
    rng = random.Random(seed)
    hec_vectors = [0x000000, 0xFFFFFF, 0x800000, 0x000001, 0x002141]
    hec_vectors += [rng.getrandbits(24) for _ in range(27)]

    transmit_words, transmit_packets, framing_errors = transmit_directed(rng)
    receive_sequence, decapsulator = receive_directed(rng)

    receive_beats = []
    for beats in receive_sequence:
        for index, (words, last) in enumerate(beats):
            data = sum(word << (32 * position) for position, word in enumerate(words))
            receive_beats.append((int(index == 0) << 129) | (int(last) << 128) | data)

    def packet_arrays(prefix, packets):
        words = [word for packet in packets for word in packet.words]
        shapes = [(packet.kind << 16) | len(packet.words) for packet in packets]
        return [sv_array(f"{prefix}_words", 32, words), sv_array(f"{prefix}_shapes", 19, shapes)]

    command = f"python3 model/tpa_model.py --write-vectors {path} --seed {seed}"
    parts = [f"// Generated by model/tpa_model.py: {command}",
             "// Header check code: {fields, hec}",
             sv_array("hec_vectors", 32, [(fields << 8) | hec8(fields) for fields in hec_vectors]),
             "// PCIe stream of framing corner cases and the packets stored from it",
             sv_array("transmit_directed_words", 32, transmit_words),
             *packet_arrays("transmit_directed_packets", transmit_packets),
             f"localparam int TRANSMIT_DIRECTED_FRAMING_ERRORS = {framing_errors};",
             "// Tunneled packets with header errors: {first beat, last, data}",
             sv_array("receive_directed_beats", 130, receive_beats),
             *packet_arrays("receive_directed_packets", decapsulator.delivered),
             f"localparam int RECEIVE_DIRECTED_SEGMENTS = {len(receive_sequence)};",
             f"localparam int RECEIVE_DIRECTED_CREDITS_RETURNED = {decapsulator.credits_returned};",
             f"localparam int RECEIVE_DIRECTED_HEC_ERRORS = {decapsulator.hec_errors};",
             f"localparam int RECEIVE_DIRECTED_PROTOCOL_ERRORS = {decapsulator.protocol_errors};",
             f"localparam int RECEIVE_DIRECTED_DROPS = {decapsulator.drops};",
             "// Reset rules",
             f"localparam int USB_OUTPUT_LOSS_BEATS = {USB_OUTPUT_LOSS_BEATS};",
             f"localparam int PCIE_OUTPUT_LOSS_BEATS = {PCIE_OUTPUT_LOSS_BEATS};",
             f"localparam int INPUT_LOSS_BEATS = {INPUT_LOSS_BEATS};",
             f"localparam int CONFIG_RELOAD_RING_CYCLES = {CONFIG_RELOAD_RING_CYCLES};",
             f"localparam int CORE_RESET_GRANT_RING_CYCLES = {CORE_RESET_GRANT_RING_CYCLES};",
             f"localparam int CORE_RESET_GRANT_CORE_CYCLES = {CORE_RESET_GRANT_CORE_CYCLES};",
             f"localparam int CORE_RESET_GRANT_USB_CYCLES = {CORE_RESET_GRANT_USB_CYCLES};",
             f"localparam int CORE_RESET_GRANT_EARLIEST_RING_CYCLES = {CORE_RESET_GRANT_EARLIEST_RING_CYCLES};",
             "// Capacity of DLLPs alone",
             f"localparam int DLLP_BEATS_PER_1000_CYCLES = {DLLP_BEATS_PER_1000_CYCLES};",
             ""]
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")


def random_packets(rng, count):
    packets = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.25:
            packets.append(dllp(rng))
        elif choice < 0.6:
            packets.append(tlp(rng.randint(MIN_TLP_DWS, 12), rng))
        elif choice < 0.95:
            packets.append(tlp(rng.randint(13, 200), rng))
        else:
            packets.append(tlp(rng.randint(200, MAX_TLP_DWS), rng))
    return packets


def self_test(seed):
    rng = random.Random(seed)
    test = SelfTest()

    # Header check code against long division and fixed values
    for bit in range(24):
        test.expect(hec8(1 << bit) == hec8_by_division(1 << bit), f"hec8 of bit {bit}")
    for _ in range(2000):
        fields = rng.getrandbits(24)
        test.expect(hec8(fields) == hec8_by_division(fields), f"hec8 of {fields:06x}")
    test.expect(hec8(0x000000) == 0x00, "hec8 of zero")
    test.expect(hec8(0x000001) == 0x07, "hec8 of one")
    test.expect(hec8(0x000080) == 0x89, "hec8 of bit 7")
    test.expect(hec8(0xFFFFFF) == hec8_by_division(0xFFFFFF) == 0x0F, "hec8 of all ones")
    test.expect(make_header(1, 1, 1, KIND_TLP, 5) == 0x0038054A, "header of a single 5-DW segment")

    # Examples of the specification: a 150-DW TLP's STP and segment headers
    token = stp_token(150, rng)
    test.expect(token & 0xFF == 0x6F and (token >> 8) & 0x7F == 0x09, "STP DW of a 150-DW TLP")
    headers = [beats[0][0][0] for beats in segment(tlp(150, rng), 1)]
    test.expect(headers == [0x0030403E, 0x00204069, 0x00281664], f"headers of a 600-byte TLP {headers}")
    test.expect([len(beats) for beats in segment(tlp(150, rng), 1)] == [17, 17, 6], "beats of a 600-byte TLP")

    # Every single-bit header error is found
    header = make_header(0x155, 1, 0, KIND_TLP, 64)
    test.expect(header_hec_ok(header), "good header passes")
    for bit in range(32):
        test.expect(not header_hec_ok(header ^ (1 << bit)), f"header bit {bit} flipped is caught")

    # Wrong code drops the segment and returns its credit
    decapsulator = Decapsulator()
    beats = segment(tlp(9, rng), HOP_ID_RESET)[0]
    words = [list(beat) for beat, _ in beats]
    words[0][0] ^= 0x5A
    decapsulator.packet(words)
    test.expect(decapsulator.hec_errors == 1 and not decapsulator.delivered, "wrong HEC is dropped")
    test.expect(decapsulator.credits_returned == 1, "wrong HEC returns one credit")

    # Parser and framer round trip over every DW offset
    for offset in range(4):
        packets = random_packets(rng, 300)
        stream = [IDLE] * offset
        for packet in packets:
            stream += packet.words + [IDLE] * rng.choice([0, 0, 0, 1, 2, 5])
        parser = IngressParser()
        for beat in to_beats(stream):
            parser.beat(beat)
        test.expect(parser.packets == packets, f"parser round trip at offset {offset}")
        test.expect(parser.framing_errors == 0, "no framing error in clean traffic")
        framed = frame(packets)
        starts = []
        line = 0
        for packet in packets:
            starts.append(line)
            line += lines_of(len(packet.words))
        test.expect(len(framed) == sum(lines_of(len(packet.words)) for packet in packets), "one beat per line")
        test.expect(all(framed[start][0] == packet.words[0] for start, packet in zip(starts, packets)),
                    "every packet starts at DW 0 of a beat")
        reparsed = IngressParser()
        for beat in framed:
            reparsed.beat(beat)
        test.expect(reparsed.packets == packets, "framer output parses to the same packets")

    # Segment sizes
    for length, expected in ((5, [5]), (64, [64]), (65, [64, 1]), (128, [64, 64]), (150, [64, 64, 22]),
                             (MAX_TLP_DWS, [64] * 16 + [7])):
        sizes = [split_header(beats[0][0][0])["length"] for beats in segment(tlp(length, rng), 1)]
        test.expect(sizes == expected, f"segments of a {length}-DW packet")
    test.expect(segments_of(MAX_TLP_DWS) == 17 and lines_of(MAX_TLP_DWS) == 258, "largest packet takes 17 slots")

    # Slot storage: every line of every slot has its own bank address, and a stream walks the banks
    locations = {line_location(slot, line) for slot in range(SLOTS) for line in range(LINES_PER_SLOT)}
    test.expect(len(locations) == SLOTS * LINES_PER_SLOT, "slot lines map to distinct bank addresses")
    test.expect([line_location(slot, line)[0] for slot in range(2) for line in range(2)] == [0, 1, 2, 3], "two-line packets in consecutive slots use all four banks")
    test.expect(descriptor(5, MAX_TLP_DWS, KIND_TLP) >> 22 == 17 and descriptor(5, 2, KIND_DLLP) & 0x3F == 5,
                "descriptor fields")

    # Tunnel round trip with credits
    packets = random_packets(rng, 400)
    transmit = TransmitCredits()
    receive = ReceiveCredits()
    decapsulator = Decapsulator(0x2A5)
    for packet in packets:
        while not transmit.can_send(packet):
            transmit.grant(rng.randint(1, 8))
        transmit.spend(packet)
        for beats in segment(packet, 0x2A5, rng):
            test.expect(receive.spend(), "far end holds a credit for every segment")
            returned = decapsulator.credits_returned
            decapsulator.packet([words for words, _ in beats])
            receive.give_back(decapsulator.credits_returned - returned)
    test.expect(decapsulator.delivered == packets, "tunnel round trip delivers every packet in order")
    test.expect(receive.far_end_holds == SLOTS, "every credit is back at the far end")

    # The specification's 640-byte example: bad HEC in segment 2 of 3
    decapsulator = Decapsulator()
    for index, beats in enumerate(segment(tlp(160, rng), HOP_ID_RESET)):
        words = [list(beat) for beat, _ in beats]
        if index == 1:
            words[0][0] ^= 0x100
        decapsulator.packet(words)
    test.expect(decapsulator.credits_returned == 3 and not decapsulator.delivered, "640-byte packet dropped")
    test.expect(decapsulator.hec_errors == 1 and decapsulator.drops == 3 and decapsulator.protocol_errors == 0,
                "640-byte packet counts one HEC error and three dropped segments")

    # Segment without a credit
    decapsulator = Decapsulator()
    for beats in segment(tlp(100, rng), HOP_ID_RESET)[:1]:
        decapsulator.packet([list(beat) for beat, _ in beats])
    decapsulator.packet([list(beat) for beat, _ in segment(tlp(5, rng), HOP_ID_RESET)[0]], has_credit=False)
    test.expect(decapsulator.credits_returned == 1 and decapsulator.protocol_errors == 1 and decapsulator.drops == 2,
                "a segment without a credit returns only the open packet's credit and drops both segments")

    # Directed receive errors
    sequence, decapsulator = receive_directed(random.Random(seed))
    test.expect(decapsulator.hec_errors == 6, "six header code errors in the directed vectors")
    test.expect(decapsulator.protocol_errors == 12 and decapsulator.drops == 27,
                f"directed protocol errors {decapsulator.protocol_errors} and drops {decapsulator.drops}")
    delivered_segments = sum(segments_of(len(packet.words)) for packet in decapsulator.delivered)
    test.expect(decapsulator.drops == len(sequence) - delivered_segments - len(decapsulator.link_states),
                "every segment is delivered, consumed as a link state or counted as dropped")
    test.expect(decapsulator.link_states == [], "malformed link-state packets change no link state")

    # A good link-state packet reports its state and returns its credit
    link = Decapsulator()
    for state in (ENTER_L1, EXIT_L1):
        link.packet([list(beat) for beat, _ in link_state_packet(HOP_ID_RESET, state)])
    test.expect(link.link_states == [ENTER_L1, EXIT_L1] and link.credits_returned == 2,
                "link-state packets report their state and return their credits")
    test.expect(decapsulator.credits_returned == len(sequence), "every directed segment returns its credit")
    lengths = [len(packet.words) for packet in decapsulator.delivered]
    test.expect(lengths == [150, 9, 2, 5, 128, 11, MAX_TLP_DWS, 64, 2], f"directed deliveries {lengths}")

    # Directed framing errors
    _, packets, framing_errors = transmit_directed(random.Random(seed))
    test.expect(framing_errors == 9, f"DWs with framing errors in the directed stream ({framing_errors})")
    parser = IngressParser()
    parser.beat([0x12345678, 0x0000ACF1, 0x000000F0, stp_token(4, rng)])
    test.expect(parser.framing_errors == 4 and not parser.packets, "four framing errors in one beat count four")
    test.expect(sum(1 for packet in packets if packet.kind == KIND_DLLP) == 13, "directed DLLPs are stored")

    # A PCIe reset in L1 leaves L1 with an exit-L1 packet, and no other reset sends one
    unit = LinkStateUnit()
    unit.controller(True)
    unit.commit()
    test.expect(unit.acknowledge and unit.sent == [ENTER_L1], "controller enters L1")
    unit.pcie_reset()
    unit.commit()
    test.expect(not unit.acknowledge and unit.sent == [ENTER_L1, EXIT_L1], "PCIe reset in L1 sends exit-L1")
    unit.pcie_reset()
    unit.commit()
    test.expect(unit.sent == [ENTER_L1, EXIT_L1], "PCIe reset in L0 sends nothing")
    unit.controller(True)
    unit.pcie_reset()
    unit.commit()
    unit.commit()
    test.expect(unit.sent[2:] == [ENTER_L1, EXIT_L1] and not unit.acknowledge,
                "PCIe reset before the enter-L1 commit acts as a withdrawn request")
    unit.controller(True)
    unit.commit()
    unit.core_reset()
    unit.commit()
    test.expect(unit.sent == [] and not unit.acknowledge, "core reset in L1 sends nothing")
    both = LinkStateUnit()
    both.controller(True)
    both.commit()
    both.far_end(ENTER_L1)
    both.far_end(EXIT_L1)
    test.expect(both.exit_request and not both.remote_l1, "far-end exit-L1 in L1 asks the controller to leave")
    both.controller(False)
    both.commit()
    test.expect(not both.exit_request and both.sent == [ENTER_L1, EXIT_L1], "controller leaves after the far end")
    disabled = LinkStateUnit(l1_enable=False)
    disabled.controller(True)
    disabled.commit()
    test.expect(disabled.sent == [] and not disabled.acknowledge, "no L1 while disabled")

    # A core reset reloads the written configuration, and a ring reset leaves the core alone
    config = Configuration()
    config.write("HOP_ID", 0xFFFF_FFFF)
    config.write("CONTROL", 0)
    config.core_reset()
    test.expect(not config.loaded and config.core == Configuration.RESET, "core reset waits with the reset values")
    config.load()
    test.expect(config.loaded and config.core == {"CONTROL": 0, "HOP_ID": 0x07FF_07FF},
                "core reset reloads the held words")
    updates = config.core_updates
    config.ring_reset()
    test.expect(config.ring == Configuration.RESET and config.core == {"CONTROL": 0, "HOP_ID": 0x07FF_07FF}
                and config.core_updates == updates, "ring reset changes only the ring registers")

    # A ring reset held past the core's release leaves the reset values to load
    held = Configuration()
    held.write("HOP_ID", 0x0155_02AA)
    held.write("CONTROL", 0)
    held.ring_reset()
    test.expect(held.core == {"CONTROL": 0, "HOP_ID": 0x0155_02AA}, "ring reset alone keeps the core's words")
    held.core_reset()
    held.load()
    test.expect(held.core == Configuration.RESET, "core reset under a ring reset loads the reset values")

    # First grant after a core reset, the specification's 50 ns to 78.5 ns and 91.3 ns rounded up
    earliest, latest = core_reset_grant_window(10.0, 0.941, 3.2)
    test.expect(earliest == 50.0 and math.ceil(latest * 10) == 785, f"first grant in full mode by {latest:.3f} ns")
    earliest, latest = core_reset_grant_window(10.0, 0.941, 6.4)
    test.expect(earliest == 50.0 and math.ceil(latest * 10) == 913, f"first grant in reduced mode by {latest:.3f} ns")

    # Loss windows of the output paths
    test.expect(loss_window([2] * 20, USB_OUTPUT_LOSS_BEATS) == 10, "ten DLLPs fit the USB4 output window")
    longest = sum(len(beats) for beats in segment(tlp(MAX_TLP_DWS, rng), 1))
    test.expect(longest == 274 and loss_window([longest, 2, 2], USB_OUTPUT_LOSS_BEATS) == 1,
                "the packet after a 1031-DW packet at the head is kept")
    test.expect(loss_window([3, 3], PCIE_OUTPUT_LOSS_BEATS, ahead=PCIE_OUTPUT_LOSS_BEATS + 1) == 0,
                "a long cut packet keeps every waiting packet")

    # Mix A offsets: even offsets share a bank on every packet, odd ones on none
    rows = settle_offsets()
    test.expect(len(rows) == (SLOTS + 1) * 10, "every offset and group phase of mix A")
    test.expect(all(shared == (10 if offset % 2 == 0 else 0) for offset, _, shared, _ in rows),
                "mix A shares banks exactly at even offsets")
    test.expect({offset for offset, _, shared, timing in rows if timing != "free" and shared} == {0, SLOTS - 4},
                "the empty end and the full end at 60 slots share banks, the full end at 59 does not")
    test.expect(mix_a_figure(20) == 550 and round(mix_a_figure(21)) == 524,
                "mix A at 10 and 10.5 cycles a group")

    # Capacity of DLLPs alone, from the specification's derivation
    test.expect(DLLP_BEATS_PER_1000_CYCLES == 250, "DLLPs alone move 250 payload beats per 1000 cycles")

    print(f"self-test: {test.checks} checks, {test.failures} failed")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against its own rules")
    parser.add_argument("--write-vectors", metavar="FILE", help="write the testbench's directed vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offsets", action="store_true", help="list the offsets of mix A and their shared banks")
    args = parser.parse_args()
    if args.offsets:
        for offset, phase, shared, timing in settle_offsets():
            print(f"offset {offset:2d} phase {phase}: shares banks on {shared} of 10 packets, {timing}")
        return 0
    if args.write_vectors:
        write_vectors(args.write_vectors, args.seed)
    if args.self_test or not args.write_vectors:
        return 0 if self_test(args.seed) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
