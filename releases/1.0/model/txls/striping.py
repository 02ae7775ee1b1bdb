from . import flit

WIDTHS = (1, 2, 4, 8, 16)
BEAT_BYTES = 8
MACROS = 16


def rounds(width):
    return 16 // width


def half_byte(width, lane, round_index, slot):
    return lane + width * (BEAT_BYTES * round_index + slot)


def source(width, lane, round_index, slot):
    n = half_byte(width, lane, round_index, slot)
    return n % MACROS, n // MACROS


def beat(half, width, lane, round_index):
    return bytes(half[half_byte(width, lane, round_index, slot)] for slot in range(BEAT_BYTES))


def lane_beats(data, width, lane):
    beats = []
    for half in flit.halves(data):
        for round_index in range(rounds(width)):
            beats.append(beat(half, width, lane, round_index))
    return beats


def stripe(data, width):
    return [bytes(data[lane::width]) for lane in range(width)]


def destripe(lanes, width):
    data = bytearray(sum(len(symbols) for symbols in lanes))
    for lane in range(width):
        data[lane::width] = lanes[lane]
    return bytes(data)


def sources(lane):
    # half-FLIT bytes that can feed each byte slot of the lane's beat
    slots = []
    for slot in range(BEAT_BYTES):
        feeding = set()
        for width in WIDTHS:
            if lane < width:
                for round_index in range(rounds(width)):
                    feeding.add(half_byte(width, lane, round_index, slot))
        slots.append(feeding)
    return slots


def source_count(lane):
    return max(len(feeding) for feeding in sources(lane))
