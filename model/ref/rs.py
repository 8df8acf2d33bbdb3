# GF(2^8) WITH x^8 + x^4 + x^3 + x^2 + 1
FIELD_POLY = 0x11D
PARITY_SYMBOLS = 32
MESSAGE_SYMBOLS = 223

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _i in range(255):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def _generator():
    # coefficients highest first, product of (x - a^i) for i = 0 to 31
    poly = [1]
    for i in range(PARITY_SYMBOLS):
        root = EXP[i]
        nxt = poly + [0]
        for j in range(len(poly)):
            nxt[j + 1] ^= gf_mul(poly[j], root)
        poly = nxt
    return poly


GENERATOR = _generator()


def rs_parity(message):
    """Parity symbols, highest coefficient first, of a message given highest coefficient first."""
    assert len(message) == MESSAGE_SYMBOLS
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(PARITY_SYMBOLS):
                remainder[j] ^= gf_mul(feedback, GENERATOR[j + 1])
    return remainder


def rs_syndromes(codeword):
    """S_i = c(a^i) for i = 0 to 31; all zero for a codeword."""
    syndromes = []
    for i in range(PARITY_SYMBOLS):
        value = 0
        for symbol in codeword:
            value = gf_mul(value, EXP[i]) ^ symbol
        syndromes.append(value)
    return syndromes
