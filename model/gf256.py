PRIMITIVE_POLY = 0x11D
ORDER = 255

# LOG AND ANTILOG TABLES
EXP = [0] * (2 * ORDER)
LOG = [0] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


# SCALAR ARITHMETIC
def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


# POLYNOMIALS
# A polynomial is a list of coefficients, lowest power first.
def poly_trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def poly_degree(p):
    p = poly_trim(p)
    if p == [0]:
        return -1
    return len(p) - 1


def poly_add(p, q):
    size = max(len(p), len(q))
    p = list(p) + [0] * (size - len(p))
    q = list(q) + [0] * (size - len(q))
    return poly_trim([a ^ b for a, b in zip(p, q)])


def poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            product[i + j] ^= mul(a, b)
    return poly_trim(product)


def poly_scale(p, factor):
    return poly_trim([mul(a, factor) for a in p])


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_derivative(p):
    # Even powers vanish in characteristic 2.
    return poly_trim([p[i] if i % 2 else 0 for i in range(1, len(p))] or [0])


def poly_mod_power(p, n):
    return poly_trim((list(p) + [0] * n)[:n])


# LINEAR SYSTEMS
def solve(matrix, rhs):
    """Solve matrix * x = rhs over GF(2^8) by Gaussian elimination.

    The matrix may have more rows than columns. Returns None when the system
    is inconsistent or the columns are dependent.
    """
    rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
    columns = len(matrix[0]) if matrix else 0
    pivot_row = 0
    for column in range(columns):
        pivot = next((r for r in range(pivot_row, len(rows)) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        scale = inv(rows[pivot_row][column])
        rows[pivot_row] = [mul(a, scale) for a in rows[pivot_row]]
        for r in range(len(rows)):
            factor = rows[r][column]
            if r != pivot_row and factor:
                rows[r] = [a ^ mul(factor, b) for a, b in zip(rows[r], rows[pivot_row])]
        pivot_row += 1
    if any(row[-1] for row in rows[pivot_row:]):
        return None
    return [rows[r][-1] for r in range(columns)]
