# ----------------------------------------------------------------------------
# tve_model.py       Reference model of the token validation engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


# ============================================================================
# SM4
# ============================================================================

# S-box, typed in from GB/T 32907-2016 "Information security technology --
# SM4 block cipher algorithm", section 6.2.1 (nonlinear transform tau).
SBOX = (
    0xD6, 0x90, 0xE9, 0xFE, 0xCC, 0xE1, 0x3D, 0xB7, 0x16, 0xB6, 0x14, 0xC2, 0x28, 0xFB, 0x2C, 0x05,
    0x2B, 0x67, 0x9A, 0x76, 0x2A, 0xBE, 0x04, 0xC3, 0xAA, 0x44, 0x13, 0x26, 0x49, 0x86, 0x06, 0x99,
    0x9C, 0x42, 0x50, 0xF4, 0x91, 0xEF, 0x98, 0x7A, 0x33, 0x54, 0x0B, 0x43, 0xED, 0xCF, 0xAC, 0x62,
    0xE4, 0xB3, 0x1C, 0xA9, 0xC9, 0x08, 0xE8, 0x95, 0x80, 0xDF, 0x94, 0xFA, 0x75, 0x8F, 0x3F, 0xA6,
    0x47, 0x07, 0xA7, 0xFC, 0xF3, 0x73, 0x17, 0xBA, 0x83, 0x59, 0x3C, 0x19, 0xE6, 0x85, 0x4F, 0xA8,
    0x68, 0x6B, 0x81, 0xB2, 0x71, 0x64, 0xDA, 0x8B, 0xF8, 0xEB, 0x0F, 0x4B, 0x70, 0x56, 0x9D, 0x35,
    0x1E, 0x24, 0x0E, 0x5E, 0x63, 0x58, 0xD1, 0xA2, 0x25, 0x22, 0x7C, 0x3B, 0x01, 0x21, 0x78, 0x87,
    0xD4, 0x00, 0x46, 0x57, 0x9F, 0xD3, 0x27, 0x52, 0x4C, 0x36, 0x02, 0xE7, 0xA0, 0xC4, 0xC8, 0x9E,
    0xEA, 0xBF, 0x8A, 0xD2, 0x40, 0xC7, 0x38, 0xB5, 0xA3, 0xF7, 0xF2, 0xCE, 0xF9, 0x61, 0x15, 0xA1,
    0xE0, 0xAE, 0x5D, 0xA4, 0x9B, 0x34, 0x1A, 0x55, 0xAD, 0x93, 0x32, 0x30, 0xF5, 0x8C, 0xB1, 0xE3,
    0x1D, 0xF6, 0xE2, 0x2E, 0x82, 0x66, 0xCA, 0x60, 0xC0, 0x29, 0x23, 0xAB, 0x0D, 0x53, 0x4E, 0x6F,
    0xD5, 0xDB, 0x37, 0x45, 0xDE, 0xFD, 0x8E, 0x2F, 0x03, 0xFF, 0x6A, 0x72, 0x6D, 0x6C, 0x5B, 0x51,
    0x8D, 0x1B, 0xAF, 0x92, 0xBB, 0xDD, 0xBC, 0x7F, 0x11, 0xD9, 0x5C, 0x41, 0x1F, 0x10, 0x5A, 0xD8,
    0x0A, 0xC1, 0x31, 0x88, 0xA5, 0xCD, 0x7B, 0xBD, 0x2D, 0x74, 0xD0, 0x12, 0xB8, 0xE5, 0xB4, 0xB0,
    0x89, 0x69, 0x97, 0x4A, 0x0C, 0x96, 0x77, 0x7E, 0x65, 0xB9, 0xF1, 0x09, 0xC5, 0x6E, 0xC6, 0x84,
    0x18, 0xF0, 0x7D, 0xEC, 0x3A, 0xDC, 0x4D, 0x20, 0x79, 0xEE, 0x5F, 0x3E, 0xD7, 0xCB, 0x39, 0x48,
)

# System parameter FK and fixed parameters CK, same standard, section 7.3
FK = (0xA3B1BAC6, 0x56AA3350, 0x677D9197, 0xB27022DC)


