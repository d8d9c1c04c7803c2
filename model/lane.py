"""Lane blocks, Ethernet and eCPRI U-plane frames, BFP packing and the FCS."""

from dataclasses import dataclass, field

from timing import SYMBOLS

CARRIER_PRBS = 273

IDLE_CHAR = 0x07
TERMINATE_CHAR = 0xFD
PREAMBLE = bytes([0xFB, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5])
ETHERTYPE_ECPRI = 0xAEFE
VLAN_TPID = 0x8100
ECPRI_REVISION = 0x10
BFP_METHOD = 1


# Ethernet CRC-32 (reflected 0x04C11DB7)

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0xEDB88320
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def fcs_bytes(data):
    """FCS as sent on the line: the CRC's low byte first."""
    return crc32(data).to_bytes(4, "little")


# BFP

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bfp_expand(mantissa, exponent):
    return sat16(mantissa << exponent)


def bfp_compress(values, width):
    """Smallest exponent at which every value fits in `width` bits, and the truncated mantissas."""
    limit_high = (1 << (width - 1)) - 1
    limit_low = -(1 << (width - 1))
    for exponent in range(16):
        mantissas = [value >> exponent for value in values]
        if all(limit_low <= m <= limit_high for m in mantissas):
            return exponent, mantissas
    raise ValueError("values do not fit in 16 bits")


def pack_prb(exponent, mantissas, width):
    """Exponent byte, then 12 REs of I and Q at `width` bits each, MSB first."""
    if len(mantissas) != 24:
        raise ValueError("a PRB has 24 mantissas")
    bits = 0
    for mantissa in mantissas:
        bits = (bits << width) | (mantissa & ((1 << width) - 1))
    return bytes([exponent & 0x0F]) + bits.to_bytes(3 * width, "big")


def unpack_prb(data, width):
    exponent = data[0] & 0x0F
    bits = int.from_bytes(data[1:1 + 3 * width], "big")
    mantissas = []
    for index in range(24):
        shift = (23 - index) * width
        mantissas.append(to_signed(bits >> shift, width))
    return exponent, mantissas


def prb_bytes(width):
    return 3 * width + 1


# Frame building

@dataclass
class UplaneFrame:
    symbol: int
    start_prb: int
    exponents: list
    mantissas: list
    width: int = 9
    vlan_tci: int = None
    direction: int = 0
    message_type: int = 0
    comp_method: int = BFP_METHOD
    ethertype: int = ETHERTYPE_ECPRI
    slot: int = 0
    subframe: int = 0
    frame_id: int = 0
    section_id: int = 1
    pc_id: int = 0
    seq_id: int = 0
    source: int = 0
    trailer: bytes = b""
    num_prbu: int = None

    @property
    def prbs(self):
        return len(self.exponents)


def header_length(vlan):
    return 36 if vlan else 32


def build_frame(frame, corrupt=None):
    """Frame bytes from the destination address through the FCS.

    `corrupt` is None, "fcs" (flip an FCS bit) or ("start_prb", value), which
    rewrites startPrbu after the FCS has been computed.
    """
    width_code = frame.width & 0x0F
    payload = bytearray()
    payload += bytes([(frame.direction & 1) << 7 | 0x10])
    payload += bytes([frame.frame_id & 0xFF])
    payload += bytes([(frame.subframe & 0x0F) << 4 | (frame.slot >> 2) & 0x0F,
                      (frame.slot & 0x03) << 6 | (frame.symbol & 0x3F)])
    section = (frame.section_id & 0xFFF) << 12 | (frame.start_prb & 0x3FF)
    payload += section.to_bytes(3, "big")
    num_prbu = frame.prbs if frame.num_prbu is None else frame.num_prbu
    payload += bytes([num_prbu & 0xFF, width_code << 4 | frame.comp_method & 0x0F, 0])
    for exponent, mantissas in zip(frame.exponents, frame.mantissas):
        payload += pack_prb(exponent, mantissas, frame.width)
    payload += frame.trailer

    data = bytearray()
    data += bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
    data += bytes([0x02, 0x00, 0x00, 0x00, 0x01, frame.source & 0xFF])
    if frame.vlan_tci is not None:
        data += VLAN_TPID.to_bytes(2, "big") + (frame.vlan_tci & 0xFFFF).to_bytes(2, "big")
    data += frame.ethertype.to_bytes(2, "big")
    ecpri_payload_size = 4 + len(payload)
    data += bytes([ECPRI_REVISION, frame.message_type & 0xFF])
    data += ecpri_payload_size.to_bytes(2, "big")
    data += (frame.pc_id & 0xFFFF).to_bytes(2, "big")
    data += (frame.seq_id & 0xFFFF).to_bytes(2, "big")
    data += payload
    data += fcs_bytes(bytes(data))

    if corrupt == "fcs":
        data[-1] ^= 0x01
    elif isinstance(corrupt, tuple) and corrupt[0] == "start_prb":
        offset = header_length(frame.vlan_tci is not None) - 6
        section = int.from_bytes(data[offset:offset + 3], "big")
        section = (section & ~0x3FF) | (corrupt[1] & 0x3FF)
        data[offset:offset + 3] = section.to_bytes(3, "big")
    elif corrupt is not None:
        raise ValueError(f"unknown corruption {corrupt!r}")
    return bytes(data)


