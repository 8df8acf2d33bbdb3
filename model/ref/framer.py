import zlib

from .crypto import gcm_encrypt, gcm_decrypt

MACSEC_ETHERTYPE = b"\x88\xE5"
TCI_BASE = 0x2C
MIN_INPUT = 60
MAX_INPUT = 1996
OVERHEAD = 36  # SecTAG 16, ICV 16, FCS 4


def line_length(input_length):
    return input_length + OVERHEAD


# PREAMBLE
# The register goes on the line crc[7] first, as IEEE 802.3 sends every CRC, so the byte's bit i is crc[7 - i].
def crc8_preamble(llid):
    crc = 0
    for byte in (0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF):
        for bit_index in range(8):
            feedback = ((crc >> 7) & 1) ^ ((byte >> bit_index) & 1)
            crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    return sum(((crc >> (7 - i)) & 1) << i for i in range(8))


def preamble(llid):
    return bytes([0x55, 0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF, crc8_preamble(llid)])


# SECTAG, ICV AND FCS
def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def sci(sci_mac, llid):
    return sci_mac.to_bytes(6, "big") + llid.to_bytes(2, "big")


def sectag(sa, pn, sci_mac, llid):
    return MACSEC_ETHERTYPE + bytes([TCI_BASE | (sa & 1), 0]) + pn.to_bytes(4, "big") + sci(sci_mac, llid)


def secure_frame(frame, llid, sa, key, pn, sci_mac):
    """Line bytes DA to FCS of one input frame (DA to end of payload, no FCS)."""
    assert MIN_INPUT <= len(frame) <= MAX_INPUT
    aad = bytes(frame[:12]) + sectag(sa, pn, sci_mac, llid)
    iv = sci(sci_mac, llid) + pn.to_bytes(4, "big")
    ciphertext, tag = gcm_encrypt(key, iv, aad, bytes(frame[12:]))
    body = aad + ciphertext + tag
    return body + fcs(body)


def open_frame(line_bytes, key, sci_mac=None):
    """Checks and decrypts line bytes DA to FCS; returns a dict, or raises ValueError."""
    if len(line_bytes) < 12 + 16 + 16 + 4:
        raise ValueError("short frame")
    body, received_fcs = line_bytes[:-4], line_bytes[-4:]
    if fcs(body) != received_fcs:
        raise ValueError("FCS")
    if body[12:14] != MACSEC_ETHERTYPE:
        raise ValueError("EtherType")
    tci = body[14]
    if tci & 0xFE != TCI_BASE or body[15] != 0:
        raise ValueError("TCI or SL")
    pn = int.from_bytes(body[16:20], "big")
    frame_sci = body[20:28]
    if sci_mac is not None and frame_sci[:6] != sci_mac.to_bytes(6, "big"):
        raise ValueError("SCI")
    aad = body[:28]
    plaintext = gcm_decrypt(key, frame_sci + body[16:20], aad, body[28:-16], body[-16:])
    if plaintext is None:
        raise ValueError("ICV")
    return {
        "frame": bytes(body[:12]) + plaintext,
        "pn": pn,
        "an": tci & 1,
        "llid": int.from_bytes(frame_sci[6:8], "big"),
        "sci_mac": int.from_bytes(frame_sci[:6], "big"),
    }
