MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def replace_field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


class Lfsr:
    SEED = 0xACE1

    def __init__(self):
        self.state = self.SEED

    def advance(self):
        state = self.state
        feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        self.state = ((state << 1) & 0xFFFF) | feedback
