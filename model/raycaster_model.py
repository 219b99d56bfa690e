# Bit-exact reference model of the raycaster records

import os
from dataclasses import dataclass, field

import numpy as np

SIDE = 256
BRICKS = 32768
TSDF_LIMIT = 2047

STATUS_HIT = 0
STATUS_MISS = 1
STATUS_FILL_ERROR = 2

PYRAMID_FINE_BEATS = 1024
PYRAMID_COARSE_OFFSET = 16384

REG_VOLUME_BASE_LO = 0x008
REG_VOLUME_BASE_HI = 0x00C
REG_PYRAMID_BASE_LO = 0x010
REG_PYRAMID_BASE_HI = 0x014
REG_MIN_STEP = 0x018
REG_STEP_SCALE = 0x01C
REG_FINE_SKIP = 0x040
REG_COARSE_SKIP = 0x080


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lerp(a, b, w):
    return a + (((b - a) * w + 16384) >> 15)


def scale_step(f, step_scale):
    product = f * step_scale
    if product < 0:
        return -((-product) >> 16)
    return product >> 16


def refine_quotient(f_prev, f):
    return (f_prev * 1024) // (f_prev - f)


def brick_of(x, y, z):
    return ((z >> 3) << 10) | ((y >> 3) << 5) | (x >> 3)


def coarse_of(x, y, z):
    return ((z >> 6) << 4) | ((y >> 6) << 2) | (x >> 6)


def in_volume(x, y, z):
    return 0 <= x < SIDE and 0 <= y < SIDE and 0 <= z < SIDE


# Ray payload

@dataclass
class Ray:
    origin: tuple
    direction: tuple
    t_entry: int
    t_exit: int
    pixel: int

    def pack(self):
        word = 0
        for axis in range(3):
            word |= (self.origin[axis] & 0xFFFFFF) << (24 * axis)
            word |= (self.direction[axis] & 0x7FFF) << (72 + 15 * axis)
        word |= (self.t_entry & 0xFFFF) << 117
        word |= (self.t_exit & 0xFFFF) << 133
        word |= (self.pixel & 0x7FFFFF) << 149
        return word

    @classmethod
    def unpack(cls, word):
        origin = tuple(signed(word >> (24 * axis), 24) for axis in range(3))
        direction = tuple(signed(word >> (72 + 15 * axis), 15) for axis in range(3))
        return cls(origin, direction, (word >> 117) & 0xFFFF, (word >> 133) & 0xFFFF,
                   (word >> 149) & 0x7FFFFF)

    def check(self):
        for value in self.origin:
            assert -(1 << 23) <= value < (1 << 23), "origin outside signed 9.15"
        for value in self.direction:
            assert -(1 << 14) <= value < (1 << 14), "direction outside signed 1.14"
        assert 0 <= self.t_entry <= 0xFFFF and 0 <= self.t_exit <= 0xFFFF
        assert 0 <= self.pixel < (1 << 23)


def pack_record(pixel, status, distance=0, gradient=(0, 0, 0), weight=0):
    word = pixel | (status << 23) | (distance << 25)
    for axis in range(3):
        word |= (gradient[axis] & 0xFFFF) << (44 + 16 * axis)
    return word | (weight << 92)


def unpack_record(word):
    return {
        "pixel": word & 0x7FFFFF,
        "status": (word >> 23) & 3,
        "distance": (word >> 25) & 0x7FFFF,
        "gradient": tuple(signed(word >> (44 + 16 * axis), 16) for axis in range(3)),
        "weight": (word >> 92) & 0xF,
    }


# Frame contents

