import random
import zlib

import pytest
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

import gen_vectors
import ref
from ref import pcs, rs


def _random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


# AES AND GCM
def test_aes_fips197_example():
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    block = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert ref.aes128_encrypt(key, block).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"


def test_aes_against_library():
    generator = random.Random(1)
    for _ in range(20):
        key, block = _random_bytes(generator, 16), _random_bytes(generator, 16)
        encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
        assert ref.aes128_encrypt(key, block) == encryptor.update(block) + encryptor.finalize()


@pytest.mark.parametrize("length", [0, 1, 15, 16, 17, 48, 100, 1984])
def test_gcm_against_library(length):
    generator = random.Random(length)
    key, iv = _random_bytes(generator, 16), _random_bytes(generator, 12)
    aad, plaintext = _random_bytes(generator, 28), _random_bytes(generator, length)
    ciphertext, tag = ref.gcm_encrypt(key, iv, aad, plaintext)
    assert ciphertext + tag == AESGCM(key).encrypt(iv, plaintext, aad)
    assert ref.gcm_decrypt(key, iv, aad, ciphertext, tag) == plaintext
    bad = bytes([tag[0] ^ 1]) + tag[1:]
    assert ref.gcm_decrypt(key, iv, aad, ciphertext, bad) is None


# FRAME FIELDS
def test_fcs_against_zlib():
    generator = random.Random(2)
    for length in (60, 61, 1000, 2042):
        data = _random_bytes(generator, length)
        field = ref.fcs(data)
        assert int.from_bytes(field, "little") == zlib.crc32(data)
        # the Ethernet residue of a frame with its FCS
        assert zlib.crc32(data + field) == 0x2144DF1C


def _crc8_by_division(llid):
    bits = []
    for byte in (0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF):
        bits.extend((byte >> i) & 1 for i in range(8))
    dividend = 0
    for bit in bits + [0] * 8:
        dividend = (dividend << 1) | bit
    for shift in range(len(bits) + 7, 7, -1):
        if (dividend >> shift) & 1:
            dividend ^= 0x107 << (shift - 8)
    return dividend & 0xFF


# The remainder is sent highest coefficient first, so the byte on the line is the remainder bit-reversed.
def _as_sent(remainder):
    return int("{:08b}".format(remainder)[::-1], 2)


def test_crc8_against_division():
    for llid in (0, 1, 0x7FFF, 0x8000, 0x1234, 0xFFFF, 0x0ABC):
        assert ref.crc8_preamble(llid) == _as_sent(_crc8_by_division(llid))


def test_crc8_known_bytes():
    assert [ref.crc8_preamble(llid) for llid in (0x0000, 0x1234, 0x7FFF)] == [0x07, 0xEB, 0x8B]
    assert ref.preamble(0x1234)[6] == 0xEB


def test_secure_frame_layout():
    generator = random.Random(3)
    key = _random_bytes(generator, 16)
    frame = _random_bytes(generator, 60)
    line = ref.secure_frame(frame, 0x1234, 5, key, 0x01020304, 0xA1A2A3A4A5A6)
    assert len(line) == 96
    assert line[:12] == frame[:12]
    assert line[12:28].hex() == "88e52d0001020304a1a2a3a4a5a61234"
    sealed = AESGCM(key).encrypt(line[20:28] + line[16:20], frame[12:], line[:28])
    assert line[28:-4] == sealed
    opened = ref.open_frame(line, key, 0xA1A2A3A4A5A6)
    assert opened["frame"] == frame and opened["pn"] == 0x01020304 and opened["an"] == 1
    assert ref.secure_frame(frame, 0x1234, 4, key, 1, 0)[14] == 0x2C


# RS(255,223)
def test_rs_generator_roots():
    for i in range(32):
        value = 0
        for coefficient in rs.GENERATOR:
            value = rs.gf_mul(value, rs.EXP[i]) ^ coefficient
        assert value == 0
    assert len(rs.GENERATOR) == 33 and rs.GENERATOR[0] == 1


def test_rs_syndromes():
    generator = random.Random(4)
    for _ in range(10):
        message = [generator.getrandbits(8) for _ in range(223)]
        codeword = message + ref.rs_parity(message)
        assert ref.rs_syndromes(codeword) == [0] * 32
        position = generator.randrange(255)
        codeword[position] ^= 1 + generator.randrange(255)
        assert any(ref.rs_syndromes(codeword))


