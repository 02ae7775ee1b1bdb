FIELD_POLYNOMIAL = 0x11D
GROUPS = 3
DATA_END = 250


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLYNOMIAL
    return product


def parity(data):
    # remainder of m(x) x^2 by g(x) = x^2 + 0x03 x + 0x02
    high = 0
    low = 0
    for byte in data:
        feedback = byte ^ high
        high = low ^ multiply(feedback, 0x03)
        low = multiply(feedback, 0x02)
    return high, low


def evaluate(codeword, point):
    value = 0
    for byte in codeword:
        value = multiply(value, point) ^ byte
    return value


def data_positions(group):
    return list(range(group, DATA_END, GROUPS))


def parity_positions(group):
    lower, higher = [n for n in range(DATA_END, 256) if n % GROUPS == group]
    return lower, higher


def codeword(flit, group):
    return bytes(flit[n] for n in range(group, 256, GROUPS))


def encode(flit):
    flit = bytearray(flit)
    for group in range(GROUPS):
        high, low = parity(flit[n] for n in data_positions(group))
        lower, higher = parity_positions(group)
        flit[lower] = high
        flit[higher] = low
    return bytes(flit)
