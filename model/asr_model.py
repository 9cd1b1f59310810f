# ----------------------------------------------------------------------
# asr_model.py : functional model of the resolver at its ports
# ----------------------------------------------------------------------

from dataclasses import dataclass
from typing import NamedTuple

# ----------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------

BANKS       = 4
WAYS        = 4
SETS        = 256
CTX_ENTRIES = 256
DATA_BITS   = 120
WORD_BITS   = 128

STATUS_OK          = 0
STATUS_CTX_FAULT   = 1
STATUS_BOUNDS      = 2
STATUS_PERMISSION  = 3
STATUS_FILL_ERROR  = 4
STATUS_UNMAPPED    = 5
STATUS_DESC_FAULT  = 6

HOME_HOST     = 0
HOME_DEVICE   = 1
HOME_PEER     = 2
HOME_RESERVED = 3

OP_CTX_WRITE = 1
OP_CTX_CLEAR = 2
OP_INV_KEY   = 3
OP_INV_PASID = 4
OP_INV_ALL   = 5

CPL_DONE    = 0
CPL_UNKNOWN = 1

SEQ_MASK  = (1 << 24) - 1
DATA_MASK = (1 << DATA_BITS) - 1
TAG_MASK  = (1 << 46) - 1


def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def parity(value):
    return value.bit_count() & 1


# ----------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------

@dataclass
class Request:
    pasid: int
    va: int
    rtag: int = 0
    attr: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(pasid=field(word, 19, 0),
                   va=field(word, 76, 20),
                   rtag=field(word, 88, 77),
                   attr=field(word, 95, 89))

    def pack(self):
        return self.pasid | self.va << 20 | self.rtag << 77 | self.attr << 89

    @property
    def granule(self):
        return self.va >> 21

    @property
    def page(self):
        return field(self.va, 20, 12)

    @property
    def offset(self):
        return field(self.va, 20, 0)


@dataclass
class Response:
    rtag: int
    status: int
    home: int = 0
    target: int = 0
    perm: int = 0
    pa: int = 0
    attr: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(rtag=field(word, 11, 0),
                   status=field(word, 14, 12),
                   home=field(word, 16, 15),
                   target=field(word, 28, 17),
                   perm=field(word, 31, 29),
                   pa=field(word, 83, 32),
                   attr=field(word, 90, 84))

    def pack(self):
        return (self.rtag | self.status << 12 | self.home << 15 | self.target << 17
                | self.perm << 29 | self.pa << 32 | self.attr << 84)


@dataclass
class WayWord:
    pasid: int
    granule_high: int
    epoch: int = 0
    home: int = HOME_HOST
    target: int = 0
    base: int = 0
    lower: int = 0
    upper: int = 511
    perm: int = 0b111
    ecc: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(pasid=field(word, 19, 0),
                   granule_high=field(word, 45, 20),
                   epoch=field(word, 53, 46),
                   home=field(word, 55, 54),
                   target=field(word, 67, 56),
                   base=field(word, 98, 68),
                   lower=field(word, 107, 99),
                   upper=field(word, 116, 108),
                   perm=field(word, 119, 117),
                   ecc=field(word, 127, 120))

    def pack(self):
        return (self.pasid | self.granule_high << 20 | self.epoch << 46 | self.home << 54
                | self.target << 56 | self.base << 68 | self.lower << 99
                | self.upper << 108 | self.perm << 117 | self.ecc << 120)


@dataclass
class ContextEntry:
    valid: int = 0
    ctag: int = 0
    epoch: int = 0
    table: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(valid=field(word, 0, 0),
                   ctag=field(word, 12, 1),
                   epoch=field(word, 20, 13),
                   table=field(word, 60, 21))

    def pack(self):
        return self.valid | self.ctag << 1 | self.epoch << 13 | self.table << 21


def command_word(opcode, pasid=0, table=0, granule=0):
    word = opcode | pasid << 4
    if opcode == OP_CTX_WRITE:
        word |= table << 24
    elif opcode == OP_INV_KEY:
        word |= granule << 24
    return word


def completion_fields(word):
    return field(word, 23, 0), field(word, 27, 24), field(word, 31, 28)