# 64B/66B, SCRAMBLER, GEARBOX
def test_block_encodings():
    assert pcs.idle_block() == (0x1E << 2) | 1
    assert pcs.data_block(bytes(range(8))) & 3 == 0b10
    assert (pcs.terminate_block(b"") >> 2) & 0xFF == 0x87
    assert (pcs.terminate_block(bytes(7)) >> 2) & 0xFF == 0xFF
    start = pcs.start_block(0x1234)
    assert (start >> 2).to_bytes(8, "little")[:7] == bytes([0x78, 0x55, 0xD5, 0x55, 0x55, 0x12, 0x34])


def test_scrambler_round_trip_and_resync():
    generator = random.Random(5)
    payloads = [generator.getrandbits(64) for _ in range(20)]
    scrambler, descrambler = pcs.Scrambler(), pcs.Descrambler()
    assert [descrambler.payload(scrambler.payload(p)) for p in payloads] == payloads
    late = pcs.Descrambler()
    late.state = 0
    scrambler = pcs.Scrambler()
    outputs = [late.payload(scrambler.payload(p)) for p in payloads]
    assert outputs[1:] == payloads[1:]


def test_scrambler_starts_all_ones():
    # zero input against an all-ones history gives s38 ^ s57 = 0 for the first 39 bits
    assert pcs.Scrambler().payload(0) & ((1 << 39) - 1) == 0
    assert (pcs.Scrambler().payload(0) >> 39) & 1 == 1


def test_gearbox_round_trip():
    generator = random.Random(6)
    blocks = [generator.getrandbits(66) for _ in range(64)]
    assert pcs.ungearbox(pcs.gearbox(blocks)) == blocks


def test_codeword_parity_is_rs():
    generator = random.Random(7)
    blocks = [generator.getrandbits(66) for _ in range(27)]
    parity = pcs.codeword_parity(blocks)
    assert [p & 3 for p in parity] == [0, 3, 3, 0]
    bits = pcs.codeword_bits(blocks)
    for p in parity:
        bits.extend((p >> n) & 1 for n in range(2, 66))
    symbols = [sum(bits[8 * k + i] << i for i in range(8)) for k in range(255)]
    assert ref.rs_syndromes(symbols) == [0] * 32


# TRANSMITTER TO RECEIVER
@pytest.mark.parametrize("fec", [True, False])
def test_line_loop(fec):
    generator = random.Random(8 if fec else 9)
    key = _random_bytes(generator, 16)
    transmitter = pcs.Transmitter(fec=fec)
    sent = []
    transmitter.idles(3)
    for index in range(12):
        length = generator.choice([60, 61, 62, 63, 64, 65, 66, 67, 200, 1996])
        frame = _random_bytes(generator, length)
        llid = generator.getrandbits(16)
        line = ref.secure_frame(frame, llid, index & 1, key, 100 + index, 0x0200000000AB)
        transmitter.frame(line, llid)
        sent.append((llid, line))
    transmitter.idles(31 * 4)
    words = pcs.gearbox(transmitter.line)
    receiver = pcs.Receiver(fec=fec)
    receiver.blocks(pcs.ungearbox(words))
    assert receiver.errors == []
    assert receiver.frames == sent
    assert receiver.idle_runs == [0] * 11
    for llid, line in receiver.frames:
        assert ref.open_frame(line, key, 0x0200000000AB)


def test_receiver_finds_errors():
    key = bytes(16)
    transmitter = pcs.Transmitter(fec=True)
    line = ref.secure_frame(bytes(60), 7, 0, key, 1, 0)
    transmitter.frame(line, 7)
    transmitter.idles(60)
    blocks = list(transmitter.line)
    blocks[3] ^= 1 << 20
    receiver = pcs.Receiver(fec=True)
    receiver.blocks(blocks)
    assert "parity" in receiver.errors
    with pytest.raises(ValueError):
        ref.open_frame(line[:30] + bytes([line[30] ^ 1]) + line[31:], key)


# COMMITTED VECTORS
def test_vectors_are_current():
    for name, text in gen_vectors.contents().items():
        assert (gen_vectors.CASES / name).read_text() == text, name


# ASSOCIATION TABLE
def test_table_packet_numbers():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.load(3, key, 0xFFFFFFFE)
    assert table.frame(3) == (key, 0xFFFFFFFE)
    assert table.frame(3) == (key, 0xFFFFFFFF)
    assert table.frame(3) is None
    assert table.frame(4) is None


def test_zeroize_leaves_no_key():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.load(7, key, 1)
    table.frame(7)
    assert not table.zeroize()
    assert table.keys_held() == {key}
    table.frame_sent()
    assert table.keys_held() == set()


