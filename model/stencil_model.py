# Stencil unit reference model

from dataclasses import dataclass, field

LANES = 4
SAMPLES = 16
TILE_WORDS = 16
TILE_BEATS = 8
DRAW_SLOTS = 8

# Compare functions and stencil operations
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP = range(8)

# Register map
REG_COMMIT = 0x080
REG_FLUSH = 0x084
REG_STATUS = 0x088
OPS_MASK = 0x7777
REF_MASK = 0xFFFFFF
OPS_RESET = 0x0007
REF_RESET = 0xFFFF00


def state_ops_address(slot, face):
    return 0x10 * slot + 0x8 * face


def state_ref_address(slot, face):
    return 0x10 * slot + 0x8 * face + 4


def l2_address(tile_x, tile_y, beat):
    return (tile_y << 15) | (tile_x << 3) | beat


def l2_initial_beat(address):
    """Contents of an L2 beat before the unit first writes it.

    Byte k of the beat at 27-bit address a is ((a * 2654435761 mod 2**32) >> 16)
    plus 53 * k, modulo 256. The testbench's L2 computes the same function.
    """
    hashed = (address * 2654435761) & 0xFFFFFFFF
    base = (hashed >> 16) & 0xFF
    value = 0
    for k in range(32):
        value |= ((base + 53 * k) & 0xFF) << (8 * k)
    return value


def beat_fingerprint(value):
    """32-bit FNV-1a over the eight 32-bit words of a beat, word 0 first.

    The testbench computes the same function to compare the L2 with the model.
    """
    fingerprint = 0x811C9DC5
    for j in range(8):
        fingerprint = ((fingerprint ^ ((value >> (32 * j)) & 0xFFFFFFFF)) * 0x01000193) & 0xFFFFFFFF
    return fingerprint


def compare(function, left, right):
    return [False, left < right, left == right, left <= right,
            left > right, left != right, left >= right, True][function]


def operate(op, stored, ref):
    return [stored, 0, ref, min(stored + 1, 255), max(stored - 1, 0),
            (~stored) & 0xFF, (stored + 1) & 0xFF, (stored - 1) & 0xFF][op]


@dataclass
class Face:
    function: int = ALWAYS
    sfail: int = KEEP
    zfail: int = KEEP
    zpass: int = KEEP
    ref: int = 0
    read_mask: int = 0xFF
    write_mask: int = 0xFF

    @classmethod
    def from_registers(cls, ops, ref):
        return cls(ops & 7, (ops >> 4) & 7, (ops >> 8) & 7, (ops >> 12) & 7,
                   ref & 0xFF, (ref >> 8) & 0xFF, (ref >> 16) & 0xFF)

    def registers(self):
        ops = self.function | self.sfail << 4 | self.zfail << 8 | self.zpass << 12
        ref = self.ref | self.read_mask << 8 | self.write_mask << 16
        return ops, ref


@dataclass
class Quad:
    tile_x: int
    tile_y: int
    quad: int
    cov: int = 0xFFFF
    zpass: int = 0xFFFF
    back: int = 0
    slot: int = 0
    ref_sel: int = 0
    ref: list = field(default_factory=lambda: [0] * SAMPLES)

    @property
    def tile(self):
        return (self.tile_x, self.tile_y)

    @property
    def pipe(self):
        return (self.tile_y & 1) << 1 | (self.tile_x & 1)

    @property
    def cache_slot(self):
        return ((self.tile_y >> 1) & 7) << 3 | ((self.tile_x >> 1) & 7)

    @property
    def bank(self):
        return ((self.quad >> 2) & 1) << 1 | (self.quad & 1)

    def fields(self):
        """Bits [64:0] of the quad payload, in the shared package's layout."""
        return (self.tile_x | self.tile_y << 12 | self.quad << 24 | self.cov << 28
                | self.zpass << 44 | self.back << 60 | self.slot << 61
                | self.ref_sel << 64)

    def ref_bits(self):
        value = 0
        for i, byte in enumerate(self.ref):
            value |= (byte & 0xFF) << (8 * i)
        return value


class ModelError(Exception):
    pass


