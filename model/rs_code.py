from dataclasses import dataclass, field

from gf256 import (alpha_pow, div, inv, mul, poly_add, poly_degree, poly_derivative,
                   poly_eval, poly_mod_power, poly_mul, poly_scale, poly_trim)

DEVICES = 20
PAYLOAD_BYTES = 16
PARITY_BYTES = 4

# Decision rules. "length" is the one in use, and the others are deliberate
# faults that the brute-force check must reject.
RULES = ("length", "degree", "root-count", "forney")


# CODE GEOMETRY
def locator(device):
    """Position value X of a device, which carries the coefficient of x^(19-d)."""
    return alpha_pow(DEVICES - 1 - device)


GENERATOR = [1]
for _root in range(PARITY_BYTES):
    GENERATOR = poly_mul(GENERATOR, [alpha_pow(_root), 1])
del _root


# ENCODER
def encode_codeword(payload):
    """Return the 20 device symbols of a codeword for 16 payload bytes."""
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("payload must hold 16 bytes")

    # remainder of m(x) x^4 by g(x), highest power first
    remainder = [0] * PARITY_BYTES
    for byte in payload:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(PARITY_BYTES):
            remainder[i] ^= mul(feedback, GENERATOR[PARITY_BYTES - 1 - i])
    return list(payload) + remainder


def syndromes(symbols):
    return [poly_eval_devices(symbols, alpha_pow(j)) for j in range(PARITY_BYTES)]


def poly_eval_devices(symbols, x):
    result = 0
    for symbol in symbols:
        result = mul(result, x) ^ symbol
    return result


# DECODER
@dataclass
class DecodeResult:
    payload: list
    corrected: bool
    uncorrectable: bool
    syndromes: list = field(default_factory=list)
    erasures: list = field(default_factory=list)
    gamma: list = field(default_factory=lambda: [1])
    forney_syndromes: list = field(default_factory=list)
    sigma: list = field(default_factory=lambda: [1])
    length: int = 0
    psi: list = field(default_factory=lambda: [1])
    omega: list = field(default_factory=lambda: [0])
    roots: list = field(default_factory=list)
    magnitudes: dict = field(default_factory=dict)


def erasure_locator(erasures):
    gamma = [1]
    for device in erasures:
        gamma = poly_mul(gamma, [1, locator(device)])
    return gamma


def berlekamp_massey(sequence):
    """Shortest LFSR of a sequence: connection polynomial (constant term 1) and length L."""
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, min(length, len(connection) - 1) + 1):
            discrepancy ^= mul(connection[i], sequence[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = div(discrepancy, previous_discrepancy)
        update = poly_add(connection, [0] * shift + poly_scale(previous, factor))
        if 2 * length <= n:
            previous = connection
            previous_discrepancy = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        connection = update
    return poly_trim(connection), length


def mask_to_devices(mask):
    return [d for d in range(DEVICES) if (mask >> d) & 1]


def decode_codeword(received, erase_mask, rule="length"):
    """Decode the 20 symbols of one codeword with the erasure set of its beat."""
    if rule not in RULES:
        raise ValueError(f"unknown rule {rule}")
    received = list(received)
    erasures = mask_to_devices(erase_mask)
    syndrome = syndromes(received)
    result = DecodeResult(payload=received[:PAYLOAD_BYTES], corrected=False,
                          uncorrectable=True, syndromes=syndrome, erasures=erasures)
    erased = len(erasures)
    if erased > PARITY_BYTES:
        return result

    # erasure locator and Forney syndromes
    gamma = erasure_locator(erasures)
    forney = (poly_mul(syndrome, gamma) + [0] * PARITY_BYTES)[:PARITY_BYTES]
    result.gamma = gamma
    result.forney_syndromes = forney

    # error locator over the unerased syndromes
    sigma, length = berlekamp_massey(forney[erased:])
    result.sigma = sigma
    result.length = length
    if rule == "degree":
        length = max(poly_degree(sigma), 0)
    if rule != "root-count" and erased + 2 * length > PARITY_BYTES:
        return result

    # Chien search over the 20 device positions
    psi = poly_mul(sigma, gamma)
    roots = [d for d in range(DEVICES) if poly_eval(psi, inv(locator(d))) == 0]
    result.psi = psi
    result.roots = roots
    expected_roots = erased + length
    if rule == "root-count":
        expected_roots = poly_degree(psi)
    if len(roots) != expected_roots:
        return result

    # Forney magnitudes, first consecutive root alpha^0
    omega = poly_mod_power(poly_mul(syndrome, psi), PARITY_BYTES)
    psi_derivative = poly_derivative(psi)
    result.omega = omega
    corrected = list(received)
    for d in roots:
        x_inverse = inv(locator(d))
        magnitude = div(poly_eval(omega, x_inverse), poly_eval(psi_derivative, x_inverse))
        if rule != "forney":
            magnitude = mul(locator(d), magnitude)
        result.magnitudes[d] = magnitude
        corrected[d] ^= magnitude

    result.payload = corrected[:PAYLOAD_BYTES]
    result.uncorrectable = False
    result.corrected = any(syndrome)
    return result


# BEATS
def split_beat(beat):
    """Symbols of codewords A and B of a 320-bit beat, in device order."""
    lane_a = [(beat >> (16 * d)) & 0xFF for d in range(DEVICES)]
    lane_b = [(beat >> (16 * d + 8)) & 0xFF for d in range(DEVICES)]
    return lane_a, lane_b


def join_beat(lane_a, lane_b):
    beat = 0
    for d in range(DEVICES):
        beat |= (lane_a[d] << (16 * d)) | (lane_b[d] << (16 * d + 8))
    return beat


def payload_bytes(lane_payload):
    return [(lane_payload >> (8 * k)) & 0xFF for k in range(PAYLOAD_BYTES)]


def payload_word(payload):
    return sum(byte << (8 * k) for k, byte in enumerate(payload))


def encode_beat(payload):
    """320-bit beat for a 256-bit payload (lane 1 in the high half)."""
    lane_a = encode_codeword(payload_bytes(payload & ((1 << 128) - 1)))
    lane_b = encode_codeword(payload_bytes(payload >> 128))
    return join_beat(lane_a, lane_b)


def decode_beat(beat, erase_mask, rule="length"):
    """Return (payload, corrected, uncorrectable) of a beat, with bit l of the flags for lane l."""
    payload = 0
    corrected = 0
    uncorrectable = 0
    for lane, symbols in enumerate(split_beat(beat)):
        result = decode_codeword(symbols, erase_mask, rule)
        payload |= payload_word(result.payload) << (128 * lane)
        corrected |= int(result.corrected) << lane
        uncorrectable |= int(result.uncorrectable) << lane
    return payload, corrected, uncorrectable
