PHASES = 8
WORD_BYTES = 5
BEAT_BYTES = 8


class Gearbox:
    def __init__(self):
        self.held = []
        self.phase = 0

    def cycle(self, take_beat):
        loaded = len(self.held) < WORD_BYTES
        phase = self.phase
        if loaded:
            beat = list(take_beat())
            if len(beat) != BEAT_BYTES:
                raise ValueError("a beat is 8 bytes")
            self.held += beat
        word = self.held[:WORD_BYTES]
        del self.held[:WORD_BYTES]
        self.phase = (self.phase + 1) % PHASES
        return word, phase, loaded
