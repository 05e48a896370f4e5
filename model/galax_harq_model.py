# Galax-HARQ reference model

from dataclasses import dataclass, field

NUM_CODEBOOKS = 8
CODEBOOK_POINTS = 16
LANES = 16
PAIRS = 8
BANKS = 16
ROWS = 2048
IDS = 64
DECODER_CREDITS = 8
LLR_MIN = -31
LLR_MAX = 31
MAGNITUDE_MAX = 63

ERR_LENGTH_ZERO = 0
ERR_RESERVED = 1
ERR_UNALLOCATED = 2
ERR_OVER_ALLOCATION = 3
ERR_NO_STORED_DATA = 4
ERR_LENGTH_MISMATCH = 5
ERR_ALLOC_REFUSED = 6
ERR_CB_REFUSED = 7
ERR_ECC_CORRECTED = 8
ERR_ECC_UNCORRECTABLE = 9

ADDR_STATUS = 0x0000
ADDR_ERROR = 0x0001
ADDR_TABLE = 0x0100
ADDR_LENGTH = 0x0140
ADDR_STAGE = 0x0200
ADDR_COMMIT = 0x0280
ADDR_CODEBOOK = 0x0300
ADDR_THRESHOLD = 0x0380
ADDR_REFCOUNT = 0x0390
ADDR_SENSOR = 0x0400

STATUS_OVERFLOW = 3
STATUS_CORE_RESET = 5
STATUS_FRAME_ERROR = 6


# LLR helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low=LLR_MIN, high=LLR_MAX):
    return max(low, min(high, value))


def pack_llrs(llrs):
    word = 0
    for lane, llr in enumerate(llrs):
        word |= (llr & 0x3F) << (6 * lane)
    return word


def unpack_llrs(word):
    return [to_signed(word >> (6 * lane), 6) for lane in range(LANES)]


# Hsiao (39,32) code

def _hsiao_columns():
    columns = [value for value in range(128) if bin(value).count("1") == 3]
    return columns[:32]


HSIAO_COLUMNS = _hsiao_columns()
_COLUMN_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}


