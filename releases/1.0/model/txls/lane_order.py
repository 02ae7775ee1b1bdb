SLICES = 16
SLICE_BYTES = 8
REPLAY_MACROS = 4


def pack(half):
    # half-FLIT byte m + 16i goes to bits [64m + 8i + 7 : 64m + 8i]
    word = 0
    for m in range(SLICES):
        for i in range(SLICE_BYTES):
            word |= half[m + SLICES * i] << (64 * m + 8 * i)
    return word


def unpack(word):
    half = bytearray(SLICES * SLICE_BYTES)
    for m in range(SLICES):
        for i in range(SLICE_BYTES):
            half[m + SLICES * i] = (word >> (64 * m + 8 * i)) & 0xFF
    return bytes(half)


def slice_of(word, m):
    return (word >> (64 * m)) & ((1 << 64) - 1)


def replay_macro_of(m):
    return m // (SLICES // REPLAY_MACROS)
