STATUS = 0x0C
SEQ_ERROR = 1 << 9
ACKNAK_ERROR = 1 << 10
ERROR_BITS = SEQ_ERROR | ACKNAK_ERROR
ACTIVE_WIDTH = 0x1F
REPLAY_ACTIVE = 1 << 8
WORD_MASK = 0xFFFFFFFF
UNUSED_BITS = WORD_MASK & ~(ACTIVE_WIDTH | REPLAY_ACTIVE | ERROR_BITS)


def word(width, replay_active, errors):
    return (width & ACTIVE_WIDTH) | (REPLAY_ACTIVE if replay_active else 0) | (errors & ERROR_BITS)


# the read-only fields are ignored, so a value read from STATUS can be written back
def write_error(value):
    return bool(value & UNUSED_BITS)


class ErrorBits:
    def __init__(self):
        self.value = 0

    def cycle(self, events=0, clear=0):
        # an error event in the cycle of the clear leaves its bit set
        self.value = (events & ERROR_BITS) | (self.value & ~clear)
        return self.value

    def reset(self):
        self.value = 0


class ClearSender:
    def __init__(self):
        self.reset()

    def reset(self):
        self.sending = 0
        self.waiting = 0
        self.seen = False

    def write(self, value):
        if write_error(value):
            return True
        bits = value & ERROR_BITS
        if self.sending:
            self.waiting |= bits
        else:
            self.sending = bits
        return False

    def in_transfer(self):
        return bool(self.sending)

    def arrive(self):
        if not self.sending or self.seen:
            return 0
        self.seen = True
        return self.sending

    def drop(self):
        if self.sending:
            self.seen = True

    def acknowledge(self):
        if not self.seen:
            raise RuntimeError("acknowledge before the flit domain saw the request")
        self.sending = self.waiting
        self.waiting = 0
        self.seen = False


class StatusClear:
    def __init__(self):
        self.errors = ErrorBits()
        self.sender = ClearSender()
        self.shown = 0

    def write(self, value):
        return self.sender.write(value)

    def read(self):
        return self.errors.value

    # STATUS as software sees it: the error bits of the last snapshot that reached the APB domain
    def snapshot(self):
        return self.shown

    def publish(self):
        self.shown = self.errors.value

    def flit_cycle(self, events=0, arrives=False):
        clear = self.sender.arrive() if arrives else 0
        return self.errors.cycle(events, clear)

    def acknowledge(self):
        self.sender.acknowledge()

    # the flit domain drops a clear that its reset interrupts, and the reset clears both bits
    def flit_reset(self):
        self.sender.drop()
        self.errors.reset()

    def lane_reset(self):
        pass

    # a request that the flit domain has seen is applied already, the rest is lost
    def apb_reset(self):
        self.sender.reset()
        self.shown = 0