def fetch_word(fetch_id, table, granule):
    return fetch_id | descriptor_address(table, granule) << 7


# ----------------------------------------------------------------------
# Hash, bank and set
# ----------------------------------------------------------------------

# The name hides the builtin inside this module, so no dataclass here may
# be frozen or ask for a generated hash.
def hash(pasid, granule):
    fold = (field(pasid, 9, 0) ^ field(pasid, 19, 10) ^ field(granule, 19, 10)
            ^ field(granule, 29, 20) ^ field(granule, 35, 30))
    return field(granule, 9, 0) ^ fold


def bank_of(pasid, granule):
    return hash(pasid, granule) & 0x3


def set_of(pasid, granule):
    return hash(pasid, granule) >> 2


def key_tag(pasid, granule):
    return pasid | (granule >> 10) << 20


def granule_from(bank, set_index, tag):
    pasid = field(tag, 19, 0)
    granule_high = field(tag, 45, 20)
    index = set_index << 2 | bank
    fold = (field(pasid, 9, 0) ^ field(pasid, 19, 10) ^ field(granule_high, 9, 0)
            ^ field(granule_high, 19, 10) ^ field(granule_high, 25, 20))
    return granule_high << 10 | (index ^ fold)


def descriptor_address(table, granule):
    return field((table << 12) + (granule << 4), 51, 4)


# ----------------------------------------------------------------------
# SEC-DED (128,120)
# ----------------------------------------------------------------------

def _hamming_positions():
    positions = []
    position = 2
    while len(positions) < DATA_BITS:
        position += 1
        if position & (position - 1):
            positions.append(position)
    return tuple(positions)


ECC_POSITIONS = _hamming_positions()
ECC_MASKS = tuple(sum(1 << j for j, position in enumerate(ECC_POSITIONS) if position >> i & 1)
                  for i in range(7))


class EccCheck(NamedTuple):
    syndrome: int
    overall: int

    @property
    def clean(self):
        return self.syndrome == 0 and self.overall == 0

    @property
    def single(self):
        return self.overall == 1

    @property
    def double(self):
        return self.overall == 0 and self.syndrome != 0


def ecc_encode(data):
    data &= DATA_MASK
    check = 0
    for i, mask in enumerate(ECC_MASKS):
        check |= parity(data & mask) << i
    return check | (parity(data) ^ parity(check)) << 7


def ecc_check(word):
    stored = field(word, 126, 120)
    syndrome = (ecc_encode(word) & 0x7f) ^ stored
    return EccCheck(syndrome, parity(word & ((1 << WORD_BITS) - 1)))


def with_ecc(word):
    data = word & DATA_MASK
    return data | ecc_encode(data) << 120


def install_form(word, epoch):
    word = (word & ~(0xff << 46)) | (epoch & 0xff) << 46
    return with_ecc(word)


# ----------------------------------------------------------------------
# Result rules
# ----------------------------------------------------------------------

def fault_word(status, request):
    return Response(rtag=request.rtag, status=status, attr=request.attr).pack()


def result_word(way_word, request):
    descriptor = WayWord.unpack(way_word)
    requested = request.attr & 0b111

    if descriptor.home == HOME_RESERVED:
        return fault_word(STATUS_DESC_FAULT, request)
    if request.page < descriptor.lower or request.page > descriptor.upper:
        return fault_word(STATUS_BOUNDS, request)
    if requested & ~descriptor.perm:
        return fault_word(STATUS_PERMISSION, request)

    return Response(rtag=request.rtag,
                    status=STATUS_OK,
                    home=descriptor.home,
                    target=descriptor.target,
                    perm=descriptor.perm,
                    pa=descriptor.base << 21 | request.offset,
                    attr=request.attr).pack()


# ----------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------

class Way:
    __slots__ = ("valid", "word")

    def __init__(self):
        self.valid = False
        self.word = 0


