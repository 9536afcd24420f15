"""Reference model of the binning list writer at its ports and registers."""

GRID = 32
BINS = GRID * GRID
ENTRY_HALFWORDS = 254
FIRST_HEAP_CHUNK = 1024
MAX_HEAP_CHUNKS = 16384
SLICES = 8
FREE_LIST_SLOTS = 16
DELTA_LIMIT = 32767
ID_MASK = (1 << 24) - 1
END = 0xFFFF
PAD = 0x0000

REGISTERS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "IRQ_STATUS": 0x00C,
    "IRQ_ENABLE": 0x010,
    "HEAP_BASE_LO": 0x014,
    "HEAP_BASE_HI": 0x018,
    "HEAP_CHUNKS": 0x01C,
    "HEAP_NEXT": 0x020,
    "DROPPED": 0x024,
    "PRIMS": 0x028,
    "AXI_ERRORS": 0x02C,
    "BIST_FAIL0": 0x030,
    "BIST_FAIL1": 0x034,
}

STATUS_BITS = {
    "FLUSH_DONE": 0,
    "FRAME_OPEN": 1,
    "FLUSHING": 2,
    "HEAP_EXHAUSTED": 3,
    "BIST_BUSY": 4,
    "BIST_DONE": 5,
    "BIST_REFUSED": 6,
    "AXI_ERROR": 7,
    "CORE_READY": 8,
}

BLOCK_ID = 0x424C5701
OKAY, SLVERR = 0, 2


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def primitive_word(prim_id, x0, y0, x1, y1, eof=False):
    return ((1 if eof else 0) << 88) | ((prim_id & ID_MASK) << 64) | ((x0 & 0xFFFF) << 48) \
        | ((y0 & 0xFFFF) << 32) | ((x1 & 0xFFFF) << 16) | (y1 & 0xFFFF)


def decode_word(word):
    return {
        "eof": bool((word >> 88) & 1),
        "id": (word >> 64) & ID_MASK,
        "x0": signed16(word >> 48),
        "y0": signed16(word >> 32),
        "x1": signed16(word >> 16),
        "y1": signed16(word),
    }


def clip(x0, y0, x1, y1):
    """The clamped box, or None for a box that is dropped."""
    if x1 < 0 or x0 > GRID - 1 or x0 > x1 or y1 < 0 or y0 > GRID - 1 or y0 > y1:
        return None

    def clamp(value):
        return min(max(value, 0), GRID - 1)

    return clamp(x0), clamp(y0), clamp(x1), clamp(y1)


def bin_index(bx, by):
    return by * GRID + bx


def slice_of(bx, by):
    return (bx % 4) + 4 * (by % 2)


def covered_bins(box):
    if box is None:
        return []
    x0, y0, x1, y1 = box
    return [bin_index(bx, by) for by in range(y0, y1 + 1) for bx in range(x0, x1 + 1)]


def heap_chunks_in_use(register_value):
    return min(max(register_value & 0x7FFF, FIRST_HEAP_CHUNK), MAX_HEAP_CHUNKS)


def is_delta(prim_id, last_id):
    return last_id is not None and 1 <= ((prim_id - last_id) & ID_MASK) <= DELTA_LIMIT


