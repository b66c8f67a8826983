# Reference model of the memory BIST: March C- on the engine's ten 256 x 64 macros, with planted faults

from dataclasses import dataclass

WORDS = 256
BITS = 64
MASK = (1 << BITS) - 1
TABLE_MACROS = 8
MACROS = 10
OPS = 5120

# Macro number m: 2k and 2k + 1 are lane k's even and odd tables, 8 and 9 the edge buffers
MACRO_PATHS = tuple(
    [f"g_lane[{lane}].u_lane.u_table_{parity}" for lane in range(4) for parity in ("even", "odd")]
    + ["u_edge_buf_0", "u_edge_buf_1"]
)

# MBIST_STATUS fields
BUSY = 1 << 0
DONE = 1 << 1
FAIL = 1 << 2
MACRO_FAIL_SHIFT = 4
FAIL_MACRO_SHIFT = 16
FAIL_WORD_SHIFT = 24

# Fault kinds, as the memory model's fault list names them
STUCK = "stuck"
TRANSITION = "transition"
COUPLING = "coupling"
ALIAS = "alias"
KINDS = (STUCK, TRANSITION, COUPLING, ALIAS)

# Edge of a transition or coupling fault, and a coupling's effect on its victim bit
RISE = 1
FALL = 0
INVERT = 2


# March C-

@dataclass(frozen=True)
class Op:
    index: int
    background: int
    element: int
    word: int
    read: bool
    value: int


# Elements: (upward, ops as (read, value))
ELEMENTS = (
    (True, ((False, 0),)),
    (True, ((True, 0), (False, 1))),
    (True, ((True, 1), (False, 0))),
    (False, ((True, 0), (False, 1))),
    (False, ((True, 1), (False, 0))),
    (True, ((True, 0),)),
)


def march_ops():
    ops = []
    for background in (0, 1):
        for element, (upward, steps) in enumerate(ELEMENTS):
            for word in (range(WORDS) if upward else range(WORDS - 1, -1, -1)):
                for read, value in steps:
                    ops.append(Op(len(ops), background, element, word, read, value))
    return ops


OP_LIST = march_ops()


# Bit i is v, inverted on checkerboard words where i and the word differ in their lowest bit.
def pattern(value, word, background):
    even = value ^ (background & word & 1)
    odd = value ^ (background & (~word & 1))
    return (0xAAAAAAAAAAAAAAAA if odd else 0) | (0x5555555555555555 if even else 0)


# Edge phase: ops issue every other cycle in E0 and E5 and every cycle in E1 to E4, and an
# element's first op follows the one before it in the next cycle. Buffer 1 takes each op one
# cycle after buffer 0.
def edge_issue_cycles():
    cycles = []
    cycle = 0
    previous = None
    for op in OP_LIST:
        if previous is not None:
            if op.element != previous.element or op.background != previous.background:
                cycle += 1
            else:
                cycle += 2 if op.element in (0, 5) else 1
        cycles.append(cycle)
        previous = op
    return cycles


EDGE_CYCLES = edge_issue_cycles()

# Clock edges at the macro pins, in cycles after the START write's execution. The tables take op
# k in cycle 5 + k, edge buffer 0 takes op k in cycle 5,123 plus its issue cycle in the edge phase,
# and buffer 1 a cycle later. DONE rises 11,267 cycles after the write.
PERIOD_NS = 0.889
TABLE_FIRST_CYCLE = 5
EDGE_FIRST_CYCLE = 5123
TEST_CYCLES = 11267


def op_cycle(macro, op):
    if macro < TABLE_MACROS:
        return TABLE_FIRST_CYCLE + op.index
    return EDGE_FIRST_CYCLE + EDGE_CYCLES[op.index] + (macro - TABLE_MACROS)


# Every word after a fault-free test: the last element reads 0 on the checkerboard background.
LEFT_BY_TEST = tuple(pattern(0, word, 1) for word in range(WORDS))


# Faults