def _fixed_parameter(i):
    value = 0
    for j in range(4):
        value = (value << 8) | (((4 * i + j) * 7) & 0xFF)
    return value


CK = tuple(_fixed_parameter(i) for i in range(32))


def rotl32(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK32


def tau(word, sbox=SBOX):
    return ((sbox[word >> 24] << 24)
            | (sbox[(word >> 16) & 0xFF] << 16)
            | (sbox[(word >> 8) & 0xFF] << 8)
            | sbox[word & 0xFF])


def linear_l(b):
    return b ^ rotl32(b, 2) ^ rotl32(b, 10) ^ rotl32(b, 18) ^ rotl32(b, 24)


def linear_l_key(b):
    return b ^ rotl32(b, 13) ^ rotl32(b, 23)


def build_round_tables(sbox=SBOX):
    """Per-byte tables of L(tau()) for the encryption rounds.

    L is linear, so T(x) is the XOR of four byte-position lookups. The tables
    are derived from the S-box at run time, so a bad S-box entry reaches them.
    """
    tables = []
    for shift in (24, 16, 8, 0):
        tables.append(tuple(linear_l(sbox[v] << shift) for v in range(256)))
    return tuple(tables)


ROUND_TABLES = build_round_tables()


def sm4_expand_key(key, sbox=SBOX):
    """Round keys rk[0..31] of a 128-bit key, as firmware computes them."""
    k = [((key >> (96 - 32 * i)) & MASK32) ^ FK[i] for i in range(4)]
    round_keys = []
    for i in range(32):
        value = k[i] ^ linear_l_key(tau(k[i + 1] ^ k[i + 2] ^ k[i + 3] ^ CK[i], sbox))
        k.append(value)
        round_keys.append(value)
    return round_keys


def sm4_encrypt(round_keys, block, tables=None):
    """Encrypt one 128-bit block (an int, byte 0 = most significant)."""
    t0, t1, t2, t3 = ROUND_TABLES if tables is None else tables
    x0 = (block >> 96) & MASK32
    x1 = (block >> 64) & MASK32
    x2 = (block >> 32) & MASK32
    x3 = block & MASK32
    for rk in round_keys:
        b = x1 ^ x2 ^ x3 ^ rk
        x0, x1, x2, x3 = x1, x2, x3, (x0 ^ t0[b >> 24] ^ t1[(b >> 16) & 0xFF]
                                      ^ t2[(b >> 8) & 0xFF] ^ t3[b & 0xFF])
    return (x3 << 96) | (x2 << 64) | (x1 << 32) | x0


def sm4_round_states(round_keys, block, sbox=SBOX):
    """X[4..35] of one encryption, in the plain form of the round equation."""
    x = [(block >> (96 - 32 * i)) & MASK32 for i in range(4)]
    for i in range(32):
        x.append(x[i] ^ linear_l(tau(x[i + 1] ^ x[i + 2] ^ x[i + 3] ^ round_keys[i], sbox)))
    return x[4:]


# ============================================================================
# Request, token and verdict formats
# ============================================================================

# name, low bit, width
REQUEST_FIELDS = (
    ("tag", 160, 32),
    ("domain", 153, 7),
    ("epoch", 141, 12),
    ("rights", 138, 3),
    ("opcode", 136, 2),
    ("region_page", 100, 36),
    ("region_pages", 80, 20),
    ("address", 32, 48),
    ("length", 16, 16),
    ("queue_pair", 0, 16),
)

# MSB first
TOKEN_FIELDS = (
    ("hold_index", 8),
    ("domain", 7),
    ("epoch", 12),
    ("rights", 3),
    ("opcode", 2),
    ("tag", 32),
    ("region_page", 36),
    ("region_pages", 20),
    ("address", 48),
    ("length", 16),
)

TOKEN_BITS = 184
BEAT_BITS = 46

OPCODE_READ = 0
OPCODE_WRITE = 1
OPCODE_ATOMIC = 2
OPCODE_RESERVED = 3

RIGHT_READ = 1
RIGHT_WRITE = 2
RIGHT_ATOMIC = 4

CODE_PASS = 0x00
CODE_TAG = 0x01
CODE_STALE = 0x02
CODE_CEILING = 0x04
CODE_OPCODE = 0x08
CODE_RANGE = 0x10
CODE_NOT_KEYED = 0x20
CODE_REVOKED = 0x40


@dataclass
class Request:
    tag: int = 0
    domain: int = 0
    epoch: int = 0
    rights: int = 0
    opcode: int = 0
    region_page: int = 0
    region_pages: int = 0
    address: int = 0
    length: int = 0
    queue_pair: int = 0

    def pack(self):
        value = 0
        for name, low, width in REQUEST_FIELDS:
            field_value = getattr(self, name)
            if field_value < 0 or field_value >> width:
                raise ValueError(f"{name} does not fit in {width} bits")
            value |= field_value << low
        return value

    @classmethod
    def unpack(cls, value):
        return cls(**{name: (value >> low) & ((1 << width) - 1)
                      for name, low, width in REQUEST_FIELDS})


def pack_token(request, hold_index):
    value = 0
    for name, width in TOKEN_FIELDS:
        field_value = hold_index if name == "hold_index" else getattr(request, name)
        value = (value << width) | (field_value & ((1 << width) - 1))
    return value


def token_beats(token):
    return [(token >> (TOKEN_BITS - BEAT_BITS * (i + 1))) & ((1 << BEAT_BITS) - 1)
            for i in range(4)]


def pack_verdict(request_value, code):
    return (code << 192) | request_value


# ============================================================================
# MAC
# ============================================================================

CCM_FLAGS = 0x49
ASSOCIATED_LENGTH = 7


def block_b0(domain, epoch, rights):
    head = bytes((CCM_FLAGS, domain & 0x7F, (epoch >> 8) & 0x0F, epoch & 0xFF, rights & 0x07))
    return int.from_bytes(head + bytes(11), "big")


def block_b1(region_page, region_pages):
    region = (region_page << 20) | region_pages
    data = ASSOCIATED_LENGTH.to_bytes(2, "big") + region.to_bytes(7, "big") + bytes(7)
    return int.from_bytes(data, "big")


def compute_tag(round_keys, request, tables=None):
    y = sm4_encrypt(round_keys, block_b0(request.domain, request.epoch, request.rights), tables)
    mac = sm4_encrypt(round_keys, y ^ block_b1(request.region_page, request.region_pages), tables)
    return mac >> 96


# ============================================================================
# Verdict checks
# ============================================================================

@dataclass
class DomainState:
    round_keys: list = field(default_factory=lambda: [0] * 32)
    key_committed: bool = False
    epoch_written: bool = False
    epoch: int = 0
    ceiling: int = 0

    @property
    def keyed(self):
        return self.key_committed and self.epoch_written


def range_ok(request):
    base = request.region_page << 12
    end = (request.region_page + request.region_pages) << 12
    return request.address >= base and request.address + request.length <= end


def verdict_code(request, state, a1=False):
    """Slice verdict code of one request against its domain's state."""
    if not state.keyed:
        return CODE_NOT_KEYED

    code = CODE_PASS
    if compute_tag(state.round_keys, request) != request.tag:
        code |= CODE_TAG
    if request.epoch != state.epoch:
        code |= CODE_STALE
    if request.rights & ~state.ceiling & 0x7:
        code |= CODE_CEILING
    if request.opcode == OPCODE_RESERVED or not (request.rights >> request.opcode) & 1:
        code |= CODE_OPCODE
    if not range_ok(request):
        code |= CODE_RANGE

    # Stepping A1 reports a zero-length write through the range bit.
    if a1 and request.opcode == OPCODE_WRITE and request.length == 0:
        code |= CODE_RANGE
    return code


# ============================================================================
# Engine ordering and registers
# ============================================================================

HOLD_DEPTH = 256
DOMAINS = 128

REG_ID = 0x00
REG_STATUS = 0x01
REG_KEY_DATA = 0x02
REG_KEY_CMD = 0x03
REG_EPOCH = 0x04
REG_RELEASED = 0x05
REG_SCRATCH = 0x06

ID_VALUE = 0x54564501

STATUS_OK = 0
STATUS_REFUSED = 1
STATUS_IN_RESET = 2
STATUS_UNKNOWN = 3

STATUS_WINDOW_OPEN = 1 << 0
STATUS_COMMIT_PENDING = 1 << 1
STATUS_REFUSED_STICKY = 1 << 16
STATUS_STALE_STICKY = 1 << 17

NODE_ID = 0x01
FRAME_READ = 0b001
FRAME_WRITE = 0b010
FRAME_READ_RESPONSE = 0b101
FRAME_WRITE_RESPONSE = 0b110


@dataclass
class HoldEntry:
    index: int
    request: int
    domain: int
    done: bool = False
    killed: bool = False
    code: int = 0


class Engine:
    """Transaction-level model of one engine.

    Requests are held in arrival order. drain() stands for the slices
    finishing every token they can finish, release() for the port accepting
    verdicts. A request of a domain under an open window (or a pending
    commit) is not checked until the window has closed.
    """

    def __init__(self, a1=False):
        self.a1 = a1
        self.round_key_store = [[0] * 32 for _ in range(DOMAINS)]
        self.in_reset = False
        self.reset_core()

    # ---------------------------------------------------------------- reset
    def reset_core(self):
        # Round-key memories are not cleared by reset, only the keyed flags.
        self.domains = [DomainState(round_keys=self.round_key_store[d]) for d in range(DOMAINS)]
        self.window_open = False
        self.commit_pending = False
        self.window_domain = 0
        self.refused_sticky = False
        self.stale_sticky = False
        self.hold = []
        self.tail = 0
        self.released = 0
        self.key_data = 0
        self.epoch_register = 0
        self.scratch = 0

    def assert_core_reset(self):
        self.in_reset = True
        self.reset_core()

    def release_core_reset(self):
        self.in_reset = False

    # ---------------------------------------------------------------- traffic
    def under_window(self, domain):
        return (self.window_open or self.commit_pending) and self.window_domain == domain

    def submit(self, request_value):
        """Accept one request. Returns its hold index, or None when not ready."""
        if self.in_reset or len(self.hold) >= HOLD_DEPTH:
            return None
        index = self.tail
        self.tail = (self.tail + 1) % HOLD_DEPTH
        domain = Request.unpack(request_value).domain
        self.hold.append(HoldEntry(index=index, request=request_value, domain=domain))
        return index

    def drain(self):
        for entry in self.hold:
            if entry.done or self.under_window(entry.domain):
                continue
            request = Request.unpack(entry.request)
            entry.code = verdict_code(request, self.domains[entry.domain], self.a1)
            entry.done = True

    def release(self, limit=None):
        """Pop verdicts from the head in request order while they are done."""
        verdicts = []
        while self.hold and self.hold[0].done and (limit is None or len(verdicts) < limit):
            entry = self.hold.pop(0)
            code = CODE_REVOKED if entry.killed else entry.code
            if self.a1 and code & CODE_STALE:
                self.stale_sticky = True
            self.released = (self.released + 1) & MASK32
            verdicts.append((entry.index, pack_verdict(entry.request, code)))
        return verdicts

    # ---------------------------------------------------------------- configuration
    def write_round_key(self, domain, round_index, value):
        if self.in_reset:
            return STATUS_IN_RESET
        if self.commit_pending or (self.window_open and self.window_domain != domain):
            self.refused_sticky = True
            return STATUS_REFUSED
        if not self.window_open:
            self.window_open = True
            self.window_domain = domain
        self.round_key_store[domain][round_index] = value & MASK32
        return STATUS_OK

    def commit_key(self, domain):
        """Accept a commit. The window stays until slices_closed()."""
        if self.in_reset:
            return STATUS_IN_RESET
        if self.commit_pending or not self.window_open or self.window_domain != domain:
            self.refused_sticky = True
            return STATUS_REFUSED
        self.commit_pending = True
        return STATUS_OK

    def slices_closed(self):
        """All four slices have applied the pending commit."""
        if not self.commit_pending:
            raise RuntimeError("no commit pending")
        self.domains[self.window_domain].key_committed = True
        self.window_open = False
        self.commit_pending = False

    def load_key(self, domain, key):
        for round_index, value in enumerate(sm4_expand_key(key)):
            status = self.write_round_key(domain, round_index, value)
            if status != STATUS_OK:
                return status
        status = self.commit_key(domain)
        if status == STATUS_OK:
            self.slices_closed()
        return status

    def write_epoch(self, domain, epoch, ceiling):
        """Epoch write: never refused, kills every unreleased entry of the domain."""
        if self.in_reset:
            return STATUS_IN_RESET
        state = self.domains[domain]
        state.epoch = epoch & 0xFFF
        state.ceiling = ceiling & 0x7
        state.epoch_written = True
        for entry in self.hold:
            if entry.domain == domain:
                entry.killed = True
        return STATUS_OK

    # ---------------------------------------------------------------- registers
    def status_word(self):
        value = 0
        if self.window_open:
            value |= STATUS_WINDOW_OPEN
        if self.commit_pending:
            value |= STATUS_COMMIT_PENDING
        value |= (self.window_domain & 0x7F) << 8
        if self.refused_sticky:
            value |= STATUS_REFUSED_STICKY
        if self.a1 and self.stale_sticky:
            value |= STATUS_STALE_STICKY
        return value

    def register_read(self, address):
        if self.in_reset:
            return STATUS_IN_RESET, 0
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status_word(),
            REG_KEY_DATA: self.key_data,
            REG_KEY_CMD: 0,
            REG_EPOCH: self.epoch_register,
            REG_RELEASED: self.released,
            REG_SCRATCH: self.scratch,
        }
        if address not in values:
            return STATUS_UNKNOWN, 0
        return STATUS_OK, values[address]

    def register_write(self, address, value):
        if self.in_reset:
            return STATUS_IN_RESET
        value &= MASK32
        if address in (REG_ID, REG_RELEASED):
            return STATUS_OK
        if address == REG_STATUS:
            if value & STATUS_REFUSED_STICKY:
                self.refused_sticky = False
            if self.a1 and value & STATUS_STALE_STICKY:
                self.stale_sticky = False
            return STATUS_OK
        if address == REG_KEY_DATA:
            self.key_data = value
            return STATUS_OK
        if address == REG_KEY_CMD:
            domain = (value >> 8) & 0x7F
            if value & (1 << 16):
                return self.commit_key(domain)
            return self.write_round_key(domain, value & 0x1F, self.key_data)
        if address == REG_EPOCH:
            self.epoch_register = value
            return self.write_epoch((value >> 16) & 0x7F, value & 0xFFF, (value >> 12) & 0x7)
        if address == REG_SCRATCH:
            self.scratch = value
            return STATUS_OK
        return STATUS_UNKNOWN

    # ---------------------------------------------------------------- register ring
    def ring_frame(self, beats):
        """One frame arriving at the ring stop. Returns the frame that leaves."""
        header = beats[0]
        frame_type = header >> 13
        node = (header >> 8) & 0x1F
        address = header & 0xFF
        if node != NODE_ID or frame_type not in (FRAME_READ, FRAME_WRITE):
            return list(beats)
        if frame_type == FRAME_READ:
            status, value = self.register_read(address)
            return [frame_header(FRAME_READ_RESPONSE, NODE_ID, status),
                    value >> 16, value & 0xFFFF]
        status = self.register_write(address, (beats[1] << 16) | beats[2])
        return [frame_header(FRAME_WRITE_RESPONSE, NODE_ID, status)]


def frame_header(frame_type, node, low_byte):
    return (frame_type << 13) | ((node & 0x1F) << 8) | (low_byte & 0xFF)


def read_frame(address, node=NODE_ID):
    return [frame_header(FRAME_READ, node, address)]


def write_frame(address, value, node=NODE_ID):
    return [frame_header(FRAME_WRITE, node, address), (value >> 16) & 0xFFFF, value & 0xFFFF]
