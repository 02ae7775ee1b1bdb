from dataclasses import dataclass

from . import flit

BEAT_BYTES = 128
DWORD_BYTES = 4


@dataclass
class Flit:
    data: bytes
    sequenced: bool
    sequence: int


class Packer:
    def __init__(self):
        self.areas = []
        self.partial = bytearray()

    def push_beat(self, data, end=False):
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat is 128 bytes")
        self.partial += data
        while len(self.partial) >= flit.TLP_BYTES:
            self.areas.append(bytes(self.partial[:flit.TLP_BYTES]))
            del self.partial[:flit.TLP_BYTES]
        if end and self.partial:
            padding = flit.TLP_BYTES - len(self.partial)
            self.areas.append(bytes(self.partial) + bytes(padding))
            self.partial.clear()

    def start_offset(self):
        # dword offset within a beat at which the next area begins
        return (len(self.partial) % BEAT_BYTES) // DWORD_BYTES

    def take_area(self):
        return self.areas.pop(0) if self.areas else None


class Assembler:
    def __init__(self):
        self.packer = Packer()
        self.waiting = []
        self.expected = 0
        self.seq_error = False

    def push_beat(self, data, end=False):
        self.packer.push_beat(data, end)
        return self._drain()

    def push_dlp(self, dlp):
        self.waiting.append(dlp)
        return self._drain()

    def _drain(self):
        made = []
        while self.waiting:
            dlp = self.waiting[0]
            if flit.is_unsequenced(dlp):
                dlp = flit.with_sequence(dlp, self.expected)
                made.append(Flit(flit.build(bytes(flit.TLP_BYTES), dlp), False, self.expected))
                self.waiting.pop(0)
                continue

            area = self.packer.take_area()
            if area is None:
                break
            self.waiting.pop(0)

            if flit.sequence_of(dlp) != self.expected:
                self.seq_error = True
                dlp = flit.with_sequence(dlp, self.expected)
            made.append(Flit(flit.build(area, dlp), True, self.expected))
            self.expected = (self.expected + 1) % flit.SEQUENCE_MODULUS
        return made
