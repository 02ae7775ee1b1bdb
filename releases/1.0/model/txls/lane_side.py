import math
from collections import deque

from . import flit, striping
from .gearbox import Gearbox, WORD_BYTES
from .scrambler import Scrambler

LANES = 16
SKP_SYMBOL = 0x99
SKP_END_SYMBOL = 0xE1
SKP_SET = bytes([SKP_SYMBOL] * 15 + [SKP_END_SYMBOL])
UNIT_SYMBOLS = 16


def skp_spacing(width, interval):
    flits = math.ceil(interval / striping.rounds(width))
    return flits * flit.FLIT_BYTES // width + len(SKP_SET)


class LaneSide:
    def __init__(self, width, skp_interval=256, source=None):
        if width not in striping.WIDTHS:
            raise ValueError("width must be 1, 2, 4, 8 or 16")
        self.width = width
        self.units = 0
        self.applied_interval = skp_interval
        self.pending_interval = skp_interval
        self.source = source or (lambda: None)
        self.pending = [deque() for _ in range(width)]
        self.gearboxes = [Gearbox() for _ in range(width)]
        self.scramblers = [Scrambler(lane) for lane in range(width)]
        self.blocks = []
        self.symbol_count = 0

    def set_skp_interval(self, interval):
        self.pending_interval = interval

    def _start_block(self):
        if self.units >= self.applied_interval:
            self.units = 0
            self.applied_interval = self.pending_interval
            self.blocks.append(("skp", self.symbol_count))
            for lane in range(self.width):
                self.pending[lane].extend((symbol, True) for symbol in SKP_SET)
            self.symbol_count += len(SKP_SET)
            return

        data = self.source()
        kind = "flit"
        if data is None:
            data = flit.IDLE
            kind = "idle"
        self.blocks.append((kind, self.symbol_count))
        for lane in range(self.width):
            for beat in striping.lane_beats(data, self.width, lane):
                self.pending[lane].extend((symbol, False) for symbol in beat)
        self.units += striping.rounds(self.width)
        self.symbol_count += flit.FLIT_BYTES // self.width

    def _beat_for(self, lane):
        def take():
            if not self.pending[lane]:
                self._start_block()
            return [self.pending[lane].popleft() for _ in range(striping.BEAT_BYTES)]
        return take

    def cycle(self):
        plain = [bytes(WORD_BYTES)] * LANES
        scrambled = [bytes(WORD_BYTES)] * LANES
        skp = [0] * LANES
        for lane in range(self.width):
            word, _, _ = self.gearboxes[lane].cycle(self._beat_for(lane))
            plain[lane] = bytes(symbol for symbol, _ in word)
            skp[lane] = sum(int(is_skp) << j for j, (_, is_skp) in enumerate(word))
            scrambled[lane] = bytes(self.scramblers[lane].symbol(symbol, is_skp) for symbol, is_skp in word)
        return plain, scrambled, skp


def bus_word(words):
    # lane L in bits [40L + 39 : 40L], byte j of the word in bits [40L + 8j + 7 : 40L + 8j]
    value = 0
    for lane, word in enumerate(words):
        value |= int.from_bytes(word, "little") << (40 * lane)
    return value
