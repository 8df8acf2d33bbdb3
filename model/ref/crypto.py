# S-BOX
def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) if value & 0x100 else value


def _gf8_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf8_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        s = x
        for shift in range(1, 5):
            s ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()


# AES-128
def _expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3,
        a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3,
        a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3,
        _xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3),
    ]


def aes128_encrypt(key, block):
    assert len(key) == 16 and len(block) == 16
    round_keys = _expand_key(bytes(key))
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for rnd in range(1, 11):
        state = [SBOX[b] for b in state]
        # state byte 4c+r is row r of column c
        state = [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]
        if rnd != 10:
            state = sum((_mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [b ^ k for b, k in zip(state, round_keys[rnd])]
    return bytes(state)


# GHASH
_R = 0xE1 << 120


def gf128_mul(x, y):
    # NIST SP 800-38D bit order: bit 0 of the block is the most significant bit of the integer
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ _R if v & 1 else v >> 1
    return z


def ghash(h, aad, ciphertext):
    h_int = int.from_bytes(h, "big")

    def padded(data):
        return data + bytes((-len(data)) % 16)

    message = padded(aad) + padded(ciphertext)
    message += (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    y = 0
    for offset in range(0, len(message), 16):
        y = gf128_mul(y ^ int.from_bytes(message[offset:offset + 16], "big"), h_int)
    return y.to_bytes(16, "big")


# GCM WITH A 96-BIT IV
def _ctr(key, iv, start, data):
    out = bytearray()
    for index in range(0, len(data), 16):
        counter = iv + (start + index // 16).to_bytes(4, "big")
        stream = aes128_encrypt(key, counter)
        out += bytes(a ^ b for a, b in zip(data[index:index + 16], stream))
    return bytes(out)


def gcm_encrypt(key, iv, aad, plaintext):
    assert len(iv) == 12
    h = aes128_encrypt(key, bytes(16))
    ciphertext = _ctr(key, iv, 2, plaintext)
    s = ghash(h, aad, ciphertext)
    tag = bytes(a ^ b for a, b in zip(aes128_encrypt(key, iv + (1).to_bytes(4, "big")), s))
    return ciphertext, tag


def gcm_decrypt(key, iv, aad, ciphertext, tag):
    h = aes128_encrypt(key, bytes(16))
    s = ghash(h, aad, ciphertext)
    expected = bytes(a ^ b for a, b in zip(aes128_encrypt(key, iv + (1).to_bytes(4, "big")), s))
    if expected != tag:
        return None
    return _ctr(key, iv, 2, ciphertext)