def test_core_reset_leaves_no_key():
    table = ref.AssociationTable()
    key = bytes(range(1, 17))
    table.load(9, key, 5)
    table.frame(9)
    table.frame_sent()
    assert table.keys_held() == {key}
    table.core_reset()
    assert table.keys_held() == set()


# PACKET NUMBER THRESHOLD
def _frames(table, index, count):
    return [table.frame(index) for _ in range(count)]


def test_threshold_compare():
    table = ref.AssociationTable()
    key = bytes(range(16))
    threshold = 0x6A09E667
    table.config(threshold)
    table.load(2, key, threshold - 1)
    _frames(table, 2, 1)
    assert table.threshold_events == []
    _frames(table, 2, 2)
    assert table.threshold_events == [2, 2]
    # unsigned: P above 0x80000000 against a threshold below it
    table.load(3, key, 0xFFFFFFFF)
    assert table.frame(3) == (key, 0xFFFFFFFF)
    assert table.threshold_events == [2, 2, 3]


def test_threshold_one_and_last():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.config(1)
    table.load(4, key, 1)
    table.frame(4)
    assert table.threshold_events == [4]
    table.config(0xFFFFFFFF)
    table.load(5, key, 0xFFFFFFFE)
    table.frame(4)
    table.frame(5)
    assert table.threshold_events == [4]
    table.frame(5)
    assert table.threshold_events == [4, 5]


def test_threshold_reset_value():
    table = ref.AssociationTable()
    key = bytes(range(16))
    assert table.threshold == ref.PN_THRESHOLD_RESET == 0xC0000000
    table.config(0x10)
    table.core_reset()
    table.load(6, key, 0xBFFFFFFF)
    table.frame(6)
    assert table.threshold_events == []
    table.frame(6)
    assert table.threshold_events == [6]


def test_threshold_dropped_frames():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.config(1)
    assert table.frame(7) is None
    table.load(8, key, 0xFFFFFFFF)
    table.frame(8)
    assert table.frame(8) is None
    assert table.threshold_events == [8]


def test_threshold_zero_turns_off():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.config(0)
    table.load(9, key, 1)
    table.load(10, key, 0xFFFFFFFF)
    assert table.frame(9) == (key, 1)
    assert table.frame(10) == (key, 0xFFFFFFFF)
    _frames(table, 9, 3)
    assert table.threshold_events == []
    assert table.frame(10) is None


def test_threshold_one_every_frame():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.config(1)
    table.load(11, key, 1)
    table.load(12, key, 0xFFFFFFFE)
    _frames(table, 11, 2)
    _frames(table, 12, 3)
    assert table.threshold_events == [11, 11, 12, 12]


# A CONFIG counts from the first frame whose entry is read after it, in either direction.
def test_threshold_config_to_and_from_zero():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.load(13, key, 0x100)
    table.load(14, key, 0x100)
    table.config(0)
    _frames(table, 13, 2)
    table.config(0x100)
    table.frame(14)
    table.frame(13)
    assert table.threshold_events == [14, 13]
    table.config(0)
    _frames(table, 14, 2)
    assert table.threshold_events == [14, 13]
    table.config(0x104)
    _frames(table, 13, 2)
    assert table.threshold_events == [14, 13, 13]


# An event raised before a CONFIG to 0 still reaches the register.
def test_threshold_event_before_config_zero():
    table = ref.AssociationTable()
    event = ref.ThresholdEvent()
    table.config(0x100)
    table.load(15, bytes(range(16)), 0x100)
    table.frame(15)
    table.config(0)
    table.frame(15)
    assert table.threshold_events == [15]
    event.cycle(table.threshold_events.pop(0))
    assert (event.flag, event.index) == (True, 15)


def test_threshold_core_reset_after_zero():
    table = ref.AssociationTable()
    key = bytes(range(16))
    table.config(0)
    table.core_reset()
    assert table.threshold == ref.PN_THRESHOLD_RESET
    table.load(16, key, 0xBFFFFFFF)
    _frames(table, 16, 2)
    assert table.threshold_events == [16]


def test_threshold_event_register():
    event = ref.ThresholdEvent()
    assert (event.flag, event.index) == (False, 0)
    event.cycle(0x11)
    event.cycle(0x22)
    assert (event.flag, event.index) == (True, 0x11)
    event.cycle(clear=True)
    event.cycle()
    assert (event.flag, event.index) == (False, 0x11)
    event.cycle(0x33)
    assert (event.flag, event.index) == (True, 0x33)
    # an event and a clear in one cycle
    event.cycle(0x44, clear=True)
    assert (event.flag, event.index) == (True, 0x44)
    event.reset()
    assert (event.flag, event.index) == (False, 0)
