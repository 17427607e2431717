from dataclasses import dataclass

REGISTER_BYTES = 256
BEAT_BYTES = 64
BEATS = 4
LANES = 8

SLIDEUP = 0
SLIDEDN = 1
SLIDE1UP = 2
SLIDE1DN = 3
GATHER = 4
GATHEREI = 5
COMPRESS = 6
REDSUM = 8
REDMAX = 9
REDMAXU = 10
REDMIN = 11
REDMINU = 12
REDAND = 13
REDOR = 14
REDXOR = 15

OP_NAMES = {
    SLIDEUP: "slideup",
    SLIDEDN: "slidedn",
    SLIDE1UP: "slide1up",
    SLIDE1DN: "slide1dn",
    GATHER: "gather",
    GATHEREI: "gatherei",
    COMPRESS: "compress",
    REDSUM: "sum",
    REDMAX: "max",
    REDMAXU: "maxu",
    REDMIN: "min",
    REDMINU: "minu",
    REDAND: "and",
    REDOR: "or",
    REDXOR: "xor",
}

GATHER_HALF = 1024  # indices a gather holds
INDEX_SATURATED = 0xFFFF


@dataclass(frozen=True)
class Operation:
    op: int
    sew: int  # issue_sew code
    lmul: int  # issue_lmul code
    vl: int
    vd: int
    vs1: int
    vs2: int
    scalar: int = 0
    tag: int = 0

    @property
    def sew_bits(self):
        return 8 << self.sew

    @property
    def width(self):
        return 1 << self.sew

    @property
    def group(self):
        return 1 << self.lmul

    @property
    def vlmax(self):
        return self.group * REGISTER_BYTES // self.width

    @property
    def is_reduction(self):
        return self.op >= REDSUM

    @property
    def half(self):
        """Destination half of a split SEW-8 gather (0 or 1), else None."""
        if self.op == GATHER and self.sew == 0 and self.group == 8:
            return (self.scalar & 0xFFF) // GATHER_HALF
        return None


@dataclass(frozen=True)
class SourceBeat:
    vreg: int
    beat: int
    ew: int
    index: bool
    data: int  # 512 bits, lane l at bits 64l+63..64l


@dataclass(frozen=True)
class ReturnBeat:
    vreg: int
    beat: int
    data: int  # 512 bits, lane l at bits 64l+63..64l
    be: int  # bit 8l+k enables byte k of lane l
    scalar: bool


def lane_words(value):
    """Split a 512-bit beat into its eight lane words, lane 0 first."""
    return [(value >> (64 * lane)) & (2**64 - 1) for lane in range(LANES)]


def illegal_issue(op, sew, lmul, vd):
    """STATUS[3] is set when the issue port accepts these fields."""
    group = 1 << lmul
    if op == 7:
        return True
    if op == GATHEREI and sew == 0 and lmul == 3:
        return True
    return op < REDSUM and vd % group != 0


def check(operation):
    if operation.op == 7 or not 0 <= operation.op <= 15:
        raise ValueError("reserved operation code %d" % operation.op)
    if not 0 <= operation.vl <= operation.vlmax:
        raise ValueError("vl %d past VLMAX %d" % (operation.vl, operation.vlmax))
    if operation.vs2 % operation.group:
        raise ValueError("vs2 must be aligned to the group size")
    if operation.op < REDSUM and operation.vd % operation.group:
        raise ValueError("vd must be aligned to the group size")
    if operation.op in (GATHER, GATHEREI):
        base = operation.scalar & 0xFFF
        if operation.half is None and base != 0:
            raise ValueError("gather base must be 0 outside the split case")
        if operation.half is not None and base not in (0, GATHER_HALF):
            raise ValueError("split gather base must be 0 or 1024")
    if operation.op == GATHEREI and operation.vlmax > GATHER_HALF:
        raise ValueError("vrgatherei16 holds at most 1024 indices")
    last = max(index_registers(operation) + data_registers(operation))
    if last > 31:
        raise ValueError("register group runs past v31")


