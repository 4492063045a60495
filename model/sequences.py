# ======================================================================
# sequences.py : Training and pilot sequence of Newbridge-BBRX
# ======================================================================

BINS        = 128
PILOT_BINS  = (8, 24, 40, 56, 72, 88, 104, 120)
LFSR_SEED   = 0x1FF


def lfsr_bits(count=BINS, seed=LFSR_SEED):
    """Output bits of the x^9 + x^5 + 1 register, one a clock.

    The register is s[8:0]. Each clock forms s[8] ^ s[4], gives it as the
    output and shifts it in at s[0]. The first clock gives bin 0.
    """
    state = seed
    bits = []
    for _ in range(count):
        out = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(out)
        state = ((state << 1) | out) & 0x1FF
    return bits


def training():
    """t(k) for bins 0 to 127, +1 for an output 0 and -1 for a 1."""
    return [1 - 2 * bit for bit in lfsr_bits()]


def pilots():
    """p(k) at the pilot bins, the same values as t(k)."""
    values = training()
    return {k: values[k] for k in PILOT_BINS}


def is_pilot(k):
    return k in PILOT_BINS


if __name__ == "__main__":
    values = training()
    for row in range(0, BINS, 16):
        print(" ".join("%+d" % v for v in values[row:row + 16]))