class Bank:
    def __init__(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.victim = 0

    def lookup(self, set_index, tag, epoch):
        for way in self.sets[set_index]:
            if way.valid and way.word & TAG_MASK == tag and field(way.word, 53, 46) == epoch:
                return way
        return None

    def install(self, set_index, word):
        ways = self.sets[set_index]
        tag = word & TAG_MASK
        chosen = next((way for way in ways if way.valid and way.word & TAG_MASK == tag), None)
        if chosen is None:
            chosen = next((way for way in ways if not way.valid), None)
        if chosen is None:
            chosen = ways[self.victim]
            self.victim = (self.victim + 1) % WAYS
        chosen.word = word
        chosen.valid = True
        return chosen

    def clear_key(self, set_index, tag):
        for way in self.sets[set_index]:
            if way.valid and way.word & TAG_MASK == tag:
                way.valid = False

    def clear_all(self):
        for ways in self.sets:
            for way in ways:
                way.valid = False

    def valid_count(self):
        return sum(way.valid for ways in self.sets for way in ways)


class Memory:
    """Descriptor words held by the fabric, by address PA[51:4]."""

    def __init__(self):
        self.words = {}

    def write(self, table, granule, way_word, error=0):
        self.words[descriptor_address(table, granule)] = (way_word, error)

    def read(self, address):
        return self.words.get(address, (0, 0))


class Resolver:
    def __init__(self):
        self.memory = Memory()
        self.fetches = []
        self.reset_core()

    def reset_core(self):
        # The four lane copies of the context cache are always written
        # together, so one table stands for all of them.
        self.contexts = [ContextEntry() for _ in range(CTX_ENTRIES)]
        self.banks = [Bank() for _ in range(BANKS)]
        self.seq = 0

    def reset_cmd(self):
        self.seq = 0

    def context(self, pasid):
        return self.contexts[pasid & 0xff]

    def clear_all_ways(self):
        for bank in self.banks:
            bank.clear_all()

    def advance_epoch(self, index):
        entry = self.contexts[index]
        entry.epoch = (entry.epoch + 1) & 0xff
        if entry.epoch == 0:
            self.clear_all_ways()


# ----------------------------------------------------------------------
# Request resolution
# ----------------------------------------------------------------------

def resolve(block, request_word):
    request = Request.unpack(request_word)
    context = block.context(request.pasid)
    if not context.valid or context.ctag != request.pasid >> 8:
        return fault_word(STATUS_CTX_FAULT, request)

    index = hash(request.pasid, request.granule)
    bank = block.banks[index & 0x3]
    set_index = index >> 2
    tag = key_tag(request.pasid, request.granule)

    # Lookup
    way = bank.lookup(set_index, tag, context.epoch)
    if way is not None:
        if ecc_check(way.word).clean:
            return result_word(way.word, request)
        way.valid = False

    # Fetch and fill
    address = descriptor_address(context.table, request.granule)
    block.fetches.append(address)
    word, error = block.memory.read(address)
    if error:
        return fault_word(STATUS_FILL_ERROR, request)
    if word & TAG_MASK != tag:
        return fault_word(STATUS_UNMAPPED, request)

    word = install_form(word, context.epoch)
    bank.install(set_index, word)
    return result_word(word, request)


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def apply_command(block, command):
    opcode = field(command, 3, 0)
    pasid = field(command, 23, 4)
    seq = block.seq
    block.seq = (block.seq + 1) & SEQ_MASK
    status = CPL_DONE

    if opcode == OP_CTX_WRITE:
        entry = block.context(pasid)
        entry.valid = 1
        entry.ctag = pasid >> 8
        entry.table = field(command, 63, 24)
        block.advance_epoch(pasid & 0xff)
    elif opcode == OP_CTX_CLEAR:
        block.context(pasid).valid = 0
        block.advance_epoch(pasid & 0xff)
    elif opcode == OP_INV_KEY:
        granule = field(command, 59, 24)
        block.banks[bank_of(pasid, granule)].clear_key(set_of(pasid, granule),
                                                       key_tag(pasid, granule))
    elif opcode == OP_INV_PASID:
        block.advance_epoch(pasid & 0xff)
    elif opcode == OP_INV_ALL:
        block.clear_all_ways()
    else:
        status = CPL_UNKNOWN

    return seq | opcode << 24 | status << 28
