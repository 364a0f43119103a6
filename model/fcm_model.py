import binascii
import sys

MASK32 = 0xFFFFFFFF
K28_5 = 0xBC
CRC_POLY = 0x04C11DB7
CRC_RESIDUE = 0xC704DD7B
LENGTH_LIMIT = 1023
MIN_FRAME_WORDS = 9
INDEX_LIMIT = 64
FLOW_ENTRIES = 512

# STATUS BYTE
STATUS_OK = 0x80
STATUS_NOT_READY = 0x81
STATUS_BAD_ADDRESS = 0x82

# REGISTER MAP
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_STATUS = 0x0002
ADDR_LAST_WRITE = 0x0003
ADDR_TERM_COUNT = 0x0004
ADDR_MAX_LATENCY = 0x0005
ADDR_RUNTS = 0x0010
ADDR_OVERFLOW = 0x0014
ADDR_TERMS = 0x0100
ADDR_COUNTERS = 0x1000
ADDR_FLOWS = 0x4000

# SILICON REVISIONS
REVISION = 3
CHIP_IDS = {1: 0x46434D01, 2: 0x46434D02, 3: 0x46434D03}

# ORDERED SETS
SOF_CODES = {
    0: [0xB51717, 0xB55757, 0xB53737],
    1: [0xB55555, 0xB53535],
    2: [0xB55656, 0xB53636],
    3: [0xB55858, 0xB51919, 0xB55959, 0xB53939],
}
EOF_CODES = {
    "normal": [a << 16 | b for a in (0x95, 0xB5) for b in (0x7575, 0x9595, 0xD5D5)],
    "abort": [a << 16 | 0xF5F5 for a in (0x95, 0xB5)],
    "invalid": [a << 16 | b for a in (0x8A, 0xAA) for b in (0xD5D5, 0x9595)],
}
IDLE = 0xBC95B5B5
PRIMITIVES = [IDLE, 0xBC954A4A, 0xBC55BF45, 0xBC358A55]   # IDLE, R_RDY, NOS, OLS

SOF_CLASS = {code: cls for cls, codes in SOF_CODES.items() for code in codes}
EOF_KIND = {code: kind for kind, codes in EOF_CODES.items() for code in codes}


# Words enter in FC-FS transmission order, bits 31:24 first and each byte from its bit 0, into a
# register that shifts towards bit 31. The CRC word therefore carries the IEEE 802.3 CRC-32 of the
# frame bytes with its least significant byte in bits 31:24.
def crc_word(crc, word):
    for shift in (24, 16, 8, 0):
        for bit in range(8):
            feedback = ((word >> (shift + bit)) & 1) ^ (crc >> 31)
            crc = (crc << 1) & MASK32
            if feedback:
                crc ^= CRC_POLY
    return crc


def crc_of(words):
    crc = MASK32
    for word in words:
        crc = crc_word(crc, word)
    return crc


def crc_field(crc):
    """CRC word that ends content which left the register at crc."""
    inverted = ~crc & MASK32
    field = 0
    for shift in (24, 16, 8, 0):
        byte = (inverted >> shift) & 0xFF
        field |= int(f"{byte:08b}"[::-1], 2) << shift
    return field


def flow_index(d_id, s_id):
    x = (d_id & 0xFFFFFF) << 24 | (s_id & 0xFFFFFF)
    index = 0
    for shift in (0, 9, 18, 27, 36):
        index ^= (x >> shift) & 0x1FF
    index ^= (x >> 45) & 0x7
    return index


def counter_address(kind, counter_set, rule):
    return ADDR_COUNTERS | kind << 9 | counter_set << 6 | rule


def ordered_set(word, k):
    return k == 0b1000 and (word >> 24) == K28_5


class Term:
    def __init__(self, offset=0, mask=0, value=0, enable=False, and_next=False):
        self.offset = offset & 0x3F
        self.mask = mask & MASK32
        self.value = value & MASK32
        self.enable = enable
        self.and_next = and_next

    def control(self):
        return self.offset | int(self.enable) << 8 | int(self.and_next) << 9

    def writes(self, term):
        base = ADDR_TERMS + 4 * term
        return [(base, self.control()), (base + 1, self.mask), (base + 2, self.value)]


