from .crypto import aes128_encrypt

ENTRIES = 256
PN_LAST = 0xFFFFFFFF
PN_THRESHOLD_RESET = 0xC0000000


class AssociationTable:
    """Entries with key, hash subkey and packet number, and the key that the data path last held."""

    def __init__(self):
        self.entries = [(bytes(16), bytes(16), 0) for _ in range(ENTRIES)]
        self.held_key = None
        self.in_flight = 0
        self.zeroize_open = False
        self.threshold = PN_THRESHOLD_RESET
        self.threshold_events = []

    # CONFIG: frames whose entry is read from now on are compared with the new threshold.
    def config(self, threshold):
        self.threshold = threshold

    def load(self, index, key, pn):
        self.entries[index] = (key, aes128_encrypt(key, bytes(16)), pn)

    def usable(self, index):
        return self.entries[index][2] != 0

    # A frame on a usable entry takes P and writes back P+1, or 0 after 0xFFFFFFFF. A frame sent with P at or
    # above the threshold raises the threshold event with its entry. Threshold 0 turns the compare off.
    def frame(self, index):
        key, subkey, pn = self.entries[index]
        if pn == 0:
            return None
        self.entries[index] = (key, subkey, 0 if pn == PN_LAST else pn + 1)
        if self.threshold != 0 and pn >= self.threshold:
            self.threshold_events.append(index)
        self.held_key = key
        self.in_flight += 1
        return key, pn

    def frame_sent(self):
        self.in_flight -= 1
        self._finish_zeroize()

    # The sweep clears the table at once. ZEROIZE_DONE, and the clear of every key the data path holds, wait for
    # the frames that read their entry before the sweep ended.
    def zeroize(self):
        self.entries = [(bytes(16), bytes(16), 0) for _ in range(ENTRIES)]
        self.zeroize_open = True
        return self._finish_zeroize()

    def _finish_zeroize(self):
        if self.zeroize_open and self.in_flight == 0:
            self.zeroize_open = False
            self.held_key = None
            return True
        return False

    # A core reset drops the frames in flight, and its sweep clears the table and every held key.
    def core_reset(self):
        self.entries = [(bytes(16), bytes(16), 0) for _ in range(ENTRIES)]
        self.in_flight = 0
        self.zeroize_open = False
        self.held_key = None
        self.threshold = PN_THRESHOLD_RESET

    def keys_held(self):
        keys = {key for key, subkey, pn in self.entries if any(key) or any(subkey)}
        if self.held_key is not None:
            keys.add(self.held_key)
        return keys


class ThresholdEvent:
    """EVENTS bit 8 and PN_INDEX, one AHB cycle a call."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.flag = False
        self.index = 0

    # An event in the cycle of a write that clears the bit leaves it set, and counts as the first after the clear.
    def cycle(self, event_index=None, clear=False):
        if event_index is not None and (clear or not self.flag):
            self.index = event_index
        self.flag = event_index is not None or (self.flag and not clear)
