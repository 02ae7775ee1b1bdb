FEEDBACK = 0x210125
TOP_BIT = 22
STATE_MASK = (1 << 23) - 1
SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)


def seed(lane):
    return SEEDS[lane % len(SEEDS)]


class Scrambler:
    def __init__(self, lane):
        self.state = seed(lane)

    def symbol(self, data, skp=False):
        if skp:
            return data
        out = 0
        for bit in range(8):
            key = (self.state >> TOP_BIT) & 1
            out |= (((data >> bit) & 1) ^ key) << bit
            self.state = (self.state << 1) & STATE_MASK
            if key:
                self.state ^= FEEDBACK
        return out