@dataclass(frozen=True)
class Fault:
    macro: int
    kind: str
    word: int
    bit: int = 0
    edge: int = 0
    other_word: int = 0
    other_bit: int = 0
    value: int = 0
    arm_ns: int = 0
    disarm_ns: int = 0

    def __post_init__(self):
        if self.kind not in KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")
        if not 0 <= self.macro < MACROS:
            raise ValueError(f"no macro {self.macro}")
        for name in ("word", "other_word"):
            if not 0 <= getattr(self, name) < WORDS:
                raise ValueError(f"{name} {getattr(self, name)} outside the macro")
        for name in ("bit", "other_bit"):
            if not 0 <= getattr(self, name) < BITS:
                raise ValueError(f"{name} {getattr(self, name)} outside the word")
        if self.kind in (COUPLING, ALIAS) and self.other_word == self.word:
            raise ValueError("a coupling or an alias needs two words")

    def describe(self):
        edge = "rising" if self.edge == RISE else "falling"
        if self.kind == STUCK:
            return f"word {self.word} bit {self.bit} stuck at {self.value}"
        if self.kind == TRANSITION:
            return f"word {self.word} bit {self.bit} fails {edge} writes"
        if self.kind == COUPLING:
            effect = "inverts" if self.value == INVERT else f"forces {self.value} into"
            return (f"{edge} word {self.word} bit {self.bit} {effect} word {self.other_word} "
                    f"bit {self.other_bit}")
        return f"word {self.word} reaches word {self.other_word}"

    def line(self):
        return (f"{MACRO_PATHS[self.macro]} {self.kind} {self.word} {self.bit} {self.edge} {self.other_word} "
                f"{self.other_bit} {self.value} {self.arm_ns} {self.disarm_ns}")


def parse_fault(line):
    fields = line.split()
    if len(fields) != 10:
        raise ValueError(f"a fault line has 10 fields: {line!r}")
    path = fields[0]
    matches = [macro for macro, name in enumerate(MACRO_PATHS) if path in name]
    if len(matches) != 1:
        raise ValueError(f"{path} names {len(matches)} macros")
    numbers = [int(field) for field in fields[2:]]
    return Fault(matches[0], fields[1], *numbers)


