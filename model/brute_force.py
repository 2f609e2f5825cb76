from itertools import combinations

from gf256 import alpha_pow, solve
from rs_code import DEVICES, PARITY_BYTES, PAYLOAD_BYTES, mask_to_devices, syndromes

COLUMNS = [[alpha_pow(j * (DEVICES - 1 - d)) for j in range(PARITY_BYTES)] for d in range(DEVICES)]


def nearest_codewords(received, erase_mask):
    """Every codeword within f + 2e <= 4 of the received word, as tuples of 20 symbols.

    Each support of e unerased devices is tried together with the erased ones,
    and the error values on it are solved from the syndromes. A consistent
    system gives exactly one error pattern because at most four columns of the
    parity-check matrix are taken.
    """
    erasures = mask_to_devices(erase_mask)
    erased = len(erasures)
    if erased > PARITY_BYTES:
        return set()
    syndrome = syndromes(received)
    unerased = [d for d in range(DEVICES) if d not in erasures]
    found = set()
    for errors in range((PARITY_BYTES - erased) // 2 + 1):
        for support in combinations(unerased, errors):
            positions = erasures + list(support)
            if not positions:
                if not any(syndrome):
                    found.add(tuple(received))
                continue
            matrix = [[COLUMNS[d][j] for d in positions] for j in range(PARITY_BYTES)]
            values = solve(matrix, syndrome)
            if values is None:
                continue
            codeword = list(received)
            for d, value in zip(positions, values):
                codeword[d] ^= value
            found.add(tuple(codeword))
    return found


def brute_force_decode(received, erase_mask):
    """Return (payload, corrected, uncorrectable) by exhaustive search."""
    found = nearest_codewords(received, erase_mask)
    if len(found) > 1:
        raise AssertionError("two codewords within the radius, the code distance is wrong")
    if not found:
        return list(received[:PAYLOAD_BYTES]), False, True
    codeword = found.pop()
    return list(codeword[:PAYLOAD_BYTES]), codeword != tuple(received), False

