from gf256 import alpha_pow, inv, mul, poly_eval, solve
from rs_code import DEVICES, PARITY_BYTES, PAYLOAD_BYTES, encode_codeword, erasure_locator, locator

# A case is (received symbols, erase mask, class name). Erased symbols get
# random values, zero included, because a failed device returns anything.


def random_codeword(rng):
    return encode_codeword([rng.randrange(256) for _ in range(PAYLOAD_BYTES)])


def devices_to_mask(devices):
    return sum(1 << d for d in devices)


def with_errors(rng, codeword, erasures, errors, magnitudes=None):
    """Erase the given devices with random values and add nonzero errors."""
    received = list(codeword)
    for d in erasures:
        received[d] = rng.randrange(256)
    for d in errors:
        value = magnitudes[d] if magnitudes else rng.randrange(1, 256)
        received[d] ^= value
    return received


# CORRECTABLE AND GENERIC CASES
def correctable(rng):
    erased = rng.randrange(PARITY_BYTES + 1)
    errors = rng.randrange((PARITY_BYTES - erased) // 2 + 1)
    devices = rng.sample(range(DEVICES), erased + errors)
    erasures = devices[:erased]
    received = with_errors(rng, random_codeword(rng), erasures, devices[erased:])
    return received, devices_to_mask(erasures), f"correctable f={erased} e={errors}"


def beyond_radius(rng):
    erased = rng.randrange(PARITY_BYTES + 1)
    errors = (PARITY_BYTES - erased) // 2 + 1 + rng.randrange(2)
    devices = rng.sample(range(DEVICES), erased + errors)
    erasures = devices[:erased]
    received = with_errors(rng, random_codeword(rng), erasures, devices[erased:])
    return received, devices_to_mask(erasures), "beyond radius"


def random_word(rng):
    received = [rng.randrange(256) for _ in range(DEVICES)]
    erasures = rng.sample(range(DEVICES), rng.randrange(6))
    return received, devices_to_mask(erasures), "random word"


def too_many_erasures(rng, erased=None):
    erased = erased or rng.randrange(PARITY_BYTES + 1, DEVICES + 1)
    erasures = rng.sample(range(DEVICES), erased)
    received = with_errors(rng, random_codeword(rng), erasures, [])
    return received, devices_to_mask(erasures), "f=5" if erased == 5 else "f>5"


def clean(rng):
    return random_codeword(rng), 0, "clean"


# UNCORRECTABLE PATTERNS AT THE EDGE OF THE RADIUS
def single_error_sweep(rng, erased=3):
    """One error at a fixed unerased device, every magnitude, with f erasures."""
    devices = rng.sample(range(DEVICES), erased + 1)
    erasures = devices[:erased]
    error = devices[erased]
    codeword = random_codeword(rng)
    cases = []
    for magnitude in range(1, 256):
        received = with_errors(rng, codeword, erasures, [error], {error: magnitude})
        cases.append((received, devices_to_mask(erasures), f"f={erased} e=1 sweep"))
    return cases


def one_erasure_two_errors(rng):
    devices = rng.sample(range(DEVICES), 3)
    received = with_errors(rng, random_codeword(rng), devices[:1], devices[1:])
    return received, devices_to_mask(devices[:1]), "f=1 e=2"


def collapsed_window(rng, erased):
    """Errors chosen so that the Forney syndromes T_f..T_3 read (t, 0, ..., 0).

    Berlekamp-Massey then returns sigma = 1 with L = 1, so the locator degree
    is zero while the linear complexity is one. This needs 4 - f errors.
    """
    while True:
        devices = rng.sample(range(DEVICES), PARITY_BYTES)
        erasures = devices[:erased]
        errors = devices[erased:]
        gamma = erasure_locator(erasures)
        matrix = []
        for j in range(erased, PARITY_BYTES):
            matrix.append([mul(poly_eval(gamma, inv(locator(d))), alpha_pow(j * (DEVICES - 1 - d)))
                           for d in errors])
        target = [rng.randrange(1, 256)] + [0] * (PARITY_BYTES - erased - 1)
        values = solve(matrix, target)
        if values is None or 0 in values:
            continue
        received = with_errors(rng, random_codeword(rng), erasures, errors,
                               dict(zip(errors, values)))
        return received, devices_to_mask(erasures), f"collapsed window f={erased}"

