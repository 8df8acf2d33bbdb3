from .crypto import aes128_encrypt, gcm_encrypt, gcm_decrypt, ghash, gf128_mul
from .framer import crc8_preamble, preamble, fcs, secure_frame, open_frame, line_length
from .rs import rs_parity, rs_syndromes
from .pcs import (
    Scrambler, Descrambler, Transmitter, Receiver, codeword_parity,
    data_block, start_block, terminate_block, idle_block, parity_block,
    gap_idles, frame_blocks, gearbox, ungearbox,
)
from .table import AssociationTable, ThresholdEvent, PN_THRESHOLD_RESET
