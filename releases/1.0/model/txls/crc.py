POLYNOMIAL = 0x42F0E1EBA9EA3693
ALL_ONES = (1 << 64) - 1


def _byte_table():
    table = []
    for byte in range(256):
        register = byte << 56
        for _ in range(8):
            carry = register >> 63
            register = (register << 1) & ALL_ONES
            if carry:
                register ^= POLYNOMIAL
        table.append(register)
    return table


TABLE = _byte_table()


def crc64(data, register=ALL_ONES):
    for byte in data:
        register = ((register << 8) & ALL_ONES) ^ TABLE[(register >> 56) ^ byte]
    return register


def advance(register, count):
    return crc64(bytes(count), register)


def crc_by_halves(flit):
    # same result as crc64(flit[0:242]), in the form that the one 128-byte
    # engine computes it: half 1 is shifted behind 14 zero bytes
    first = advance(ALL_ONES, 128) ^ crc64(flit[0:128], 0)
    second = bytes(14) + bytes(flit[128:242])
    return advance(first, 114) ^ crc64(second, 0)