@dataclass
class Config:
    min_step: int = 0x0040
    step_scale: int = 0x1000
    fine_skip: list = field(default_factory=lambda: [0] * 16)
    coarse_skip: list = field(default_factory=lambda: [0] * 16)
    volume_base: int = 0
    pyramid_base: int = 0x0200_0000

    def register_writes(self):
        writes = [
            (REG_VOLUME_BASE_LO, self.volume_base & 0xFFFFFC00),
            (REG_VOLUME_BASE_HI, (self.volume_base >> 32) & 0xFF),
            (REG_PYRAMID_BASE_LO, self.pyramid_base & 0xFFFFFC00),
            (REG_PYRAMID_BASE_HI, (self.pyramid_base >> 32) & 0xFF),
            (REG_MIN_STEP, self.min_step),
            (REG_STEP_SCALE, self.step_scale),
        ]
        writes += [(REG_FINE_SKIP + 4 * i, self.fine_skip[i]) for i in range(16)]
        writes += [(REG_COARSE_SKIP + 4 * i, self.coarse_skip[i]) for i in range(16)]
        return writes

    @classmethod
    def from_writes(cls, writes):
        registers = {}
        for offset, value in writes:
            registers[offset & 0xFFC] = value & 0xFFFFFFFF
        config = cls()
        config.volume_base = ((registers.get(REG_VOLUME_BASE_HI, 0) & 0xFF) << 32) | (
            registers.get(REG_VOLUME_BASE_LO, 0) & 0xFFFFFC00)
        config.pyramid_base = ((registers.get(REG_PYRAMID_BASE_HI, 0) & 0xFF) << 32) | (
            registers.get(REG_PYRAMID_BASE_LO, 0) & 0xFFFFFC00)
        config.min_step = registers.get(REG_MIN_STEP, 0x0040) & 0xFFFF
        config.step_scale = registers.get(REG_STEP_SCALE, 0x1000) & 0xFFFF
        config.fine_skip = [registers.get(REG_FINE_SKIP + 4 * i, 0) & 0xFFFF for i in range(16)]
        config.coarse_skip = [registers.get(REG_COARSE_SKIP + 4 * i, 0) & 0xFFFF for i in range(16)]
        return config


class Frame:
    """Volume, pyramid, configuration and error beats as the block sees them.

    volume is a uint16 array indexed [z, y, x]. fine holds 32768 brick codes and
    coarse 64 region codes, both as written to memory. error_beats are beat indices
    (byte address >> 4) answered with an error response.
    """

    def __init__(self, volume, fine, coarse, config, error_beats=()):
        self.volume = volume
        self.config = config
        self.error_beats = set(error_beats)

        # Pyramid beats with an error load as code 0
        self.fine = [int(code) & 0xF for code in fine]
        self.coarse = [int(code) & 0xF for code in coarse]
        fine_beat = config.pyramid_base >> 4
        coarse_beat = (config.pyramid_base + PYRAMID_COARSE_OFFSET) >> 4
        for beat in self.error_beats:
            if fine_beat <= beat < fine_beat + PYRAMID_FINE_BEATS:
                first = 32 * (beat - fine_beat)
                self.fine[first:first + 32] = [0] * 32
            if coarse_beat <= beat < coarse_beat + 2:
                first = 32 * (beat - coarse_beat)
                self.coarse[first:first + 32] = [0] * 32

        # Bricks with an error beat in their fill
        volume_beat = config.volume_base >> 4
        self.error_bricks = set()
        for beat in self.error_beats:
            brick = (beat - volume_beat) >> 6
            if 0 <= brick < BRICKS:
                self.error_bricks.add(brick)

    def voxel(self, x, y, z):
        return int(self.volume[z, y, x])


# March

@dataclass
class Sample:
    t: int
    kind: str
    step: int
    f: int = 0