def hsiao_check(data):
    check = 0
    for bit, column in enumerate(HSIAO_COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def hsiao_encode(data):
    data &= 0xFFFFFFFF
    return (hsiao_check(data) << 32) | data


def hsiao_decode(word):
    """Return (data, outcome) with outcome 'clean', 'corrected' or 'uncorrectable'."""
    data = word & 0xFFFFFFFF
    syndrome = ((word >> 32) & 0x7F) ^ hsiao_check(data)
    if syndrome == 0:
        return data, "clean"
    if syndrome in _COLUMN_TO_BIT:
        return data ^ (1 << _COLUMN_TO_BIT[syndrome]), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"


# Codebooks

def point_lanes(point):
    return to_signed(point, 6), to_signed(point >> 6, 6)


def make_point(even, odd):
    return ((odd & 0x3F) << 6) | (even & 0x3F)


def compress_pair(even, odd, codebook):
    best_index = 0
    best_distance = None
    for index, point in enumerate(codebook):
        point_even, point_odd = point_lanes(point)
        distance = abs(even - point_even) + abs(odd - point_odd)
        if best_distance is None or distance < best_distance:
            best_index = index
            best_distance = distance
    return best_index


def compress_word(llrs, codebook):
    data = 0
    for pair in range(PAIRS):
        index = compress_pair(llrs[2 * pair], llrs[2 * pair + 1], codebook)
        data |= index << (4 * pair)
    return data


def decompress_word(data, codebook):
    llrs = []
    for pair in range(PAIRS):
        even, odd = point_lanes(codebook[(data >> (4 * pair)) & 0xF])
        llrs.extend((even, odd))
    return llrs


def select_codebook(stored_magnitude, header_magnitude, new_data, thresholds,
                    num_codebooks=NUM_CODEBOOKS):
    """Return (rounded magnitude in halves, codebook)."""
    total = header_magnitude if new_data else 4 * stored_magnitude + header_magnitude
    rounded = min(MAGNITUDE_MAX, (total + 2) >> 2)
    codebook = 0
    for candidate in range(1, num_codebooks):
        if rounded >= thresholds[candidate]:
            codebook = candidate
    return rounded, codebook


# Header fields

def make_header(codeblock_id, rv=0, new_data=0, length=0, magnitude=0, reserved=0):
    widths = {"codeblock_id": (codeblock_id, 6), "rv": (rv, 2), "new_data": (new_data, 1),
              "length": (length, 16), "magnitude": (magnitude, 8), "reserved": (reserved, 31)}
    for name, (value, bits) in widths.items():
        if not 0 <= value < 1 << bits:
            raise ValueError(f"header field {name} = {value} does not fit in {bits} bits")

    return ((codeblock_id & 0x3F)
            | ((rv & 0x3) << 6)
            | ((new_data & 1) << 8)
            | ((length & 0xFFFF) << 9)
            | ((magnitude & 0xFF) << 25)
            | ((reserved & 0x7FFFFFFF) << 33))


@dataclass
class Header:
    codeblock_id: int
    rv: int
    new_data: int
    length: int
    magnitude: int
    reserved: int

    @classmethod
    def parse(cls, value):
        return cls(codeblock_id=value & 0x3F,
                   rv=(value >> 6) & 0x3,
                   new_data=(value >> 8) & 1,
                   length=(value >> 9) & 0xFFFF,
                   magnitude=(value >> 25) & 0xFF,
                   reserved=(value >> 33) & 0x7FFFFFFF)

    @property
    def words(self):
        return (self.length + LANES - 1) // LANES


@dataclass
class EgressWord:
    sop: int
    eop: int
    codeblock_id: int
    llrs: list


@dataclass
class TableEntry:
    base: int = 0
    stripes_minus_one: int = 0
    codebook: int = 0
    magnitude: int = 0
    allocated: bool = False
    stored: bool = False
    length: int = 0

    @property
    def word(self):
        return (self.base
                | (self.stripes_minus_one << 11)
                | (self.codebook << 19)
                | (self.magnitude << 22))


@dataclass
class OpenCodeblock:
    header: Header
    accepted: bool
    next_word: int = 0
    base: int = 0
    old_codebook: int = 0
    new_codebook: int = 0


@dataclass
class GalaxHarqModel:
    num_codebooks: int = NUM_CODEBOOKS
    codebooks: list = field(default_factory=lambda: [[0] * CODEBOOK_POINTS for _ in range(8)])
    thresholds: list = field(default_factory=lambda: [0] * 8)
    staged: list = field(default_factory=lambda: [0] * CODEBOOK_POINTS)
    table: list = field(default_factory=lambda: [TableEntry() for _ in range(IDS)])
    refcount: list = field(default_factory=lambda: [0] * 8)
    error: int = 0
    status: int = 0
    banks: dict = field(default_factory=dict)
    open_codeblock: OpenCodeblock = None

    # Resets

    def reset_core(self):
        for entry in self.table:
            entry.allocated = False
            entry.stored = False
        self.refcount = [0] * 8
        self.error = 0
        self.open_codeblock = None
        self.status |= 1 << STATUS_CORE_RESET

    def reset_ring(self):
        self.staged = [0] * CODEBOOK_POINTS
        self.status = 0

    # Ring registers

    def _frame_error(self):
        self.status |= 1 << STATUS_FRAME_ERROR

    def ring_write(self, address, data):
        if address == ADDR_STATUS:
            self.status &= ~(data & 0x68)
        elif address == ADDR_ERROR:
            self.error &= ~(data & 0x3FF)
        elif ADDR_TABLE <= address < ADDR_TABLE + IDS:
            self._write_table(address - ADDR_TABLE, data & 0xFFFFFF)
        elif ADDR_STAGE <= address < ADDR_STAGE + CODEBOOK_POINTS:
            self.staged[address - ADDR_STAGE] = data & 0xFFF
        elif address == ADDR_COMMIT:
            self._commit(data & 0x7)
        elif ADDR_THRESHOLD + 1 <= address < ADDR_THRESHOLD + self.num_codebooks:
            self.thresholds[address - ADDR_THRESHOLD] = data & 0x3F
        else:
            self._frame_error()

    def ring_read(self, address):
        """Return the read register value, or None when the read is discarded."""
        if address == ADDR_ERROR:
            return self.error
        if ADDR_TABLE <= address < ADDR_TABLE + IDS:
            entry = self.table[address - ADDR_TABLE]
            return entry.word | (int(entry.allocated) << 28) | (int(entry.stored) << 29)
        if ADDR_LENGTH <= address < ADDR_LENGTH + IDS:
            return self.table[address - ADDR_LENGTH].length
        if ADDR_CODEBOOK <= address < ADDR_CODEBOOK + CODEBOOK_POINTS * self.num_codebooks:
            offset = address - ADDR_CODEBOOK
            return self.codebooks[offset // CODEBOOK_POINTS][offset % CODEBOOK_POINTS]
        if ADDR_THRESHOLD + 1 <= address < ADDR_THRESHOLD + self.num_codebooks:
            return self.thresholds[address - ADDR_THRESHOLD]
        if ADDR_REFCOUNT <= address < ADDR_REFCOUNT + self.num_codebooks:
            return self.refcount[address - ADDR_REFCOUNT]

        # Leave the sensor result to the sensor model
        if ADDR_SENSOR <= address < ADDR_SENSOR + 4:
            return None

        self._frame_error()
        return None

    def _write_table(self, codeblock_id, data):
        entry = self.table[codeblock_id]
        if not (data >> 23) & 1:
            self._drop_reference(entry)
            entry.allocated = False
            return

        base = data & 0x7FF
        stripes_minus_one = (data >> 11) & 0xFF
        if base + stripes_minus_one + 1 > ROWS:
            self.error |= 1 << ERR_ALLOC_REFUSED
            return

        self._drop_reference(entry)
        entry.base = base
        entry.stripes_minus_one = stripes_minus_one
        entry.codebook = 0
        entry.magnitude = 0
        entry.allocated = True

    def _drop_reference(self, entry):
        if entry.stored:
            self.refcount[entry.codebook] -= 1
        entry.stored = False

    def _commit(self, codebook):
        if codebook >= self.num_codebooks or self.refcount[codebook] != 0:
            self.error |= 1 << ERR_CB_REFUSED
            return
        self.codebooks[codebook] = list(self.staged)

    # Banks

    @staticmethod
    def address(base, word):
        return word % BANKS, base + word // BANKS

    def stored_word(self, bank, row):
        return self.banks.get((bank, row))

    def flip_bits(self, bank, row, mask):
        self.banks[(bank, row)] ^= mask

    # Ingress

    def _check_header(self, header):
        entry = self.table[header.codeblock_id]
        if header.length == 0:
            return ERR_LENGTH_ZERO
        if header.reserved:
            return ERR_RESERVED
        if not entry.allocated:
            return ERR_UNALLOCATED
        if (header.words + BANKS - 1) // BANKS > entry.stripes_minus_one + 1:
            return ERR_OVER_ALLOCATION
        if not header.new_data and not entry.stored:
            return ERR_NO_STORED_DATA
        if not header.new_data and header.length != entry.length:
            return ERR_LENGTH_MISMATCH
        return None

    def _accept_header(self, header):
        entry = self.table[header.codeblock_id]
        old_codebook = entry.codebook
        magnitude, new_codebook = select_codebook(entry.magnitude, header.magnitude,
                                                  header.new_data, self.thresholds,
                                                  self.num_codebooks)
        self._drop_reference(entry)
        self.refcount[new_codebook] += 1
        entry.stored = True
        entry.codebook = new_codebook
        entry.magnitude = magnitude
        entry.length = header.length
        return OpenCodeblock(header=header, accepted=True, base=entry.base,
                             old_codebook=old_codebook, new_codebook=new_codebook)

    def _issue_word(self, llrs):
        codeblock = self.open_codeblock
        header = codeblock.header
        word = codeblock.next_word
        valid_lanes = min(LANES, header.length - LANES * word)
        bank, row = self.address(codeblock.base, word)

        # Add the stored soft bits
        if header.new_data:
            old = [0] * LANES
        else:
            data, outcome = hsiao_decode(self.banks[(bank, row)])
            if outcome == "corrected":
                self.error |= 1 << ERR_ECC_CORRECTED
            elif outcome == "uncorrectable":
                self.error |= 1 << ERR_ECC_UNCORRECTABLE
            old = decompress_word(data, self.codebooks[codeblock.old_codebook])
        combined = []
        for lane in range(LANES):
            if lane < valid_lanes:
                combined.append(saturate(old[lane] + llrs[lane]))
            else:
                combined.append(0)

        # Write back compressed
        data = compress_word(combined, self.codebooks[codeblock.new_codebook])
        self.banks[(bank, row)] = hsiao_encode(data)

        codeblock.next_word += 1
        last = codeblock.next_word == header.words
        if last:
            self.open_codeblock = None
        return EgressWord(sop=int(word == 0), eop=int(last),
                          codeblock_id=header.codeblock_id, llrs=combined)

    def _close_early(self):
        codeblock = self.open_codeblock
        padding = []
        if codeblock.accepted:
            while self.open_codeblock is codeblock:
                padding.append(self._issue_word([0] * LANES))
        self.open_codeblock = None
        return padding

    def beat(self, sop, header_value, llrs):
        """Take one ingress beat and return the egress words that it causes, in order."""
        egress = []
        if sop and self.open_codeblock is not None:
            egress.extend(self._close_early())

        if sop:
            header = Header.parse(header_value)
            failed = self._check_header(header)
            if failed is not None:
                self.error |= 1 << failed
                self.open_codeblock = OpenCodeblock(header=header, accepted=False)
            else:
                self.open_codeblock = self._accept_header(header)

        codeblock = self.open_codeblock
        if codeblock is None:
            return egress

        if codeblock.accepted:
            egress.append(self._issue_word(llrs))
        else:
            codeblock.next_word += 1
            if codeblock.next_word >= codeblock.header.words:
                self.open_codeblock = None
        return egress
