from dataclasses import dataclass, field

PORTS = 8
CHANNELS = 4
BANKS = 16
SLOTS = 32
MASK64 = (1 << 64) - 1

# OPCODES
READ = 0
WRITE = 1
CONFIG_WRITE = 2
CONFIG_READ = 3

# OUTCOME KINDS
KIND_READ = 0
KIND_WRITE = 1
KIND_CONFIG_WRITE = 2
KIND_CONFIG_READ = 3
KIND_DROPPED = 4

# REGISTERS
TIMING_HIT = 0x00
TIMING_MISS = 0x01
TIMING_RFC = 0x02
REFRESH_INTERVAL = 0x03
ADDRESS_MAP = 0x04
REFRESH_POSTPONE = 0x05
DROPPED_COMPLETIONS = 0x06
CONFIG_ERRORS = 0x07

RESET_VALUES = {
    TIMING_HIT: 2,
    TIMING_MISS: 45,
    TIMING_RFC: 175,
    REFRESH_INTERVAL: 219,
    ADDRESS_MAP: 0x110C0806,
    REFRESH_POSTPONE: 0,
    DROPPED_COMPLETIONS: 0,
    CONFIG_ERRORS: 0,
}

READ_MASKS = {
    TIMING_HIT: 0xF,
    TIMING_MISS: 0xFF,
    TIMING_RFC: 0xFF,
    REFRESH_INTERVAL: 0xFFF,
    ADDRESS_MAP: 0xBF3F3F3F,
    REFRESH_POSTPONE: 0,
    DROPPED_COMPLETIONS: 0xFFFF,
    CONFIG_ERRORS: 0xFFFF,
}

WRITABLE = (TIMING_HIT, TIMING_MISS, TIMING_RFC, REFRESH_INTERVAL, ADDRESS_MAP)
COUNTER_LIMIT = 0xFFFF


def mix64(value):
    """Completion data of the controller model, a function of the command only."""
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def completion_data(channel, command):
    return mix64((channel << 32) | command)


def map_value(channel_shift, bank_shift, column_shift, row_shift, bank_xor=False):
    return (channel_shift | (bank_shift << 8) | (column_shift << 16)
            | (row_shift << 24) | (int(bank_xor) << 31))


def decode(address, address_map):
    """Channel, bank, row and column of a 40-bit address under a map value."""
    address &= (1 << 40) - 1
    channel_shift = address_map & 0x3F
    bank_shift = (address_map >> 8) & 0x3F
    column_shift = (address_map >> 16) & 0x3F
    row_shift = (address_map >> 24) & 0x3F
    bank_xor = (address_map >> 31) & 1
    channel = (address >> channel_shift) & 3
    row = (address >> row_shift) & 0x3FFF
    column = (address >> column_shift) & 31
    bank = ((address >> bank_shift) & 15) ^ ((row & 15) if bank_xor else 0)
    return channel, bank, row, column


def encode(channel, bank, row, column, address_map):
    """An address that decodes to the given fields; fields must not overlap."""
    channel_shift = address_map & 0x3F
    bank_shift = (address_map >> 8) & 0x3F
    column_shift = (address_map >> 16) & 0x3F
    row_shift = (address_map >> 24) & 0x3F
    bank_xor = (address_map >> 31) & 1
    raw_bank = bank ^ ((row & 15) if bank_xor else 0)
    address = ((channel << channel_shift) | (raw_bank << bank_shift)
               | (column << column_shift) | (row << row_shift))
    address &= (1 << 40) - 1
    if decode(address, address_map) != (channel, bank, row, column):
        raise ValueError("fields overlap under this address map")
    return address


def command_word(port, slot, write, bank, row, column):
    tag = (port << 5) | slot
    return (tag << 24) | (write << 23) | (bank << 19) | (row << 5) | column


def read_flit(address, junk=0):
    return (READ << 62) | ((junk & 0x3FFFFF) << 40) | (address & ((1 << 40) - 1))


def write_flit(address, junk=0):
    return (WRITE << 62) | ((junk & 0x3FFFFF) << 40) | (address & ((1 << 40) - 1))


