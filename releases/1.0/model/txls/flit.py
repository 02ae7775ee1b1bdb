from . import crc, fec

FLIT_BYTES = 256
HALF_BYTES = 128
TLP_BYTES = 236
DLP_BYTES = 6
DLP_START = 236
CRC_START = 242
ECC_START = 250
SEQUENCE_MODULUS = 1024
UNSEQUENCED_BIT = 15


def dlp_bytes(dlp):
    return dlp.to_bytes(DLP_BYTES, "little")


def sequence_of(dlp):
    return dlp & 0x3FF


def with_sequence(dlp, sequence):
    return (dlp & ~0x3FF) | (sequence & 0x3FF)


def is_unsequenced(dlp):
    return bool((dlp >> UNSEQUENCED_BIT) & 1)


def build(tlp_area, dlp):
    if len(tlp_area) != TLP_BYTES:
        raise ValueError("TLP area must be 236 bytes")
    body = bytes(tlp_area) + dlp_bytes(dlp)
    checksum = crc.crc64(body)
    flit = body + checksum.to_bytes(8, "big") + bytes(6)
    return fec.encode(flit)


def is_valid(flit):
    if len(flit) != FLIT_BYTES:
        return False
    if crc.crc64(flit[:CRC_START]) != int.from_bytes(flit[CRC_START:ECC_START], "big"):
        return False
    for group in range(fec.GROUPS):
        word = fec.codeword(flit, group)
        if fec.evaluate(word, 1) or fec.evaluate(word, 2):
            return False
    return True


def halves(flit):
    return flit[:HALF_BYTES], flit[HALF_BYTES:]


IDLE = build(bytes(TLP_BYTES), 0)