class Aligner:
    """Pairs half-words into words on K28.5 in the upper byte."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.first = None
        self.realign = False

    def push(self, data, k):
        comma = (data >> 8) == K28_5 and (k >> 1) & 1
        if not self.aligned:
            if comma:
                self.aligned = True
                self.first = (data, k)
            return None
        if self.first is None:
            self.first = (data, k)
            return None
        if comma:
            # The word in progress is broken, so drop it and restart here.
            self.first = (data, k)
            self.realign = True
            return None
        word = self.first[0] << 16 | data
        flags = self.first[1] << 2 | k
        realign = self.realign
        self.first = None
        self.realign = False
        return word, flags, realign


class Monitor:
    def __init__(self, terms=48, revision=REVISION):
        if revision not in CHIP_IDS:
            raise ValueError(f"no silicon revision {revision}")
        self.term_count = terms
        self.revision = revision
        self.terms = [Term() for _ in range(terms)]
        self.aligner = Aligner()
        self.chip_reset()

    # RESETS
    def chip_reset(self):
        self.terms = [Term() for _ in range(self.term_count)]
        self.aligner.reset()
        self.last_write = 0
        self.monitor_reset()

    def monitor_reset(self):
        self.counters = {}
        self.flows = [None] * FLOW_ENTRIES
        self.runts = [0] * 4
        self.overflow = 0
        self.in_frame = False

    # CONFIGURATION
    def set_term(self, term, setting):
        self.terms[term] = setting

    def write(self, addr, data):
        status = self.write_status(addr)
        if status == STATUS_OK and ADDR_TERMS <= addr < ADDR_TERMS + 4 * self.term_count:
            term = self.terms[(addr - ADDR_TERMS) // 4]
            field = addr & 3
            if field == 0:
                term.offset = data & 0x3F
                term.enable = bool(data >> 8 & 1)
                term.and_next = bool(data >> 9 & 1)
            elif field == 1:
                term.mask = data & MASK32
            else:
                term.value = data & MASK32
        if status == STATUS_OK and addr == ADDR_CONTROL and data & 1:
            self.monitor_reset()
        self.last_write = status
        return status

    def write_status(self, addr):
        if addr == ADDR_CONTROL:
            return STATUS_OK
        if ADDR_TERMS <= addr < ADDR_TERMS + 4 * self.term_count and (addr & 3) != 3:
            return STATUS_OK
        return STATUS_BAD_ADDRESS

    # RECEIVE PATH
    def halfword(self, data, k):
        result = self.aligner.push(data, k)
        if result is not None:
            self.word(*result)

    def word(self, word, k, realign):
        if realign and self.in_frame:
            self.truncate()
        if ordered_set(word, k):
            code = word & 0xFFFFFF
            if code in SOF_CLASS:
                if self.in_frame:
                    self.truncate()
                self.start_frame(SOF_CLASS[code])
                return
            if code in EOF_KIND and self.in_frame:
                self.length = min(self.length + 1, LENGTH_LIMIT)
                self.end_frame(EOF_KIND[code])
            # Idles, primitive signals and a lone EOF are ignored, in a frame or not.
            return
        if self.in_frame:
            self.content(word)

    def start_frame(self, cls):
        self.in_frame = True
        self.cls = cls
        self.length = 1
        self.index = 0
        self.crc = MASK32
        self.hits = [False] * self.term_count
        self.d_id = 0
        self.s_id = 0

    def content(self, word):
        if self.index < INDEX_LIMIT:
            for t, term in enumerate(self.terms):
                if term.offset == self.index and (word & term.mask) == (term.value & term.mask):
                    self.hits[t] = True
        if self.index == 0:
            self.d_id = word & 0xFFFFFF
        if self.index == 1:
            self.s_id = word & 0xFFFFFF
        self.crc = crc_word(self.crc, word)
        self.index += 1
        self.length = min(self.length + 1, LENGTH_LIMIT)

    def truncate(self):
        self.runts[self.cls] = (self.runts[self.cls] + 1) & MASK32
        self.in_frame = False

    def rules(self):
        matched = []
        last = self.term_count - 1
        for t, term in enumerate(self.terms):
            if not (term.enable and self.hits[t]):
                continue
            if term.and_next and t < last and not self.hits[t + 1]:
                continue
            matched.append(t)
        return matched

    def end_frame(self, kind):
        self.in_frame = False
        if self.length < MIN_FRAME_WORDS:
            self.runts[self.cls] = (self.runts[self.cls] + 1) & MASK32
            return
        errored = int(self.crc != CRC_RESIDUE or kind != "normal")
        counter_set = self.cls << 1 | errored
        for rule in self.rules():
            self.add(counter_address(0, counter_set, rule), 1)
            self.add(counter_address(1, counter_set, rule), self.length)
        self.update_flow(errored)

    def add(self, addr, amount):
        self.counters[addr] = (self.counters.get(addr, 0) + amount) & MASK32

    def update_flow(self, errored):
        entry = flow_index(self.d_id, self.s_id)
        old = self.flows[entry]
        if old is not None and old["d_id"] == self.d_id and old["s_id"] == self.s_id:
            old["cls"] = self.cls
            old["frames"] = (old["frames"] + 1) & MASK32
            old["words"] = (old["words"] + self.length) & MASK32
        elif errored and self.revision >= 2:
            # From revision 2 an errored frame never replaces an entry, valid or not.
            return
        else:
            self.flows[entry] = {"cls": self.cls, "d_id": self.d_id, "s_id": self.s_id,
                                 "frames": 1, "words": self.length}

    # REGISTER READS
    def flow_words(self, entry):
        flow = self.flows[entry]
        if flow is None:
            return [0, 0, 0, 0]
        tag = 1 << 31 | flow["cls"] << 24 | flow["d_id"]
        return [tag, flow["s_id"], flow["frames"], flow["words"]]

    def read(self, addr):
        if addr == ADDR_ID:
            return STATUS_OK, CHIP_IDS[self.revision]
        if addr == ADDR_CONTROL:
            return STATUS_OK, 0
        if addr == ADDR_LAST_WRITE:
            return STATUS_OK, self.last_write
        if addr == ADDR_TERM_COUNT:
            return STATUS_OK, self.term_count
        if ADDR_RUNTS <= addr < ADDR_RUNTS + 4:
            return STATUS_OK, self.runts[addr - ADDR_RUNTS]
        if addr == ADDR_OVERFLOW:
            return STATUS_OK, self.overflow
        if ADDR_TERMS <= addr < ADDR_TERMS + 4 * self.term_count:
            term = self.terms[(addr - ADDR_TERMS) // 4]
            field = addr & 3
            if field == 3:
                return STATUS_BAD_ADDRESS, 0
            return STATUS_OK, [term.control(), term.mask, term.value][field]
        if ADDR_COUNTERS <= addr < ADDR_COUNTERS + 0x400:
            return STATUS_OK, self.counters.get(addr, 0)
        if ADDR_FLOWS <= addr < ADDR_FLOWS + 4 * FLOW_ENTRIES:
            return STATUS_OK, self.flow_words((addr - ADDR_FLOWS) // 4)[addr & 3]
        return STATUS_BAD_ADDRESS, 0

    def read_clear(self, addr):
        """Plain read; the returned commit subtracts the value when called."""
        if not ADDR_COUNTERS <= addr < ADDR_COUNTERS + 0x400:
            return STATUS_BAD_ADDRESS, 0, lambda: None
        status, value = self.read(addr)

        def commit():
            self.counters[addr] = (self.counters.get(addr, 0) - value) & MASK32
        return status, value, commit


# FRAME BUILDING
def frame_words(cls, d_id, s_id, payload, sof=None, eof=None, crc_ok=True,
                header=None, r_ctl=0x22, cs_ctl=0x00):
    """Words of one frame as (word, k) pairs, SOF and EOF included."""
    sof = sof if sof is not None else SOF_CODES[cls][0]
    eof = eof if eof is not None else EOF_CODES["normal"][0]
    header = header if header is not None else [0x01290000, 0x00000000, 0x0000FFFF, 0x00000000]
    content = [r_ctl << 24 | d_id, cs_ctl << 24 | s_id] + list(header) + list(payload)
    crc = crc_field(crc_of(content))
    if not crc_ok:
        crc ^= 0x00010000
    words = [(K28_5 << 24 | sof, 0b1000)]
    words += [(w, 0) for w in content]
    words.append((crc, 0))
    words.append((K28_5 << 24 | eof, 0b1000))
    return words


def halfwords(words):
    out = []
    for word, k in words:
        out.append((k >> 2) << 16 | (word >> 16))
        out.append((k & 3) << 16 | (word & 0xFFFF))
    return out


def run_halfwords(monitor, stream):
    for entry in stream:
        monitor.halfword(entry & 0xFFFF, entry >> 16)


# SELF TEST
def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: got {seen!r}, expected {wanted!r}")

    content = [0x22010203, 0x00040506, 0x01290000, 0, 0x0000FFFF, 0]
    crc = crc_field(crc_of(content))
    expect("crc residue", crc_of(content + [crc]), CRC_RESIDUE)

    # The CRC field read little-endian is the standard CRC-32 of the words read big-endian.
    for length in (1, 6, 8, 57):
        words = [(0x01020304 * (n + 1) + length) & MASK32 for n in range(length)]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        field = crc_field(crc_of(words))
        expect(f"crc of {length} words against binascii", int.from_bytes(field.to_bytes(4, "big"), "little"),
               binascii.crc32(data))
        expect(f"residue after {length} words", crc_of(words + [field]), CRC_RESIDUE)

    # minimum SOFn3 frame, D_ID 0x010203, S_ID 0x040506
    header = [0x22010203, 0x00040506, 0x08290000, 0x00000000, 0x1234FFFF, 0x00000000]
    expect("crc word of the minimum frame", crc_field(crc_of(header)), 0x06EF0121)
    expect("crc of the minimum frame header", binascii.crc32(b"".join(w.to_bytes(4, "big") for w in header)),
           0x2101EF06)
    frame = frame_words(2, 0x010203, 0x040506, [], sof=0xB53636, eof=0x95D5D5, header=header[2:])
    expect("minimum frame half-words", halfwords(frame),
           [0x2BCB5, 0x03636, 0x02201, 0x00203, 0x00004, 0x00506, 0x00829, 0x00000, 0x00000, 0x00000,
            0x01234, 0x0FFFF, 0x00000, 0x00000, 0x006EF, 0x00121, 0x2BC95, 0x0D5D5])
    monitor = Monitor(4)
    monitor.set_term(0, Term(enable=True))
    run_halfwords(monitor, halfwords([(IDLE, 0b1000)] + frame + [(IDLE, 0b1000)]))
    expect("minimum frame counted good", [monitor.read(a)[1] for a in (0x1100, 0x1140, 0x4654, 0x4656, 0x4657)],
           [1, 0, 0x82010203, 1, 9])
    monitor.monitor_reset()
    frame[-2] = (0xB64325EF, 0)
    run_halfwords(monitor, halfwords(frame + [(IDLE, 0b1000)]))
    expect("most significant bit first crc errored", [monitor.read(a)[1] for a in (0x1100, 0x1140)], [0, 1])
    expect("flow index of one D_ID bit", flow_index(0x000001, 0x000000), 0x040)
    expect("flow index of the top bits", flow_index(0xE00000, 0x000000), 0x007)

    monitor = Monitor(48)
    for t in range(48):
        monitor.set_term(t, Term(offset=t % 7, enable=True, and_next=bool(t & 1)))
    stream = halfwords([(IDLE, 0b1000)] * 2 + frame_words(1, 0x010203, 0x040506, []))
    run_halfwords(monitor, stream + halfwords([(IDLE, 0b1000)]))
    expect("good frame count", monitor.read(counter_address(0, 2, 47)), (STATUS_OK, 1))
    expect("good frame words", monitor.read(counter_address(1, 2, 0)), (STATUS_OK, 9))

    bad = frame_words(3, 0x010203, 0x040506, [1, 2], crc_ok=False)
    run_halfwords(monitor, halfwords(bad + [(IDLE, 0b1000)]))
    expect("errored set", monitor.read(counter_address(1, 7, 5)), (STATUS_OK, 11))

    runt = frame_words(2, 1, 2, [])[:4] + [frame_words(2, 1, 2, [])[-1]]
    run_halfwords(monitor, halfwords(runt))
    expect("runt", monitor.runts, [0, 0, 1, 0])

    status, value, commit = monitor.read_clear(counter_address(0, 2, 3))
    run_halfwords(monitor, stream[4:])
    commit()
    expect("read and clear keeps late counts", monitor.read(counter_address(0, 2, 3)), (STATUS_OK, 1))

    # A realign in the middle of a frame truncates it.
    frame = halfwords(frame_words(0, 5, 6, [7, 8, 9]))
    broken = frame[:8] + [0x1234] + halfwords([(IDLE, 0b1000)]) + frame[8:]
    run_halfwords(monitor, broken + [0x00000] + halfwords([(IDLE, 0b1000)]))
    expect("realign truncates", monitor.runts, [1, 0, 1, 0])

    # Primitives inside a frame are neither content nor length.
    monitor.monitor_reset()
    frame = frame_words(1, 0x0A0B0C, 0x0D0E0F, [0x11])
    padded = frame[:3] + [(code, 0b1000) for code in PRIMITIVES] + frame[3:-1] + [(IDLE, 0b1000)] + frame[-1:]
    run_halfwords(monitor, halfwords(padded))
    expect("primitives skipped", monitor.read(counter_address(1, 2, 0)), (STATUS_OK, 10))

    # A SOF carrying the realign flag opens a frame, an EOF carrying it is ignored.
    monitor.monitor_reset()
    first = halfwords(frame_words(0, 5, 6, [7, 8, 9]))
    second = halfwords(frame_words(3, 5, 6, []))
    run_halfwords(monitor, first[:10] + [0x01234] + second + halfwords([(IDLE, 0b1000)]))
    expect("realign SOF", (monitor.runts, monitor.read(counter_address(0, 6, 0))), ([1, 0, 0, 0], (STATUS_OK, 1)))
    run_halfwords(monitor, first[:-2] + [0x01234] + first[-2:] + halfwords([(IDLE, 0b1000)]) + first[-2:])
    expect("realign EOF", (monitor.runts, monitor.read(counter_address(0, 0, 0))), ([2, 0, 0, 0], (STATUS_OK, 0)))

    expect("write to ID", monitor.write(ADDR_ID, 1), STATUS_BAD_ADDRESS)
    expect("write to a term mask", monitor.write(ADDR_TERMS + 4 * 47 + 1, 0xFF), STATUS_OK)
    expect("term mask read back", monitor.read(ADDR_TERMS + 4 * 47 + 1), (STATUS_OK, 0xFF))
    expect("LAST_WRITE", monitor.read(ADDR_LAST_WRITE), (STATUS_OK, STATUS_OK))
    monitor.write(ADDR_CONTROL, 1)
    expect("monitor reset clears runts", monitor.runts, [0, 0, 0, 0])
    expect("monitor reset keeps terms", monitor.read(ADDR_TERMS + 4 * 47 + 1), (STATUS_OK, 0xFF))

    # An errored miss leaves its entry from revision 2 on. Near differs from live in two S_ID
    # bits that cancel in the hash, and far in two D_ID bits.
    live = (0x123456, 0x654321)
    near = (live[0], live[1] ^ 0x000201)
    far = (live[0] ^ 0x001008, live[1])
    lone = (0x0A0B0C, 0x0D0E0F)
    entry = flow_index(*live)
    expect("colliding pairs", (flow_index(*near), flow_index(*far)), (entry, entry))
    # keyed by whether the revision keeps an entry from an errored miss
    after_errored_miss = {
        False: [1 << 31 | 2 << 24 | near[0], near[1], 1, 10],
        True: [1 << 31 | 1 << 24 | live[0], live[1], 1, 9],
    }
    after_errored_hit = {
        False: [1 << 31 | 3 << 24 | live[0], live[1], 1, 9],
        True: [1 << 31 | 3 << 24 | live[0], live[1], 2, 18],
    }
    after_lone = {False: [1 << 31 | 2 << 24 | lone[0], lone[1], 1, 9], True: [0, 0, 0, 0]}
    for revision in sorted(CHIP_IDS):
        kept = revision >= 2
        monitor = Monitor(4, revision)
        monitor.set_term(0, Term(enable=True))

        def send(frame):
            run_halfwords(monitor, halfwords(frame + [(IDLE, 0b1000)]))

        send(frame_words(1, *live, []))
        send(frame_words(2, *near, [5], crc_ok=False))
        expect(f"revision {revision} errored miss", monitor.flow_words(entry), after_errored_miss[kept])
        send(frame_words(3, *far, [], eof=EOF_CODES["abort"][0]))
        send(frame_words(3, *live, [], eof=EOF_CODES["invalid"][1]))
        expect(f"revision {revision} errored hit", monitor.flow_words(entry), after_errored_hit[kept])
        send(frame_words(0, *near, [7, 8]))
        expect(f"revision {revision} good miss after an errored miss", monitor.flow_words(entry),
               [1 << 31 | near[0], near[1], 1, 11])
        send(frame_words(2, *lone, [], crc_ok=False))
        expect(f"revision {revision} errored miss on an invalid entry",
               monitor.flow_words(flow_index(*lone)), after_lone[kept])
        expect(f"revision {revision} errored counts", monitor.read(counter_address(0, 7, 0)), (STATUS_OK, 2))
        expect(f"revision {revision} ID", monitor.read(ADDR_ID), (STATUS_OK, 0x46434D00 | revision))
    expect("default revision", Monitor(4).read(ADDR_ID), (STATUS_OK, 0x46434D03))

    if failures:
        for failure in failures:
            print("MODEL FAIL:", failure)
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