def config_write_flit(register, data, junk=0):
    return ((CONFIG_WRITE << 62) | ((junk & 0x3FFF) << 48) | ((register & 0xFF) << 40)
            | (((junk >> 14) & 0xFF) << 32) | (data & 0xFFFFFFFF))


def config_read_flit(register, junk=0):
    return ((CONFIG_READ << 62) | ((junk & 0x3FFF) << 48) | ((register & 0xFF) << 40)
            | ((junk >> 14) & 0xFFFFFFFFFF))


@dataclass
class Outcome:
    """What one flit becomes: a command on a channel and a response, or nothing."""
    port: int
    flit: int
    kind: int
    slot: int = 0
    choices: list = field(default_factory=list)   # (channel, command, response)
    register: int = 0
    data: int = 0
    map_change: bool = False


class KigomaModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.next_slot = [0] * PORTS
        self.old_map = None
        self.unsettled = []

    # REGISTERS
    def read_register(self, register):
        if register not in READ_MASKS:
            return 0
        return self.registers[register] & READ_MASKS[register]

    def note_dropped_completion(self):
        count = self.registers[DROPPED_COMPLETIONS]
        self.registers[DROPPED_COMPLETIONS] = min(count + 1, COUNTER_LIMIT)

    def settle(self):
        """Every flit given so far has been answered."""
        self.old_map = None
        self.unsettled = []

    # A flit on ports 1 to 7 that is not yet answered when an address map
    # change is given may be decoded on either side of the change, so it gets
    # one outcome for each map. One change at a time may be open.
    def maps_for(self, port):
        if port == 0 or self.old_map is None:
            return [self.registers[ADDRESS_MAP]]
        return [self.old_map, self.registers[ADDRESS_MAP]]

    def change_map(self, value):
        if value == self.registers[ADDRESS_MAP]:
            return False
        if self.old_map is not None:
            raise ValueError("second address map change before the first settled")
        self.old_map = self.registers[ADDRESS_MAP]
        self.registers[ADDRESS_MAP] = value
        for outcome in self.unsettled:
            choice = self.choice(outcome.port, outcome.flit, outcome.slot, value)
            if choice not in outcome.choices:
                outcome.choices.append(choice)
        return True

    # FLITS
    def take_slot(self, port):
        slot = self.next_slot[port]
        self.next_slot[port] = (slot + 1) % SLOTS
        return slot

    def flit(self, port, flit):
        opcode = (flit >> 62) & 3
        if opcode in (READ, WRITE):
            return self.access(port, flit, opcode)
        if port != 0:
            count = self.registers[CONFIG_ERRORS]
            self.registers[CONFIG_ERRORS] = min(count + 1, COUNTER_LIMIT)
            return Outcome(port, flit, KIND_DROPPED)
        register = (flit >> 40) & 0xFF
        slot = self.take_slot(port)
        if opcode == CONFIG_READ:
            value = self.read_register(register)
            return Outcome(port, flit, KIND_CONFIG_READ, slot, [(0, 0, value)], register)
        data = flit & 0xFFFFFFFF
        outcome = Outcome(port, flit, KIND_CONFIG_WRITE, slot, [(0, 0, 0)], register, data)
        if register == ADDRESS_MAP:
            outcome.map_change = self.change_map(data & READ_MASKS[register])
        elif register in WRITABLE:
            self.registers[register] = data & READ_MASKS[register]
        return outcome

    def choice(self, port, flit, slot, address_map):
        opcode = (flit >> 62) & 1
        channel, bank, row, column = decode(flit, address_map)
        command = command_word(port, slot, opcode, bank, row, column)
        response = completion_data(channel, command) if opcode == READ else 0
        return channel, command, response

    def access(self, port, flit, opcode):
        slot = self.take_slot(port)
        choices = []
        for address_map in self.maps_for(port):
            choice = self.choice(port, flit, slot, address_map)
            if choice not in choices:
                choices.append(choice)
        outcome = Outcome(port, flit, opcode, slot, choices)
        if port != 0:
            self.unsettled.append(outcome)
        return outcome
