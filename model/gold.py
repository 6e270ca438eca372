"""Gold sequence of 3GPP TS 38.211, section 5.2.1, started by a 1600-step jump."""

import sys

NC = 1600
LENGTH = 31
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


# Bit i of a state holds x(n + i), so bit 0 is the current output.
def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= state >> tap
    return (state >> 1) | ((feedback & 1) << (LENGTH - 1))


def advance(state, taps, steps):
    for _ in range(steps):
        state = step(state, taps)
    return state


# Column j is the state reached from the state with only bit j set.
def jump_matrix(steps=NC, taps=X2_TAPS):
    return [advance(1 << bit, taps, steps) for bit in range(LENGTH)]


def apply(matrix, state):
    result = 0
    for bit, column in enumerate(matrix):
        if state >> bit & 1:
            result ^= column
    return result


X1_JUMPED = advance(1, X1_TAPS, NC)
X2_JUMP = jump_matrix()


def c_init(symbol, slot_number, nid):
    return ((1 << 17) * (14 * slot_number + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def sequence(init, length, jump=X2_JUMP):
    x1 = X1_JUMPED
    x2 = apply(jump, init)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = step(x1, X1_TAPS)
        x2 = step(x2, X2_TAPS)
    return bits


def direct_sequence(init, length):
    x1 = advance(1, X1_TAPS, NC)
    x2 = advance(init, X2_TAPS, NC)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = step(x1, X1_TAPS)
        x2 = step(x2, X2_TAPS)
    return bits


def pilots(init, count, jump=X2_JUMP):
    bits = sequence(init, 2 * count, jump)
    return [(1 - 2 * bits[2 * j], 1 - 2 * bits[2 * j + 1]) for j in range(count)]


# Print the jump for typing into RTL: column j is x2's state after 1600 steps
# from a start with only bit j set, and the x1 line is x1's state after them.
if __name__ == "__main__":
    steps = int(sys.argv[1]) if len(sys.argv) > 1 else NC
    print(f"x1 {advance(1, X1_TAPS, steps):08x}")
    for bit, column in enumerate(jump_matrix(steps)):
        print(f"x2 column {bit:2d} {column:08x}")