class StencilModel:
    """Applies rows, register accesses, flushes and resets in acceptance order."""

    def __init__(self):
        self.memory = {}
        self.touched = set()
        self.dirty = set()
        self.flushing = set()
        self.unknown = set()
        self.reset_state()

    def reset_state(self):
        self.staging_ops = [[OPS_RESET, OPS_RESET] for _ in range(DRAW_SLOTS)]
        self.staging_ref = [[REF_RESET, REF_RESET] for _ in range(DRAW_SLOTS)]
        self.staging_unknown = set()
        self.faces = [[Face(), Face()] for _ in range(DRAW_SLOTS)]
        self.uncertain_slots = set()

    # Memory
    def tile_words(self, tile):
        if tile in self.unknown:
            raise ModelError(f"tile {tile} was lost in a core reset")
        if tile not in self.memory:
            words = []
            for beat in range(TILE_BEATS):
                value = l2_initial_beat(l2_address(tile[0], tile[1], beat))
                for half in range(2):
                    word = (value >> (128 * half)) & ((1 << 128) - 1)
                    words.append([(word >> (8 * i)) & 0xFF for i in range(SAMPLES)])
            self.memory[tile] = words
        return self.memory[tile]

    def tile_beats(self, tile):
        words = self.tile_words(tile)
        beats = []
        for beat in range(TILE_BEATS):
            value = 0
            for half in range(2):
                for i, byte in enumerate(words[2 * beat + half]):
                    value |= byte << (128 * half + 8 * i)
            beats.append(value)
        return beats

    def sample(self, tile, quad, index):
        return self.tile_words(tile)[quad][index]

    # Quads
    def apply_quad(self, quad):
        if quad.slot in self.uncertain_slots:
            raise ModelError(f"slot {quad.slot} is used while its COMMIT is unplaced")
        face = self.faces[quad.slot][quad.back]
        words = self.tile_words(quad.tile)
        word = words[quad.quad]
        coverage = 0
        for i in range(SAMPLES):
            if not (quad.cov >> i) & 1:
                continue
            stored = word[i]
            ref = quad.ref[i] if quad.ref_sel else face.ref
            passed = compare(face.function, ref & face.read_mask, stored & face.read_mask)
            depth = (quad.zpass >> i) & 1
            if not passed:
                op = face.sfail
            elif not depth:
                op = face.zfail
            else:
                op = face.zpass
            result = operate(op, stored, ref)
            word[i] = (stored & ~face.write_mask & 0xFF) | (result & face.write_mask)
            if passed and depth:
                coverage |= 1 << i
        self.touched.add(quad.tile)
        self.dirty.add(quad.tile)
        return coverage

    def apply_row(self, lanes):
        """lanes: four entries, a Quad or None. Returns coverage per lane."""
        return [self.apply_quad(q) if q is not None else 0 for q in lanes]

    # Register port
    def register_write(self, address, data):
        if address < 0x80 and address % 4 == 0:
            slot, face, half = address >> 4, (address >> 3) & 1, (address >> 2) & 1
            if half:
                self.staging_ref[slot][face] = data & REF_MASK
            else:
                self.staging_ops[slot][face] = data & OPS_MASK
            self.staging_unknown.discard((slot, face, half))
        elif address == REG_COMMIT:
            self.commit(data & 7)
        elif address == REG_FLUSH:
            self.flush()

    def register_read(self, address):
        """Expected read data, or None where the value depends on timing."""
        if address < 0x80 and address % 4 == 0:
            slot, face, half = address >> 4, (address >> 3) & 1, (address >> 2) & 1
            if (slot, face, half) in self.staging_unknown:
                return None
            return self.staging_ref[slot][face] if half else self.staging_ops[slot][face]
        if address == REG_STATUS:
            return None
        return 0

    def register_lost(self, address):
        """A write cut by a register reset may or may not have been performed."""
        if address < 0x80 and address % 4 == 0:
            self.staging_unknown.add((address >> 4, (address >> 3) & 1, (address >> 2) & 1))

    def commit(self, slot, placed=True):
        for face in range(2):
            if (slot, face, 0) in self.staging_unknown or (slot, face, 1) in self.staging_unknown:
                raise ModelError(f"COMMIT of slot {slot} carries an unknown STATE value")
            self.faces[slot][face] = Face.from_registers(self.staging_ops[slot][face],
                                                         self.staging_ref[slot][face])
        if not placed:
            self.uncertain_slots.add(slot)

    def settle(self):
        """Every register access so far has been acknowledged."""
        self.uncertain_slots.clear()

    def flush(self):
        self.flushing |= self.dirty
        self.dirty = set()

    def idle(self):
        """STATUS has shown the unit idle with no flush busy."""
        self.flushing = set()

    def core_reset(self, written=None):
        """Tiles with updates not yet written back are lost.

        written maps a tile to a copy of its words as the L2 holds them, for a
        tile that was not written back since its last flush. Such a tile reads
        back as that copy instead of becoming unknown.
        """
        written = written or {}
        lost = self.dirty | self.flushing
        for tile in lost:
            self.memory.pop(tile, None)
            if tile in written:
                self.memory[tile] = written[tile]
            else:
                self.unknown.add(tile)
        self.dirty = set()
        self.flushing = set()
        self.reset_state()

    def known_tiles(self):
        return sorted(t for t in self.touched if t not in self.unknown)


def _self_check():
    model = StencilModel()
    assert model.register_read(state_ops_address(3, 1)) == OPS_RESET
    assert model.register_read(state_ref_address(7, 0)) == REF_RESET
    assert model.register_read(0x8C) == 0

    # Check an increment and a read-back
    model.register_write(state_ops_address(0, 0), ALWAYS | INCR_WRAP << 12)
    model.register_write(state_ref_address(0, 0), 0x00FF_FF05)
    model.register_write(REG_COMMIT, 0)
    quad = Quad(1, 2, 5, cov=0x0001)
    before = model.sample((1, 2), 5, 0)
    assert model.apply_quad(quad) == 1
    assert model.sample((1, 2), 5, 0) == (before + 1) & 0xFF

    # Check a masked EQUAL test
    model.register_write(state_ops_address(1, 0), EQUAL | REPLACE << 4 | ZERO << 12)
    model.register_write(state_ref_address(1, 0), 0x0F_F0_AB)
    model.register_write(REG_COMMIT, 1)
    model.memory[(1, 2)][6][3] = 0xA7
    coverage = model.apply_quad(Quad(1, 2, 6, cov=0x0008, slot=1))
    assert coverage == 0x0008
    assert model.sample((1, 2), 6, 3) == 0xA0
    model.memory[(1, 2)][6][3] = 0x97
    coverage = model.apply_quad(Quad(1, 2, 6, cov=0x0008, slot=1))
    assert coverage == 0
    assert model.sample((1, 2), 6, 3) == 0x9B

    # Check the beat layout
    assert l2_initial_beat(0) & 0xFF == 0
    assert (l2_initial_beat(0) >> 8) & 0xFF == 53
    assert beat_fingerprint(0) == 0x9BE17165
    print("stencil_model: self-check passed")


if __name__ == "__main__":
    _self_check()