def index_registers(operation):
    """Registers sent as index or mask beats, in order."""
    if operation.op == GATHER:
        if operation.half is not None:
            first = operation.vs1 + 4 * operation.half
            return list(range(first, first + 4))
        return list(range(operation.vs1, operation.vs1 + operation.group))
    if operation.op == GATHEREI:
        count = max(1, operation.group * 16 // operation.sew_bits)
        return list(range(operation.vs1, operation.vs1 + count))
    if operation.op == COMPRESS:
        return [operation.vs1]
    return []


def data_registers(operation):
    return list(range(operation.vs2, operation.vs2 + operation.group))


def registers_read(operation):
    """Data registers that the result depends on.

    A slide-up by off reads only the lowest n - floor(min(off, VLMAX) * SEW / 2048)
    registers of its group. The lanes still send the others.
    """
    registers = data_registers(operation)
    if operation.op == SLIDEUP:
        offset = min(operation.scalar, operation.vlmax)
        return registers[:operation.group - offset * operation.sew_bits // 2048]
    return registers


def register_bytes(registers, vreg):
    value = registers[vreg]
    if isinstance(value, int):
        return value.to_bytes(REGISTER_BYTES, "little")
    if len(value) != REGISTER_BYTES:
        raise ValueError("register v%d is not 256 bytes" % vreg)
    return bytes(value)


def group_bytes(registers, vregs):
    return b"".join(register_bytes(registers, vreg) for vreg in vregs)


def source_beats(operation, registers):
    """Beats that each lane sends for the operation, in order."""
    check(operation)
    if operation.op == GATHEREI:
        index_ew = 1
    else:
        index_ew = operation.sew

    # INDEX OR MASK BEATS, THEN DATA BEATS
    plan = [(vreg, index_ew, True) for vreg in index_registers(operation)]
    plan += [(vreg, operation.sew, False) for vreg in data_registers(operation)]

    beats = []
    for vreg, ew, is_index in plan:
        content = register_bytes(registers, vreg)
        for beat in range(BEATS):
            chunk = content[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            data = int.from_bytes(chunk, "little")
            beats.append(SourceBeat(vreg, beat, ew, is_index, data))
    return beats


def element(content, position, width):
    start = position * width
    return int.from_bytes(content[start:start + width], "little")


def signed(value, bits):
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def narrow(index, sew_bits):
    """Index as stored after the lane narrows it to 16 bits."""
    if sew_bits > 16 and index >> 16:
        return INDEX_SATURATED
    return index


def reduction(operation, values):
    bits = operation.sew_bits
    mask = (1 << bits) - 1
    result = operation.scalar & mask
    for value in values:
        if operation.op == REDSUM:
            result = (result + value) & mask
        elif operation.op == REDMAX:
            result = max(result, value, key=lambda v: signed(v, bits))
        elif operation.op == REDMAXU:
            result = max(result, value)
        elif operation.op == REDMIN:
            result = min(result, value, key=lambda v: signed(v, bits))
        elif operation.op == REDMINU:
            result = min(result, value)
        elif operation.op == REDAND:
            result &= value
        elif operation.op == REDOR:
            result |= value
        else:
            result ^= value
    return result


def results(operation, registers):
    """Destination elements as {element: value} for every enabled element."""
    width = operation.width
    vl = operation.vl
    vlmax = operation.vlmax
    x = operation.scalar & ((1 << operation.sew_bits) - 1)
    data = group_bytes(registers, data_registers(operation))

    def source(position):
        return element(data, position, width)

    # SLIDES
    if operation.op == SLIDEUP:
        offset = operation.scalar
        return {i: source(i - offset) for i in range(offset, vl)}
    if operation.op == SLIDEDN:
        offset = operation.scalar
        return {i: source(i + offset) if i + offset < vlmax else 0 for i in range(vl)}
    if operation.op == SLIDE1UP:
        return {i: source(i - 1) if i > 0 else x for i in range(vl)}
    if operation.op == SLIDE1DN:
        return {i: source(i + 1) if i < vl - 1 else x for i in range(vl)}

    # GATHERS
    if operation.op in (GATHER, GATHEREI):
        indices = group_bytes(registers, index_registers(operation))
        if operation.op == GATHEREI:
            index_width = 2
        else:
            index_width = width
        first = 0
        last = vl
        if operation.half is not None:
            first = operation.half * GATHER_HALF
            last = min(vl, first + GATHER_HALF)
        values = {}
        for i in range(first, last):
            index = element(indices, i - first, index_width)
            index = narrow(index, 8 * index_width)
            values[i] = source(index) if index < vlmax else 0
        return values

    # COMPRESS
    if operation.op == COMPRESS:
        mask = register_bytes(registers, operation.vs1)
        chosen = [i for i in range(vl) if mask[i // 8] >> (i % 8) & 1]
        return {k: source(i) for k, i in enumerate(chosen)}

    # REDUCTIONS
    return {0: reduction(operation, [source(i) for i in range(vl)])}


def return_beats(operation, registers):
    """Return beats of the operation, in the order they leave the unit."""
    check(operation)
    values = results(operation, registers)

    # REDUCTION RESULT BEAT
    if operation.is_reduction:
        word = values[0]
        data = sum(word << (64 * lane) for lane in range(LANES))
        be = (1 << operation.width) - 1 if operation.vl > 0 else 0
        return [ReturnBeat(operation.vd, 0, data, be, True)]

    # DESTINATION GROUP WITH BYTE ENABLES
    width = operation.width
    content = bytearray(operation.group * REGISTER_BYTES)
    enables = bytearray(len(content))
    for position, value in values.items():
        start = position * width
        content[start:start + width] = value.to_bytes(width, "little")
        enables[start:start + width] = b"\x01" * width

    registers_out = range(operation.group)
    if operation.half is not None:
        registers_out = range(4 * operation.half, 4 * operation.half + 4)

    beats = []
    for register in registers_out:
        for beat in range(BEATS):
            start = register * REGISTER_BYTES + beat * BEAT_BYTES
            chunk = content[start:start + BEAT_BYTES]
            be = sum(enables[start + k] << k for k in range(BEAT_BYTES))
            data = int.from_bytes(chunk, "little")
            beats.append(ReturnBeat(operation.vd + register, beat, data, be, False))
    return beats


# MODE REGISTER
MODE_ISSUE_HOLD = 0
MODE_SERIAL = 1


def serial_order_misses(operations):
    """Operations that break the serial rule at the ports.

    Each entry is (first_return_cycle, done_cycle) in issue order, for a run
    with MODE.serial set throughout. An operation's first return beat must
    come after the cycle of the elder's issue_done pulse. Returns the
    positions of the operations that break it.
    """
    misses = []
    for position in range(1, len(operations)):
        first_return, _ = operations[position]
        _, elder_done = operations[position - 1]
        if first_return <= elder_done:
            misses.append(position)
    return misses
