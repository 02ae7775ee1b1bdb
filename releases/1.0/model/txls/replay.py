from dataclasses import dataclass

MODULUS = 1024
WINDOW = 128
ROW_MASK = 0x7F


def distance(a, b):
    return (a - b) % MODULUS


@dataclass
class Half:
    sequence: int
    half: int
    data: bytes = b""
    sequenced: bool = True


@dataclass
class Outcome:
    issued: tuple = None
    offer_taken: bool = False
    ack_valid: bool = False
    ack_progress: bool = False
    expired: bool = False
    replay_from: int = None


class ReplayBuffer:
    def __init__(self, timeout=4096):
        self.timeout = timeout
        self.rows = {}
        self.reset()

    def reset(self):
        self.acked = MODULUS - 1
        self.newest = MODULUS - 1
        self.next = 0
        self.timer = 0
        self.replaying = False
        self.replay_sequence = 0
        self.replay_half = 0
        self.restart = None
        self.open_flit = None
        self.acknak_error = False

    def outstanding(self):
        return distance(self.newest, self.acked)

    def accepted(self):
        return distance(self.next - 1, self.acked)

    def full(self):
        return self.accepted() >= WINDOW

    def take_sequence(self):
        if self.full():
            raise RuntimeError("sequenced FLIT taken with the window full")
        sequence = self.next
        self.next = (sequence + 1) % MODULUS
        return sequence

    def read(self, sequence, half):
        return self.rows[((sequence & ROW_MASK) << 1) | half]

    def cycle(self, ack=None, offer=None, room=True, in_reset=False):
        outcome = Outcome()
        acked = self.acked
        newest = self.newest
        outstanding = distance(newest, acked) > 0
        replaying = self.replaying

        # judge against the state at the start of the cycle
        nak_taken = False
        if ack is not None and not in_reset:
            nak, sequence = ack
            if distance(sequence, acked) <= distance(newest, acked):
                outcome.ack_valid = True
                outcome.ack_progress = sequence != acked
                self.acked = sequence
                if nak:
                    nak_taken = True
                    if sequence != newest:
                        outcome.replay_from = (sequence + 1) % MODULUS
            else:
                self.acknak_error = True

        outcome.expired = not replaying and outstanding and self.timer >= self.timeout
        if outcome.expired and not nak_taken and not outcome.ack_progress:
            outcome.replay_from = (acked + 1) % MODULUS

        # one RAM access: open FLIT's half 1, else replay read, else new half 0
        if self.open_flit is not None:
            if offer is None or offer.sequence != self.open_flit.sequence or offer.half != 1:
                raise RuntimeError("half 1 must follow its half 0 in the next cycle")
            self._write(offer)
            outcome.issued = ("new", offer.sequence, 1)
            outcome.offer_taken = True
            if offer.sequenced:
                self.newest = offer.sequence
            self.open_flit = None
        elif replaying:
            if self.replay_half == 1 or room:
                outcome.issued = ("replay", self.replay_sequence, self.replay_half)
                self._advance_replay()
        elif offer is not None and offer.half == 0 and room:
            self._write(offer)
            outcome.issued = ("new", offer.sequence, 0)
            outcome.offer_taken = True
            self.open_flit = offer

        # start or restart a replay from the next cycle on
        if outcome.replay_from is not None:
            if self.replaying and self.replay_half == 1:
                self.restart = outcome.replay_from
            else:
                self.replaying = True
                self.replay_sequence = outcome.replay_from
                self.replay_half = 0
                self.restart = None

        if outcome.ack_progress or outcome.replay_from is not None or not outstanding:
            self.timer = 0
        elif not replaying:
            self.timer += 1
        return outcome

    def _write(self, offer):
        if offer.sequenced:
            self.rows[((offer.sequence & ROW_MASK) << 1) | offer.half] = offer.data

    def _advance_replay(self):
        if self.replay_half == 0:
            self.replay_half = 1
            return
        self.replay_half = 0
        if self.restart is not None:
            self.replay_sequence = self.restart
            self.restart = None
        elif self.replay_sequence == self.newest:
            self.replaying = False
        else:
            self.replay_sequence = (self.replay_sequence + 1) % MODULUS
