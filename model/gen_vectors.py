import argparse
import pathlib
import random

import vpr_model as vpr

SEED = 1
OPERATION_COUNT = 150
OPERATIONS = sorted(vpr.OP_NAMES)
VL_CLASSES = ["zero", "one", "small", "middle", "below", "full"]
INDEX_PATTERNS = ["random", "identity", "reverse", "broadcast", "same_bank", "upper"]
DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors.hex"


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cases = []

    # VECTOR LENGTH AND REGISTERS

    def vector_length(self, vlmax, vl_class):
        if vl_class == "zero":
            return 0
        if vl_class == "one":
            return 1
        if vl_class == "small":
            return self.rng.randrange(2, min(vlmax, 18))
        if vl_class == "middle":
            return self.rng.randrange(2, vlmax)
        if vl_class == "below":
            return vlmax - 1
        return vlmax

    def place_groups(self, sizes):
        """Non-overlapping aligned register groups, one base for each size."""
        while True:
            bases = [self.rng.randrange(0, 32, size) for size in sizes]
            used = [set(range(base, base + size)) for base, size in zip(bases, sizes)]
            if sum(len(group) for group in used) == len(set().union(*used)):
                return bases

    # SOURCE CONTENTS

    def index_elements(self, operation, count, width, pattern):
        bits = 8 * width
        vlmax = operation.vlmax
        base = 0
        if operation.half:
            base = vpr.GATHER_HALF
        lane_stride = vpr.BEAT_BYTES // operation.width
        broadcast = self.rng.randrange(vlmax)
        elements = []
        for position in range(count):
            i = base + position
            if pattern == "identity":
                index = i
            elif pattern == "reverse":
                index = vlmax - 1 - i
            elif pattern == "broadcast":
                index = broadcast
            elif pattern == "same_bank":
                index = (broadcast + lane_stride * (i % 8 + i // 8)) % vlmax
            elif pattern == "upper" and bits > 16:
                index = self.rng.randrange(1, 2 ** (bits - 16)) << 16 | self.rng.randrange(vlmax)
            else:
                choice = self.rng.random()
                if choice < 0.75:
                    index = self.rng.randrange(vlmax)
                else:
                    index = self.rng.getrandbits(bits)
            elements.append(index % 2**bits)
        return elements

    def mask_register(self, operation, pattern):
        if pattern == "ones":
            return 2**2048 - 1
        if pattern == "zeros":
            return 0
        if pattern == "five":
            chosen = self.rng.sample(range(max(operation.vl, 5)), 5)
            return sum(1 << bit for bit in chosen)
        density = {"sparse": 0.1, "dense": 0.9}.get(pattern, 0.5)
        return sum(1 << bit for bit in range(2048) if self.rng.random() < density)

    def extreme_register(self, width):
        bits = 8 * width
        values = [0, 1, 2 ** (bits - 1) - 1, 2 ** (bits - 1), 2**bits - 1]
        elements = []
        for _ in range(vpr.REGISTER_BYTES // width):
            if self.rng.random() < 0.5:
                elements.append(self.rng.choice(values))
            else:
                elements.append(self.rng.getrandbits(bits))
        return sum(value << (bits * i) for i, value in enumerate(elements))

    # ONE OPERATION

    def add(self, op, sew, lmul, vl_class="middle", scalar=None, pattern="random", vl=None):
        group = 1 << lmul
        index_group = 0
        if op == vpr.GATHER:
            index_group = group
        elif op == vpr.GATHEREI:
            index_group = max(1, group * 16 // (8 << sew))
        elif op == vpr.COMPRESS:
            index_group = 1

        sizes = [group, group] + ([index_group] if index_group else [])
        bases = self.place_groups(sizes)
        vd, vs2 = bases[:2]
        vs1 = bases[2] if index_group else 0

        vlmax = group * vpr.REGISTER_BYTES >> sew
        if vl is None:
            vl = self.vector_length(vlmax, vl_class)
        if scalar is None:
            scalar = self.rng.getrandbits(64)
            if op in (vpr.GATHER, vpr.GATHEREI, vpr.COMPRESS):
                scalar = 0
        operation = vpr.Operation(op, sew, lmul, vl, vd, vs1, vs2, scalar, len(self.cases) % 64)

        # Every source register gets fresh random data, then the index or mask registers are overwritten.
        registers = {}
        for vreg in vpr.index_registers(operation) + vpr.data_registers(operation):
            registers[vreg] = self.rng.getrandbits(2048)
        if operation.is_reduction and pattern == "extreme":
            for vreg in vpr.data_registers(operation):
                registers[vreg] = self.extreme_register(operation.width)
        if op in (vpr.GATHER, vpr.GATHEREI):
            width = 2 if op == vpr.GATHEREI else operation.width
            index_vregs = vpr.index_registers(operation)
            count = len(index_vregs) * vpr.REGISTER_BYTES // width
            elements = self.index_elements(operation, count, width, pattern)
            content = sum(value << (8 * width * i) for i, value in enumerate(elements))
            for number, vreg in enumerate(index_vregs):
                registers[vreg] = content >> (2048 * number) & (2**2048 - 1)
        if op == vpr.COMPRESS:
            registers[vs1] = self.mask_register(operation, pattern)

        self.cases.append((operation, registers))

    def add_gather_pair(self, vl, pattern="random"):
        for scalar in (0, vpr.GATHER_HALF):
            self.add(vpr.GATHER, 0, 3, scalar=scalar, pattern=pattern, vl=vl)

    # OPERATION MIX

    def build(self):
        covered = set()

        # Every operation at every SEW and group size
        for number, op in enumerate(OPERATIONS):
            for sew in range(4):
                lmul = (number + sew) % 4
                vl_class = VL_CLASSES[(number + 2 * sew) % len(VL_CLASSES)]
                if op == vpr.GATHEREI and sew == 0 and lmul == 3:
                    lmul = 2
                self.add(op, sew, lmul, vl_class)
                covered.add((op, vl_class))

        # Remaining vector length classes
        for op in OPERATIONS:
            for vl_class in VL_CLASSES:
                if (op, vl_class) not in covered:
                    sew = self.rng.randrange(4)
                    lmul = self.rng.randrange(3)
                    self.add(op, sew, lmul, vl_class)

        # Slide offsets
        self.add(vpr.SLIDEUP, 3, 0, "full", scalar=0)
        self.add(vpr.SLIDEUP, 0, 1, "full", scalar=1)
        self.add(vpr.SLIDEUP, 1, 2, "full", scalar=5)
        self.add(vpr.SLIDEUP, 2, 3, "middle", scalar=16)
        self.add(vpr.SLIDEUP, 3, 1, "full", scalar=64)
        self.add(vpr.SLIDEUP, 2, 0, "full", scalar=2**64 - 1)
        self.add(vpr.SLIDEDN, 3, 3, "full", scalar=224)
        self.add(vpr.SLIDEDN, 0, 0, "full", scalar=255)
        self.add(vpr.SLIDEDN, 1, 1, "below", scalar=33)
        self.add(vpr.SLIDEDN, 2, 2, "full", scalar=256)
        self.add(vpr.SLIDEDN, 0, 3, "middle", scalar=2**63 + 3)
        self.add(vpr.SLIDEDN, 3, 1, "full", scalar=0)

        # Split SEW-8 gathers
        self.add_gather_pair(2048)
        self.add_gather_pair(700)
        self.add_gather_pair(1500, pattern="same_bank")

        # Indices with upper bits set
        self.add(vpr.GATHER, 2, 0, "full", pattern="upper")
        self.add(vpr.GATHER, 3, 0, "full", pattern="upper")
        self.add(vpr.GATHER, 2, 3, "full", pattern="upper")
        self.add(vpr.GATHER, 3, 3, "middle", pattern="upper")

        # Bank conflict patterns
        for pattern in ("same_bank", "broadcast", "identity", "reverse"):
            self.add(vpr.GATHER, self.rng.randrange(4), self.rng.randrange(1, 3), "full", pattern=pattern)
            self.add(vpr.GATHEREI, self.rng.randrange(1, 4), self.rng.randrange(1, 4), "full", pattern=pattern)

        # Compress masks
        for pattern in ("ones", "zeros", "five", "sparse", "dense"):
            self.add(vpr.COMPRESS, self.rng.randrange(4), self.rng.randrange(4), "full", pattern=pattern)
        self.add(vpr.COMPRESS, 0, 3, "middle", pattern="five")

        # Signed and unsigned extremes
        for op in (vpr.REDSUM, vpr.REDMAX, vpr.REDMAXU, vpr.REDMIN, vpr.REDMINU):
            self.add(op, self.rng.randrange(4), self.rng.randrange(4), "full", pattern="extreme")

        # Random operations
        while len(self.cases) < OPERATION_COUNT:
            op = self.rng.choice(OPERATIONS)
            sew = self.rng.randrange(4)
            lmul = self.rng.randrange(4)
            vl_class = self.rng.choice(VL_CLASSES)
            pattern = self.rng.choice(INDEX_PATTERNS)
            if op == vpr.GATHEREI and sew == 0 and lmul == 3:
                lmul = 2
            if op == vpr.GATHER and sew == 0 and lmul == 3:
                self.add(op, sew, lmul, vl_class, scalar=self.rng.choice([0, vpr.GATHER_HALF]), pattern=pattern)
            else:
                self.add(op, sew, lmul, vl_class, pattern=pattern)


def header(operation, sources, returns):
    word = operation.op
    word |= operation.sew << 4
    word |= operation.lmul << 6
    word |= operation.vl << 8
    word |= operation.vd << 20
    word |= operation.vs1 << 25
    word |= operation.vs2 << 30
    word |= operation.tag << 35
    word |= sources << 41
    word |= returns << 48
    return word


def encode(cases):
    words = [len(cases)]
    for operation, registers in cases:
        sources = vpr.source_beats(operation, registers)
        returns = vpr.return_beats(operation, registers)
        words.append(header(operation, len(sources), len(returns)))
        words.append(operation.scalar)

        # SOURCE BEATS
        for beat in sources:
            words.append(beat.vreg | beat.beat << 5 | beat.ew << 7 | int(beat.index) << 9)
            words.extend(vpr.lane_words(beat.data))

        # RETURN BEATS
        for beat in returns:
            words.append(beat.vreg | beat.beat << 5 | int(beat.scalar) << 7)
            words.append(beat.be)
            words.extend(vpr.lane_words(beat.data))
    return "".join("%016x\n" % word for word in words)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the reference model.")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    generator.build()
    arguments.output.write_text(encode(generator.cases))


if __name__ == "__main__":
    main()