# A macro with faults, as the memory model behaves while they are armed
class Memory:
    def __init__(self, faults=(), words=None):
        self.words = list(words) if words is not None else list(LEFT_BY_TEST)
        self.faults = list(faults)

    # The last of two aliases of one word wins, as in the memory model.
    def reached(self, address):
        word = address
        for fault in self.faults:
            if fault.kind == ALIAS and fault.word == address:
                word = fault.other_word
        return word

    def write(self, address, data):
        word = self.reached(address)
        old = self.words[word]
        new = data
        for fault in self.faults:
            if fault.word != word:
                continue
            bit = 1 << fault.bit
            if fault.kind == TRANSITION:
                if fault.edge == RISE and not old & bit and data & bit:
                    new &= ~bit
                if fault.edge == FALL and old & bit and not data & bit:
                    new |= bit
            elif fault.kind == STUCK:
                new = (new & ~bit) | (fault.value << fault.bit)
        victims = {}
        for fault in self.faults:
            if fault.kind != COUPLING or fault.word != word:
                continue
            bit = 1 << fault.bit
            rose = not old & bit and new & bit
            fell = old & bit and not new & bit
            if (fault.edge == RISE and rose) or (fault.edge == FALL and fell):
                victim = victims.get(fault.other_word, self.words[fault.other_word])
                if fault.value == INVERT:
                    victim ^= 1 << fault.other_bit
                else:
                    victim = (victim & ~(1 << fault.other_bit)) | (fault.value << fault.other_bit)
                victims[fault.other_word] = victim
        self.words[word] = new & MASK
        for victim_word, victim in victims.items():
            self.words[victim_word] = victim & MASK

    def read(self, address):
        word = self.reached(address)
        data = self.words[word]
        for fault in self.faults:
            if fault.kind == STUCK and fault.word == word:
                data = (data & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return data


# Failing reads of one macro's March, and the words it leaves. With start_ns, the time of the
# START write's execution, a fault acts only on the ops between its arm and disarm times;
# without it, on every op.
def march(faults=(), words=None, macro=0, start_ns=None):
    memory = Memory(faults, words)
    failed = []
    for op in OP_LIST:
        if start_ns is not None:
            now = start_ns + op_cycle(macro, op) * PERIOD_NS
            memory.faults = [fault for fault in faults if fault.arm_ns <= now < fault.disarm_ns]
        expected = pattern(op.value, op.word, op.background)
        if op.read:
            if memory.read(op.word) != expected:
                failed.append(op)
        else:
            memory.write(op.word, expected)
    return failed, memory.words


def failing_reads(faults, words=None):
    return march(faults, words)[0]


@dataclass(frozen=True)
class Result:
    macro_fail: int
    fail_macro: int
    fail_word: int

    @property
    def status(self):
        status = DONE | self.macro_fail << MACRO_FAIL_SHIFT
        if self.macro_fail:
            status |= FAIL | self.fail_macro << FAIL_MACRO_SHIFT | self.fail_word << FAIL_WORD_SHIFT
        return status


# Compare results arrive in issue order: a table read of op k in the table phase's cycle k, then
# edge buffer 0's read of op k in its issue cycle and buffer 1's one cycle later. Reads that arrive
# together go to the lowest macro.
def arrival(macro, op):
    if macro < TABLE_MACROS:
        return (0, op.index)
    return (1, EDGE_CYCLES[op.index] + (macro - TABLE_MACROS))


# A test on macros that hold contents (a list of word lists by macro number, None for what a
# fault-free test leaves), with the faults armed throughout or, given start_ns, as their times
# say. Returns the result, the contents that the test leaves and the cycle of each failing
# macro's first failing read.
def run_test(faults, contents=None, start_ns=None):
    contents = list(contents) if contents is not None else [None] * MACROS
    macro_fail = 0
    first = None
    first_cycles = {}
    for macro in range(MACROS):
        planted = [fault for fault in faults if fault.macro == macro]
        if not planted:
            contents[macro] = None
            continue
        failed, contents[macro] = march(planted, contents[macro], macro, start_ns)
        if not failed:
            continue
        macro_fail |= 1 << macro
        first_cycles[macro] = op_cycle(macro, failed[0])
        key = (arrival(macro, failed[0]), macro)
        if first is None or key < first[0]:
            first = (key, macro, failed[0].word)
    if first is None:
        return Result(0, 0, 0), contents, first_cycles
    return Result(macro_fail, first[1], first[2]), contents, first_cycles


def expected_status(faults, contents=None, start_ns=None):
    return run_test(faults, contents, start_ns)[0].status


def decode_status(status):
    fields = []
    for name, bit in (("BUSY", BUSY), ("DONE", DONE), ("FAIL", FAIL)):
        if status & bit:
            fields.append(name)
    macros = (status >> MACRO_FAIL_SHIFT) & 0x3FF
    if macros:
        fields.append("MACRO_FAIL " + ",".join(str(m) for m in range(MACROS) if macros >> m & 1))
    if status & FAIL:
        fields.append(f"FAIL_MACRO {(status >> FAIL_MACRO_SHIFT) & 0xF}")
        fields.append(f"FAIL_WORD {(status >> FAIL_WORD_SHIFT) & 0xFF}")
    return " ".join(fields) if fields else "0"


# Registers

CTRL = 0x000
STATUS = 0x004
GAIN = 0x010
OFFSET = 0x014
TILE_COUNT = 0x018
TABLE_ADDR = 0x020
TABLE_WDATA_LO = 0x024
TABLE_WDATA_HI = 0x028
TABLE_RDATA_LO = 0x02C
TABLE_RDATA_HI = 0x030
MBIST_CTRL = 0x04C
MBIST_STATUS = 0x050
IDLE_ONLY = (GAIN, OFFSET, TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI, TABLE_RDATA_LO, TABLE_RDATA_HI, MBIST_CTRL)


# The BIST's side of the register block, with RUN and a tile in the engine as inputs
class Registers:
    def __init__(self):
        self.run = False
        self.tile_in_engine = False
        self.mbist_status = 0

    @property
    def busy(self):
        return bool(self.mbist_status & BUSY)

    @property
    def idle(self):
        return not self.run and not self.tile_in_engine and not self.busy

    # Returns (read data, PSLVERR). Only the accesses that the BIST changes are modelled.
    def access(self, write, offset, data=0):
        if offset in IDLE_ONLY or (write and offset == TILE_COUNT):
            if not self.idle:
                return 0, True
        if offset == CTRL and write:
            if self.busy:
                return 0, True
            self.run = bool(data & 1)
        elif offset == CTRL:
            return int(self.run), False
        elif offset == STATUS and not write:
            return int(self.idle), False
        elif offset == MBIST_CTRL and write and data & 1:
            self.mbist_status = BUSY
        elif offset == MBIST_STATUS and not write:
            return self.mbist_status, False
        return 0, False

    def finish(self, faults=()):
        if self.busy:
            self.mbist_status = expected_status(faults)

    def core_reset(self):
        self.run = False
        self.tile_in_engine = False
        self.mbist_status = 0

    # A pclk-side reset alone leaves the test and its result alone.
    def apb_reset(self):
        pass
