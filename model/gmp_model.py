# ==============================================================================
# gmp_model.py  Reference model of the GMP ingress block
# ==============================================================================

from dataclasses import dataclass, field
from math import floor

# ==============================================================================
# Constants
# ==============================================================================

P                     = 15232
SLOTS                 = 32
BEAT_BYTES            = 5
WORD_BYTES            = 8
CELL_WORDS            = 7
CELL_PAYLOAD_BYTES    = CELL_WORDS * WORD_BYTES
ROUNDS_PER_MULTIFRAME = 3047
SEQ_MODULUS           = 128
SEQ_FIRST             = 0
SEQ_LAST              = 127
PHASE_MODULUS         = 1 << 16
COUNTER_MAX           = 0xFFFF
FIFO_DEPTH            = 12
ID_VALUE              = 0x474D5031

LCLK_MHZ              = 1075.46
LCLK_PERIOD_NS        = 0.9298
CCLK_MHZ              = 1000.0
CCLK_PERIOD_NS        = 1.000
ODU0_MBPS             = 1244.16

POLY_JC_CM            = 0x0D
POLY_JC_CND           = 0x03
POLY_HEADER           = 0x07

# ==============================================================================
# CRCs
# ==============================================================================

def crc_msb_first(value, width, poly, crc_width):
    top = 1 << (crc_width - 1)
    mask = (1 << crc_width) - 1
    register = 0
    for bit in range(width - 1, -1, -1):
        feedback = bool(register & top) ^ bool(value >> bit & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


def crc8_jc(jc1, jc2):
    return crc_msb_first(jc1 << 8 | jc2, 16, POLY_JC_CM, 8)


def crc5_cnd(d):
    return crc_msb_first(d, 10, POLY_JC_CND, 5)


def crc8_header(head):
    return crc_msb_first(int.from_bytes(bytes(head), "big"), 8 * len(head), POLY_HEADER, 8)

# ==============================================================================
# JC bytes
# ==============================================================================

def jc_cm_bytes(cm, ii=0, di=0):
    jc1 = cm >> 6 & 0xFF
    jc2 = (cm & 0x3F) << 2 | ii << 1 | di
    return jc1, jc2, crc8_jc(jc1, jc2)


def jc_cnd_bytes(d):
    crc = crc5_cnd(d)
    jc4 = (d >> 5 & 0x1F) << 3 | crc >> 2
    jc5 = (d & 0x1F) << 3 | (crc & 0x3) << 1
    return jc4, jc5

# ==============================================================================
# GMP decision
# ==============================================================================

def word_position(pos, row):
    return BEAT_BYTES * pos + row + 1


def is_data_word(j, cm):
    return 1 <= j <= P and (j * cm) % P < cm


def data_words(pos, cm):
    flags = 0
    for row in range(BEAT_BYTES):
        if is_data_word(word_position(pos, row), cm):
            flags |= 1 << row
    return flags


class GmpAccumulator:
    def __init__(self, cm):
        self.cm = cm
        self.value = 0

    def next_is_data(self):
        total = self.value + self.cm
        wrapped = total >= P
        self.value = total - P if wrapped else total
        return wrapped

# ==============================================================================
# Slot map
# ==============================================================================

def tributaries(slot_active, slot_first):
    sizes = {}
    start = None
    for slot in range(SLOTS):
        if not slot_active >> slot & 1:
            start = None
            continue
        if start is None or slot == 0 or slot_first >> slot & 1:
            start = slot
            sizes[start] = 0
        sizes[start] += 1
    return sizes

# ==============================================================================
# Port model
# ==============================================================================

@dataclass
class Word:
    trib:  int
    data:  int
    cell:  int
    index: int
    wrap:  bool
    seq:   int
    stamp: int


@dataclass
class Cell:
    trib:  int
    cell:  int
    seq:   int
    stamp: int
    words: list = field(default_factory=list)


def beat_bytes(data):
    if isinstance(data, int):
        return list(data.to_bytes(BEAT_BYTES, "big"))
    values = list(data)
    if len(values) != BEAT_BYTES:
        raise ValueError("a beat carries five bytes")
    return values


class PortModel:
    def __init__(self, slot_active, slot_first):
        self.sizes = tributaries(slot_active, slot_first)
        self.owner = {}
        for trib, size in self.sizes.items():
            for slot in range(trib, trib + size):
                self.owner[slot] = trib

        # no position is data before the first multiframe start
        self.pos = ROUNDS_PER_MULTIFRAME
        self.expected_slot = 0
        self.jc_held = {}
        self.cm_errors = 0
        self.cnd_errors = 0

        tribs = list(self.sizes)
        self.cm = {t: 0 for t in tribs}
        self.cm_next = {t: None for t in tribs}
        self.phase = {t: 0 for t in tribs}
        self.reference = {t: None for t in tribs}
        self.delta = {t: 0 for t in tribs}
        self.armed = {t: 0 for t in tribs}
        self.round_beats = {t: [] for t in tribs}
        self.residue = {t: [] for t in tribs}
        self.word_index = {t: 0 for t in tribs}
        self.location = {t: 2 * t for t in tribs}
        self.seq = {t: 0 for t in tribs}
        self.open_cell = {t: None for t in tribs}
        self.words = {t: [] for t in tribs}
        self.cells = {t: [] for t in tribs}

    # --------------------------------------------------------------------------
    # One lclk cycle: a beat, a JC byte, both or neither
    # --------------------------------------------------------------------------

    # The JC byte of a cycle counts after the cycle's beat. The framer puts no
    # JC byte beside a line_mfs beat, so this order matters to no stream that
    # keeps to the interface rules.
    def cycle(self, slot=None, data=None, mfs=False, jc=None):
        if slot is not None:
            self.beat(slot, data, mfs)
        if jc is not None:
            self.sideband(*jc)

    def beat(self, slot, data, mfs=False):
        if slot != self.expected_slot:
            raise ValueError(f"slot {slot} out of cyclic order, expected {self.expected_slot}")
        self.expected_slot = (slot + 1) % SLOTS

        if mfs and slot == 0:
            self.start_multiframe()

        trib = self.owner.get(slot)
        if trib is not None:
            self.tributary_beat(trib, slot - trib, beat_bytes(data))

        if slot == SLOTS - 1:
            self.pos += 1

    # A SigmaCnD change collected in one multiframe is armed at the next
    # line_mfs, so bytes that arrive ahead of a tributary's first beat of
    # round 0 still wait a whole multiframe.
    def start_multiframe(self):
        self.pos = 0
        self.jc_held.pop(1, None)
        self.jc_held.pop(2, None)
        for trib, cm in self.cm_next.items():
            if cm is not None:
                self.cm[trib] = cm
                self.cm_next[trib] = None
        for trib in self.armed:
            self.armed[trib] = (self.armed[trib] + self.delta[trib]) % 1024
            self.delta[trib] = 0

    def tributary_beat(self, trib, k, values):
        size = self.sizes[trib]
        flags = data_words(self.pos, self.cm[trib])

        if k == 0:
            self.round_beats[trib] = []
            if self.pos == 0:
                self.phase[trib] = (self.phase[trib] + self.armed[trib]) % PHASE_MODULUS
                self.armed[trib] = 0

        self.phase[trib] = (self.phase[trib] + bin(flags).count("1")) % PHASE_MODULUS
        self.round_beats[trib].append(values)

        if k == size - 1:
            if len(self.round_beats[trib]) != size:
                raise ValueError(f"tributary {trib} round is missing beats")
            self.deliver_round(trib, flags)

    # --------------------------------------------------------------------------
    # Client order, words and cells
    # --------------------------------------------------------------------------

    def deliver_round(self, trib, flags):
        stamp = self.phase[trib]
        beats = self.round_beats[trib]
        for row in range(BEAT_BYTES):
            if not flags >> row & 1:
                continue
            for values in beats:
                self.residue[trib].append(values[row])
                if len(self.residue[trib]) == WORD_BYTES:
                    self.emit_word(trib, int.from_bytes(bytes(self.residue[trib]), "big"), stamp)
                    self.residue[trib] = []

    def emit_word(self, trib, data, stamp):
        size = self.sizes[trib]
        index = self.word_index[trib]
        location = self.location[trib]
        wrap = location == 2 * (trib + size) - 1
        seq = self.seq[trib]
        self.words[trib].append(Word(trib, data, location, index, wrap, seq, stamp))

        if index == 0:
            self.open_cell[trib] = Cell(trib, location, seq, stamp)
        cell = self.open_cell[trib]
        cell.words.append(data)

        if index < CELL_WORDS - 1:
            self.word_index[trib] = index + 1
            return

        cell.stamp = stamp
        self.cells[trib].append(cell)
        self.open_cell[trib] = None
        self.word_index[trib] = 0
        self.location[trib] = 2 * trib if wrap else location + 1
        self.seq[trib] = next_sequence(seq)

    # --------------------------------------------------------------------------
    # JC sideband
    # --------------------------------------------------------------------------

    def sideband(self, slot, index, value):
        trib = self.owner.get(slot)
        if trib is None or slot != trib + self.sizes[trib] - 1:
            return
        held = self.jc_held
        if index in (1, 2, 4):
            held[index] = (slot, value)
        elif index == 3:
            if held.get(1, (None,))[0] == slot and held.get(2, (None,))[0] == slot:
                self.check_cm(trib, held.pop(1)[1], held.pop(2)[1], value)
        elif index == 5:
            if held.get(4, (None,))[0] == slot:
                self.check_cnd(trib, held.pop(4)[1], value)

    def check_cm(self, trib, jc1, jc2, jc3):
        cm = jc1 << 6 | jc2 >> 2
        if crc8_jc(jc1, jc2) == jc3 and cm <= P:
            self.cm_next[trib] = cm
        else:
            self.cm_errors = min(self.cm_errors + 1, COUNTER_MAX)

    def check_cnd(self, trib, jc4, jc5):
        d = (jc4 >> 3) << 5 | jc5 >> 3
        received = (jc4 & 0x7) << 2 | (jc5 >> 1 & 0x3)
        if crc5_cnd(d) != received:
            self.cnd_errors = min(self.cnd_errors + 1, COUNTER_MAX)
            return
        if self.reference[trib] is not None:
            self.delta[trib] = (self.delta[trib] + d - self.reference[trib]) % 1024
        self.reference[trib] = d


def next_sequence(seq):
    return SEQ_FIRST + 1 if seq == SEQ_LAST else seq + 1


# Each cycle is (slot, data, mfs, jc): slot None for a cycle without a beat,
# jc None or (slot, index, value) with the slot of line_jc_slot.
def run_port(cycles, slot_active, slot_first):
    port = PortModel(slot_active, slot_first)
    for slot, data, mfs, jc in cycles:
        port.cycle(slot, data, mfs, jc)
    return port

# ==============================================================================
# Top rings and cell format
# ==============================================================================

def bank_location(cell, index):
    bank = (index & 1) ^ (cell >> 1 & 1) ^ (cell & 1)
    address = (cell & 0x3F) << 2 | index >> 1
    return bank, address


def cell_header(port, trib, seq, stamp):
    head = [port << 5 | trib, seq & 0x7F, stamp >> 8 & 0xFF, stamp & 0xFF, 0, 0, 0]
    return bytes(head + [crc8_header(head)])


def format_cell(port, cell):
    payload = b"".join(word.to_bytes(WORD_BYTES, "big") for word in cell.words)
    if len(payload) != CELL_PAYLOAD_BYTES:
        raise ValueError("a cell carries seven words")
    return cell_header(port, cell.trib, cell.seq, cell.stamp) + payload


def cell_data(port, cell):
    return int.from_bytes(format_cell(port, cell), "big")

# ==============================================================================
# Crossing FIFO pointer code
# ==============================================================================

def fifo_pointer_code(pointer, depth=FIFO_DEPTH):
    # Indices 4 to 27 of the 5-bit reflected code are symmetric about the
    # middle, so the wrap from 27 back to 4 changes one bit.
    index = pointer + 16 - depth
    return index ^ index >> 1

# ==============================================================================
# Derived figures
# ==============================================================================

def slot_rate_mbps(lclk_mhz=LCLK_MHZ):
    return lclk_mhz * 8 * BEAT_BYTES / SLOTS


def nominal_cm(client_mbps=ODU0_MBPS, size=1, lclk_mhz=LCLK_MHZ):
    return floor(P * client_mbps / (size * slot_rate_mbps(lclk_mhz)))


def port_bytes_per_lclk(cm):
    return BEAT_BYTES * cm / P


def cell_bus_load_pct(cm=None, ports=8, lclk_mhz=LCLK_MHZ, cclk_mhz=CCLK_MHZ):
    cm = nominal_cm() if cm is None else cm
    bytes_per_cclk = ports * port_bytes_per_lclk(cm) * lclk_mhz / cclk_mhz
    return 100 * bytes_per_cclk / CELL_PAYLOAD_BYTES


def bank_load_pct(cm=None, lclk_mhz=LCLK_MHZ, cclk_mhz=CCLK_MHZ):
    cm = nominal_cm() if cm is None else cm
    words_per_cclk = port_bytes_per_lclk(cm) * lclk_mhz / cclk_mhz / WORD_BYTES
    accesses = 2 * words_per_cclk
    banks = 2
    return 100 * accesses / banks


def slice_cells_per_cycle(cm=None, lclk_mhz=LCLK_MHZ, cclk_mhz=CCLK_MHZ):
    return bank_load_pct(cm, lclk_mhz, cclk_mhz) / 100 / CELL_WORDS


def cell_fill_ns(cm=None, lclk_ns=1000 / LCLK_MHZ):
    cm = nominal_cm() if cm is None else cm
    rounds = CELL_PAYLOAD_BYTES / port_bytes_per_lclk(cm)
    return rounds * SLOTS * lclk_ns


def fifo_burst_excess(words=64, lclk_ns=LCLK_PERIOD_NS, cclk_ns=CCLK_PERIOD_NS):
    return words - words * lclk_ns / cclk_ns


def transit_bound_ns(q, lclk_ns=LCLK_PERIOD_NS, cclk_ns=CCLK_PERIOD_NS):
    return (6 + q // WORD_BYTES) * lclk_ns + 2 * cclk_ns

# ------------------------------------------------------------------------------
# Drain timing and spill store
# ------------------------------------------------------------------------------

# Cycle 0 registers the beat of the tributary's first slot, beats follow on
# every cycle, and the drain starts the cycle after the last beat at eight
# client positions a cycle. A read in the cycle of the rewrite still sees the
# old entry.

def spill_positions(size, flags=0b11111):
    rows = [row for row in range(BEAT_BYTES) if flags >> row & 1]
    order = [(row, k) for row in rows for k in range(size)]
    spilled = []
    for q, (row, k) in enumerate(order):
        read_cycle = size + q // WORD_BYTES
        rewrite_cycle = SLOTS + k
        if read_cycle > rewrite_cycle:
            spilled.append((row, k))
    return spilled


def spill_store_holds(row, k):
    return row >= 1 and k < 4 * row + 2


SPILL_STORE_BYTES = sum(4 * row + 2 for row in range(1, BEAT_BYTES))


def drain_spill_positions(sizes, flags=0b11111, rounds=3):
    # jobs of a full map, served in arrival order by one drain engine
    rows = [row for row in range(BEAT_BYTES) if flags >> row & 1]
    firsts = [sum(sizes[:n]) for n in range(len(sizes))]
    free_cycle = 0
    spilled = set()
    for round_number in range(rounds):
        for first, size in zip(firsts, sizes):
            start = max(SLOTS * round_number + first + size, free_cycle)
            order = [(row, k) for row in rows for k in range(size)]
            free_cycle = start + -(-len(order) // WORD_BYTES)
            for q, (row, k) in enumerate(order):
                rewrite_cycle = SLOTS * (round_number + 1) + first + k
                if start + q // WORD_BYTES > rewrite_cycle:
                    spilled.add((first, row, k))
    return spilled


def worst_spill_count():
    return max(len(spill_positions(size, flags))
               for size in range(1, SLOTS + 1)
               for flags in range(1 << BEAT_BYTES))

# ==============================================================================
# Figures
# ==============================================================================

if __name__ == "__main__":
    print(f"slot rate             {slot_rate_mbps():10.3f} Mb/s")
    print(f"ODU0 nominal Cm       {nominal_cm():10d} of {P}")
    print(f"cell bus load         {cell_bus_load_pct():10.2f} %")
    print(f"bank load per slice   {bank_load_pct():10.2f} %")
    print(f"slice cells needed    {slice_cells_per_cycle():10.4f} per cycle")
    print(f"ODU0 cell fill        {cell_fill_ns():10.1f} ns")
    print(f"FIFO burst excess     {fifo_burst_excess():10.2f} words")
    print(f"worst spill           {worst_spill_count():10d} of {SPILL_STORE_BYTES} bytes")