def frame_blocks(data):
    """Start block, data blocks and the terminate block of one frame."""
    blocks = [(0x01, int.from_bytes(PREAMBLE, "little"))]
    whole = len(data) // 8
    for index in range(whole):
        blocks.append((0x00, int.from_bytes(data[8 * index:8 * index + 8], "little")))
    tail = data[8 * whole:]
    last = tail + bytes([TERMINATE_CHAR]) + bytes([IDLE_CHAR] * (7 - len(tail)))
    blocks.append(((0xFF << len(tail)) & 0xFF, int.from_bytes(last, "little")))
    return blocks


# Block parsing

@dataclass
class ReceivedFrame:
    first_block: int
    data: bytes
    error: bool


def _block_bytes(value):
    return value.to_bytes(8, "little")


def _terminate_position(ctrl, data):
    """Byte position of a valid terminate character, or None."""
    for position in range(8):
        if ctrl == (0xFF << position) & 0xFF:
            if data[position] == TERMINATE_CHAR:
                return position
            return None
    return None


def receive_blocks(blocks):
    """Frames found in a lane's block stream, in order.

    A control character other than the terminate ends the frame as an
    error. A start block inside a frame ends it and starts the next one.
    """
    frames = []
    current = None
    start_index = 0
    for index, (ctrl, value) in enumerate(blocks):
        data = _block_bytes(value)
        is_start = ctrl == 0x01 and data == PREAMBLE
        if current is None:
            if is_start:
                current = bytearray()
                start_index = index
            continue
        if ctrl == 0x00:
            current += data
            continue
        position = _terminate_position(ctrl, data)
        if position is not None:
            current += data[:position]
            frames.append(ReceivedFrame(start_index, bytes(current), False))
            current = None
            continue
        frames.append(ReceivedFrame(start_index, bytes(current), True))
        current = None
        if is_start:
            current = bytearray()
            start_index = index
    if current is not None:
        frames.append(ReceivedFrame(start_index, bytes(current), True))
    return frames


# Frame decoding

@dataclass
class DecodedFrame:
    status: str
    symbol: int = None
    start_prb: int = None
    width: int = None
    pairs: list = field(default_factory=list)
    prb_drop: int = 0

    @property
    def fcs_ok(self):
        return self.status == "pass"


def decode_frame(received):
    """Status and sample pairs of one received frame.

    Each pair is (subcarrier of the even sample, (I0, Q0), (I1, Q1), byte
    offset of its last byte in the frame). Status is "pass", "fcs", "error",
    "truncated" or "foreign". Pairs of a frame that fails are still listed,
    because the expander writes them before the FCS is known.
    """
    data = received.data
    offset = 12
    if len(data) >= offset + 2 and int.from_bytes(data[offset:offset + 2], "big") == VLAN_TPID:
        offset += 4
    header = offset + 20
    if len(data) < header + 4:
        return DecodedFrame("error" if received.error else "truncated")

    ethertype = int.from_bytes(data[offset:offset + 2], "big")
    message_type = data[offset + 3]
    direction = data[offset + 10] >> 7
    symbol = data[offset + 13] & 0x3F
    section = int.from_bytes(data[offset + 14:offset + 17], "big")
    start_prb = section & 0x3FF
    num_prbu = data[offset + 17]
    width = data[offset + 18] >> 4
    comp_method = data[offset + 18] & 0x0F
    if width == 0:
        width = 16

    foreign = (ethertype != ETHERTYPE_ECPRI or message_type != 0 or direction != 0
               or comp_method != BFP_METHOD or width < 8 or symbol >= SYMBOLS)
    if foreign:
        return DecodedFrame("foreign", symbol, start_prb, width)

    decoded = DecodedFrame("pass", symbol, start_prb, width)
    size = prb_bytes(width)
    bits_per_pair = 4 * width
    for index in range(num_prbu):
        prb_start = header + index * size
        prb = start_prb + index
        if prb >= CARRIER_PRBS:
            decoded.prb_drop += 1
            continue
        chunk = data[prb_start:prb_start + size]
        if len(chunk) < 1:
            break
        exponent = chunk[0] & 0x0F
        available_bits = 8 * (len(chunk) - 1)
        bits = int.from_bytes(chunk[1:], "big")
        for pair in range(6):
            end_bit = (pair + 1) * bits_per_pair
            if end_bit > available_bits:
                break
            values = []
            for part in range(4):
                shift = available_bits - (pair * bits_per_pair + (part + 1) * width)
                values.append(bfp_expand(to_signed(bits >> shift, width), exponent))
            last_byte = prb_start + (end_bit + 7) // 8
            subcarrier = 12 * prb + 2 * pair
            decoded.pairs.append((subcarrier, (values[0], values[1]),
                                  (values[2], values[3]), last_byte))

    if received.error:
        decoded.status = "error"
    elif len(data) < header + num_prbu * size + 4:
        decoded.status = "truncated"
    elif crc32(data[:-4]) != int.from_bytes(data[-4:], "little"):
        decoded.status = "fcs"
    return decoded