def chunks_of(length):
    """Chunks that a list of this many halfwords (links left out) occupies."""
    return max(1, -(-length // ENTRY_HALFWORDS))


class BinList:
    """The halfwords of one bin's list in list order, with the links left out.

    A link follows every ENTRY_HALFWORDS halfwords, so halfword k of the list lies
    at halfword k % 254 of the list's chunk number k // 254.
    """

    def __init__(self):
        self.halfwords = []
        self.last_id = None
        self.entries = 0

    def append(self, prim_id):
        if is_delta(prim_id, self.last_id):
            self.halfwords.append((prim_id - self.last_id) & ID_MASK)
        else:
            if len(self.halfwords) % ENTRY_HALFWORDS == ENTRY_HALFWORDS - 1:
                self.halfwords.append(PAD)
            self.halfwords.append(0x8000 | (prim_id >> 16) & 0xFF)
            self.halfwords.append(prim_id & 0xFFFF)
        self.last_id = prim_id
        self.entries += 1

    def close(self):
        self.halfwords.append(END)

    @property
    def links(self):
        return chunks_of(len(self.halfwords)) - 1


def entries(halfwords):
    """(first halfword, halfwords taken with any pad, id) of each entry of a closed list."""
    found = []
    index = 0
    last_id = None
    while index < len(halfwords) and halfwords[index] != END:
        start = index
        if index % ENTRY_HALFWORDS == ENTRY_HALFWORDS - 1 and halfwords[index] == PAD:
            index += 1
        if halfwords[index] & 0x8000:
            last_id = ((halfwords[index] & 0xFF) << 16) | halfwords[index + 1]
            index += 2
        else:
            last_id = (last_id + halfwords[index]) & ID_MASK
            index += 1
        found.append((start, index - start, last_id))
    return found


def truncate(halfwords, last_id):
    """The list as written when only the primitives up to last_id reached the writer."""
    kept = []
    for start, length, prim_id in entries(halfwords):
        if prim_id > last_id:
            break
        kept.extend(halfwords[start:start + length])
    return kept + [END]


class Frame:
    """One frame: the primitive words accepted between its start and its flush."""

    def __init__(self, heap_base=0, heap_chunks=MAX_HEAP_CHUNKS):
        self.heap_base = heap_base
        self.heap_chunks = heap_chunks_in_use(heap_chunks)
        self.lists = [BinList() for _ in range(BINS)]
        self.prims = 0
        self.last_id = None

    def accept(self, word):
        fields = decode_word(word)
        self.prims += 1
        self.last_id = fields["id"]
        for index in covered_bins(clip(fields["x0"], fields["y0"], fields["x1"], fields["y1"])):
            self.lists[index].append(fields["id"])
        return fields["eof"]

    def flush(self):
        for bin_list in self.lists:
            bin_list.close()

    @property
    def links(self):
        return sum(bin_list.links for bin_list in self.lists)

    @property
    def entry_count(self):
        return sum(bin_list.entries for bin_list in self.lists)

    @property
    def exhausted(self):
        """True when the allocator must hand out its last chunk in this frame, None when timing decides.

        The frame may need every chunk, or the free lists of the slices may hold them all at once.
        """
        available = self.heap_chunks - FIRST_HEAP_CHUNK
        return True if self.links >= available or available <= SLICES * FREE_LIST_SLOTS else None

    def expected_registers(self):
        """Register values after FLUSH_DONE. HEAP_NEXT is a range, since chunks are fetched ahead."""
        low = self.heap_chunks if self.exhausted else FIRST_HEAP_CHUNK + self.links
        return {
            "PRIMS": self.prims & 0xFFFFFFFF,
            "DROPPED": 0,
            "HEAP_NEXT": (low, self.heap_chunks),
            "FLUSH_DONE": True,
            "FRAME_OPEN": False,
            "FLUSHING": False,
        }


class ControlRegisters:
    """The control domain's registers, with the core's read-only ones at rest after a core reset."""

    def __init__(self):
        self.reset()
        self.core = {
            "STATUS": 1 << STATUS_BITS["CORE_READY"],
            "IRQ_STATUS": 0,
            "HEAP_NEXT": FIRST_HEAP_CHUNK,
            "DROPPED": 0,
            "PRIMS": 0,
            "AXI_ERRORS": 0,
            "BIST_FAIL0": 0,
            "BIST_FAIL1": 0,
        }

    def reset(self):
        self.values = {"IRQ_ENABLE": 0, "HEAP_BASE_LO": 0, "HEAP_BASE_HI": 0, "HEAP_CHUNKS": MAX_HEAP_CHUNKS}

    @staticmethod
    def name_at(address):
        return next((name for name, offset in REGISTERS.items() if offset == address), None)

    def read(self, address):
        name = self.name_at(address)
        if name is None:
            return SLVERR, 0
        if name == "ID":
            return OKAY, BLOCK_ID
        if name == "CTRL":
            return OKAY, 0
        if name in self.values:
            return OKAY, self.values[name]
        return OKAY, self.core[name]

    def write(self, address, data, strobe):
        name = self.name_at(address)
        if name is None:
            return SLVERR
        if name not in self.values:
            return OKAY
        byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        merged = (self.values[name] & ~byte_mask | data & byte_mask) & 0xFFFFFFFF
        field = {"IRQ_ENABLE": 0xF, "HEAP_BASE_LO": 0xFFFFFE00, "HEAP_BASE_HI": 0xFF, "HEAP_CHUNKS": 0x7FFF}[name]
        self.values[name] = merged & field
        return OKAY

    def heap_base(self):
        return (self.values["HEAP_BASE_HI"] << 32) | self.values["HEAP_BASE_LO"]


class Writer:
    """Primitive words and register writes in, closed frames out."""

    def __init__(self):
        self.registers = ControlRegisters()
        self.frame = None
        self.frames = []

    def write_register(self, name, value, strobe=0xF):
        if name == "CTRL":
            if value & 1:
                self.flush()
            return OKAY
        return self.registers.write(REGISTERS[name], value, strobe)

    def _open(self):
        if self.frame is None:
            self.frame = Frame(self.registers.heap_base(), self.registers.values["HEAP_CHUNKS"])

    def word(self, word):
        self._open()
        if self.frame.accept(word):
            self.flush()

    def flush(self):
        self._open()
        self.frame.flush()
        self.frames.append(self.frame)
        self.frame = None