def trace(frame, ray, samples=None):
    """Return the 96-bit record of one ray. samples, if a list, receives every sample."""
    config = frame.config
    t = ray.t_entry
    prev_pos = False
    f_prev = 0
    step_prev = 0

    while True:
        position = [ray.origin[a] + ((t * ray.direction[a]) >> 6) for a in range(3)]
        base = [p >> 15 for p in position]
        frac = [p & 0x7FFF for p in position]
        vx, vy, vz = base

        # Pyramid codes, forced to 0 outside the volume
        coarse = fine = 0
        if in_volume(vx, vy, vz):
            coarse = frame.coarse[coarse_of(vx, vy, vz)]
            fine = frame.fine[brick_of(vx, vy, vz)]

        f = 0
        if coarse or fine:
            kind = "skip"
            step = config.coarse_skip[coarse] if coarse else config.fine_skip[fine]
        else:
            corners = []
            weights = []
            valid = True
            error = False
            for k in range(8):
                x = vx + (k & 1)
                y = vy + ((k >> 1) & 1)
                z = vz + (k >> 2)
                if not in_volume(x, y, z):
                    valid = False
                    corners.append(0)
                    weights.append(0)
                    continue
                if brick_of(x, y, z) in frame.error_bricks:
                    error = True
                word = frame.voxel(x, y, z)
                corners.append(4 * signed(word >> 4, 12))
                weights.append(word & 0xF)
                if word & 0xF == 0:
                    valid = False

            if error:
                if samples is not None:
                    samples.append(Sample(t, "error", 0))
                return pack_record(ray.pixel, STATUS_FILL_ERROR)

            if not valid:
                kind = "invalid"
                step = config.min_step
            else:
                f = interpolate(corners, frac)
                if prev_pos and f <= 0:
                    if samples is not None:
                        samples.append(Sample(t, "hit", 0, f))
                    return hit_record(ray.pixel, t, step_prev, f_prev, f, corners, frac, weights)
                if f > 0:
                    kind = "positive"
                    step = max(scale_step(f, config.step_scale), config.min_step)
                else:
                    kind = "negative"
                    step = config.min_step

        if step == 0:
            step = 1
        if kind == "positive":
            prev_pos = True
            f_prev = f
        else:
            prev_pos = False
        step_prev = step
        if samples is not None:
            samples.append(Sample(t, kind, step, f))

        # Exit test on the unwrapped 17-bit distance
        t_new = t + step
        if t_new > ray.t_exit:
            return pack_record(ray.pixel, STATUS_MISS)
        t = t_new


def interpolate(corners, frac):
    wx, wy, wz = frac
    level1 = [lerp(corners[4 * dz + 2 * dy], corners[4 * dz + 2 * dy + 1], wx)
              for dz in range(2) for dy in range(2)]
    level2 = [lerp(level1[2 * dz], level1[2 * dz + 1], wy) for dz in range(2)]
    return lerp(level2[0], level2[1], wz)


def gradient(corners, frac):
    wx, wy, wz = frac

    def c(dz, dy, dx):
        return corners[4 * dz + 2 * dy + dx]

    d = [[c(dz, dy, 1) - c(dz, dy, 0) for dy in range(2)] for dz in range(2)]
    e = [[c(dz, 1, dx) - c(dz, 0, dx) for dx in range(2)] for dz in range(2)]
    g = [[c(1, dy, dx) - c(0, dy, dx) for dx in range(2)] for dy in range(2)]
    gx = lerp(lerp(d[0][0], d[0][1], wy), lerp(d[1][0], d[1][1], wy), wz)
    gy = lerp(lerp(e[0][0], e[0][1], wx), lerp(e[1][0], e[1][1], wx), wz)
    gz = lerp(lerp(g[0][0], g[0][1], wx), lerp(g[1][0], g[1][1], wx), wy)
    return gx, gy, gz


def hit_record(pixel, t, step_prev, f_prev, f, corners, frac, weights):
    q = refine_quotient(f_prev, f)
    distance = ((t - step_prev) << 3) + ((step_prev * q) >> 7)
    return pack_record(pixel, STATUS_HIT, distance, gradient(corners, frac), min(weights))


# Case files

