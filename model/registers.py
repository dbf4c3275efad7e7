from dataclasses import dataclass

READ_REQUEST = 0
WRITE_REQUEST = 1
RESPONSE = 2
ERROR_RESPONSE = 3

# register kinds, as coded in the register case file
PLAIN = 0
READ_ONLY = 1
BASE = 2
STATUS = 3
CONTROL = 4
COUNTER = 5


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    kind: int
    reset: int
    read_mask: int


REGISTERS = [
    Register(0x00, "CONTROL", CONTROL, 0, 0x3),
    Register(0x01, "STATUS", STATUS, 0, 0x7FFF),
    Register(0x02, "CTR_BASE_LO", BASE, 0, 0xFFFFFFFF),
    Register(0x03, "CTR_BASE_HI", BASE, 0, 0x3FFF),
    Register(0x04, "L1_BASE_LO", BASE, 0, 0xFFFFFFFF),
    Register(0x05, "L1_BASE_HI", BASE, 0, 0x3FFF),
    Register(0x06, "L2_BASE_LO", BASE, 0, 0xFFFFFFFF),
    Register(0x07, "L2_BASE_HI", BASE, 0, 0x3FFF),
    Register(0x08, "L3_BASE_LO", BASE, 0, 0xFFFFFFFF),
    Register(0x09, "L3_BASE_HI", BASE, 0, 0x3FFF),
    Register(0x0A, "FILTER_LIFETIME", PLAIN, 0x40, 0xFF),
    Register(0x10, "PREFETCH_HIT_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x11, "STALL_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x12, "MERGE_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x13, "PROTOCOL_ERROR_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x14, "ERROR_WORD", READ_ONLY, 0, 0x3FFFF),
    Register(0x15, "INTEGRITY_FAIL_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x16, "LAST_FAIL", READ_ONLY, 0, 0x3FFFF),
    Register(0x17, "DEMAND_COUNT", COUNTER, 0, 0xFFFFFFFF),
    Register(0x18, "CHECK_COUNT", COUNTER, 0, 0xFFFFFFFF),
]

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

CONTROL_ENABLE = 1 << 0
CONTROL_PREFETCH_ENABLE = 1 << 1
CONTROL_MBIST_START = 1 << 2
STATUS_ENABLE = 1 << 0
STATUS_MBIST_DONE = 1 << 1
STATUS_MBIST_FAIL = 1 << 2
STATUS_PROTOCOL_ERROR = 1 << 3
STATUS_RESERVATION_OVERRIDE = 1 << 14
STATUS_STICKY = STATUS_PROTOCOL_ERROR | STATUS_RESERVATION_OVERRIDE


def base_words(base):
    return (base & 0xFFFFFFFF, (base >> 32) & 0x3FFF)


def base_writes(bases):
    """Ring writes (address, data) that set the four bases, low word first."""
    writes = []
    for level, base in enumerate(bases):
        low, high = base_words(base)
        writes.append((BY_NAME["CTR_BASE_LO"].address + 2 * level, low))
        writes.append((BY_NAME["CTR_BASE_HI"].address + 2 * level, high))
    return writes


class RegisterFile:
    """Ring-visible behaviour of the register file in the core domain."""

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {register.address: register.reset for register in REGISTERS}
        self.mbist_started = False

    @property
    def enabled(self):
        return bool(self.values[0x00] & CONTROL_ENABLE)

    def read(self, address):
        register = BY_ADDRESS.get(address)
        if register is None:
            return ERROR_RESPONSE, 0
        value = self.values[address]
        if register.kind == STATUS:
            value = (value & ~STATUS_ENABLE) | (self.values[0x00] & CONTROL_ENABLE)
        return RESPONSE, value & register.read_mask

    def write(self, address, data, mbist_mode=False):
        """A ring write, performed at one edge. Events of that same edge are applied after it, so a sticky
        bit whose event meets its clear stays set."""
        register = BY_ADDRESS.get(address)
        if register is None or register.kind == READ_ONLY:
            return ERROR_RESPONSE
        if register.kind == BASE and self.enabled:
            return ERROR_RESPONSE
        if register.kind == STATUS:
            self.values[address] &= ~(data & STATUS_STICKY)
            return RESPONSE
        if register.kind == CONTROL:
            if data & CONTROL_MBIST_START and mbist_mode:
                self.mbist_started = True
            self.values[address] = data & register.read_mask
            return RESPONSE
        self.values[address] = data & register.read_mask
        return RESPONSE

    def access(self, kind, address, data=0, mbist_mode=False):
        """Response type and response data of one ring request."""
        if kind == READ_REQUEST:
            return self.read(address)
        return self.write(address, data, mbist_mode), 0

    def protocol_error(self, port, word):
        self.values[0x13] = (self.values[0x13] + 1) & 0xFFFFFFFF
        if not self.values[0x01] & STATUS_PROTOCOL_ERROR:
            self.values[0x14] = (port << 16) | (word & 0xFFFF)
        self.values[0x01] |= STATUS_PROTOCOL_ERROR

    def reservation_override(self):
        self.values[0x01] |= STATUS_RESERVATION_OVERRIDE

    def integrity_fail(self, port, word):
        self.values[0x15] = (self.values[0x15] + 1) & 0xFFFFFFFF
        self.values[0x16] = (port << 16) | (word & 0xFFFF)

    def results(self, errors, fails):
        """Protocol errors and integrity fails of one cycle, each a list of (port, word).

        Every one is counted. ERROR_WORD takes the lowest port of the cycle and LAST_FAIL the highest.
        """
        for port, word in sorted(errors):
            self.protocol_error(port, word)
        for port, word in sorted(fails):
            self.integrity_fail(port, word)

    def count(self, name, amount=1):
        address = BY_NAME[name].address
        self.values[address] = (self.values[address] + amount) & 0xFFFFFFFF

    def bases(self):
        result = []
        for level in range(4):
            low = self.values[0x02 + 2 * level]
            high = self.values[0x03 + 2 * level]
            result.append(low | (high << 32))
        return result