def read_hex(path):
    """Words of a $readmemh file as (address, value) pairs."""
    words = []
    address = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            for token in text.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                else:
                    try:
                        words.append((address, int(token, 16)))
                    except ValueError:
                        raise ValueError(f"{path}:{number}: cannot parse {token!r}")
                    address += 1
    return words


def read_list(path, width):
    """Words up to the all-ones end marker. A file without the marker is an error."""
    end = (1 << width) - 1
    values = []
    for _, value in read_hex(path):
        if value == end:
            return values
        values.append(value)
    raise ValueError(f"{path}: no end marker")


def load_case(directory, error_beats=None):
    """Frame and rays of a case directory, decoded from its memory image."""
    writes = read_list(os.path.join(directory, "config.hex"), 32)
    if len(writes) % 2:
        raise ValueError(f"{directory}/config.hex: odd number of words")
    config = Config.from_writes(list(zip(writes[0::2], writes[1::2])))

    memory = dict(read_hex(os.path.join(directory, "memory.hex")))
    if error_beats is None:
        error_beats = []
        errors_path = os.path.join(directory, "errors.hex")
        if os.path.exists(errors_path):
            error_beats = read_list(errors_path, 32)

    # Volume from bricks, byte 2*(8*cell + parity) of brick b
    volume = np.zeros((SIDE, SIDE, SIDE), dtype=np.uint16)
    volume_beat = config.volume_base >> 4
    touched = {(beat - volume_beat) >> 6 for beat in memory
               if 0 <= beat - volume_beat < 64 * BRICKS}
    for brick in touched:
        bx, by, bz = brick & 31, (brick >> 5) & 31, brick >> 10
        for cell in range(64):
            beat = memory.get(volume_beat + 64 * brick + cell, 0)
            cx, cy, cz = cell & 3, (cell >> 2) & 3, cell >> 4
            for parity in range(8):
                x = 8 * bx + 2 * cx + (parity & 1)
                y = 8 * by + 2 * cy + ((parity >> 1) & 1)
                z = 8 * bz + 2 * cz + (parity >> 2)
                volume[z, y, x] = (beat >> (16 * parity)) & 0xFFFF

    # Pyramid nibbles, code n at bits 4n of the level's little-endian image
    fine_beat = config.pyramid_base >> 4
    fine = []
    for beat in range(PYRAMID_FINE_BEATS):
        word = memory.get(fine_beat + beat, 0)
        fine += [(word >> (4 * i)) & 0xF for i in range(32)]
    coarse_beat = (config.pyramid_base + PYRAMID_COARSE_OFFSET) >> 4
    coarse = []
    for beat in range(2):
        word = memory.get(coarse_beat + beat, 0)
        coarse += [(word >> (4 * i)) & 0xF for i in range(32)]

    rays = [Ray.unpack(word) for word in read_list(os.path.join(directory, "rays.hex"), 172)]
    return Frame(volume, fine, coarse, config, error_beats), rays


# Sample trace of one ray of a stored case

def main(argv):
    if len(argv) != 3:
        print("usage: raycaster_model.py CASE_DIRECTORY PIXEL_ID_HEX")
        return 2
    frame, rays = load_case(argv[1])
    pixel = int(argv[2], 16)
    matches = [ray for ray in rays if ray.pixel == pixel]
    if not matches:
        print(f"no ray with pixel ID {pixel:06x}")
        return 1
    ray = matches[0]
    print(ray)
    samples = []
    record = trace(frame, ray, samples)
    for sample in samples:
        position = [(ray.origin[a] + ((sample.t * ray.direction[a]) >> 6)) / 32768 for a in range(3)]
        print(f"t {sample.t:5d}  {sample.kind:8s} step {sample.step:5d}  f {sample.f:6d}  "
              f"at ({position[0]:.4f}, {position[1]:.4f}, {position[2]:.4f})")
    print(f"record {record:024x} {unpack_record(record)}")
    return 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv))
