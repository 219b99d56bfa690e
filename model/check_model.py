# Hand-computed checks of the reference model and a replay of every stored case

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raycaster_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ["workload", "sphere", "thrash", "faces", "skips", "errors", "frame2", "lostwake", "stall", "codes", "codes_inverse", "replace", "holder"]
failures = []


def expect(name, got, want):
    if got == want:
        print(f"pass  {name}: {got}")
    else:
        print(f"FAIL  {name}: got {got}, expected {want}")
        failures.append(name)


def wall_frame(min_step=0x40):
    """Wall at x = 20 (TSDF 512 per voxel) for y, z 184..215, far-face codes set."""
    volume = np.zeros((256, 256, 256), dtype=np.uint16)
    for x in range(12, 28):
        tsdf = max(-2048, min(2047, (20 - x) * 512))
        volume[184:216, 184:216, x] = ((tsdf & 0xFFF) << 4) | 8
    fine = [0] * model.BRICKS
    coarse = [0] * 64
    fine[model.brick_of(255, 200, 200)] = 15
    coarse[model.coarse_of(255, 200, 200)] = 1
    config = model.Config(min_step=min_step, step_scale=0x1000,
                          fine_skip=[1024 * k for k in range(16)],
                          coarse_skip=[8192 * k for k in range(16)])
    return model.Frame(volume, fine, coarse, config)


# Interpolation rounds half up
expect("lerp(0, 1, 0.5)", model.lerp(0, 1, 16384), 1)
expect("lerp(0, -1, 0.5)", model.lerp(0, -1, 16384), 0)
expect("lerp(-3, 0, 0.5)", model.lerp(-3, 0, 16384), -1)
expect("lerp(10, 13, 0.5)", model.lerp(10, 13, 16384), 12)
expect("lerp(-8192, 8188, 32767)", model.lerp(-8192, 8188, 32767), 8188)

# Step scale truncates toward zero
expect("scale(-3, 0x8000)", model.scale_step(-3, 0x8000), -1)
expect("scale(-1, 0xFFFF)", model.scale_step(-1, 0xFFFF), 0)
expect("scale(5, 0x8000)", model.scale_step(5, 0x8000), 2)

# Refinement quotient
expect("q(1, 0)", model.refine_quotient(1, 0), 1024)
expect("q(8188, 0)", model.refine_quotient(8188, 0), 1024)
expect("q(3, -1)", model.refine_quotient(3, -1), 768)
expect("q(1, -8192)", model.refine_quotient(1, -8192), 0)

# Hit record with f = 0 lands on the sample itself
corners = [4 * 100, 4 * 100, 4 * 100, 4 * 100, 0, 0, 0, 0]
record = model.unpack_record(model.hit_record(5, 1000, 64, 400, 0, corners, (0, 0, 0), [3] * 8))
expect("f = 0 distance", record["distance"], 1000 << 3)
expect("f = 0 gradient", record["gradient"], (0, 0, -400))

# Exit test on 17 bits at t = 511.99
frame = wall_frame(min_step=1)
ray = model.Ray((0, 0, 0), (0, 0, 0), 0xFFFF, 0xFFFF, 7)
samples = []
expect("t = 65535 plus 1", model.trace(frame, ray, samples), model.pack_record(7, model.STATUS_MISS))
expect("samples at t = 65535", len(samples), 1)
frame = wall_frame(min_step=64)
ray = model.Ray((0, 0, 0), (0, 0, 0), 0xFFFF - 64, 0xFFFF, 8)
samples = []
model.trace(frame, ray, samples)
expect("t_new equal to t_exit continues", [s.t for s in samples], [0xFFFF - 64, 0xFFFF])
ray = model.Ray((255 << 15, 200 << 15, 200 << 15), (0, 0, 0), 65000, 0xFFFF, 9)
samples = []
model.trace(frame, ray, samples)
expect("skip past 511.99", [(s.kind, s.t, s.step) for s in samples], [("skip", 65000, 8192)])

# Ray starting just outside the low x face
frame = wall_frame()
ray = model.Ray((-10 << 15, 200 << 15, 200 << 15), (0x3FFF, 0, 0), 10 * 128, 0xFFFF, 11)
samples = []
record = model.unpack_record(model.trace(frame, ray, samples))
expect("outside sample is invalid", (samples[0].kind, samples[0].t), ("invalid", 1280))
expect("second sample", samples[1].t, 1344)
expect("status", record["status"], model.STATUS_HIT)
expect("distance near x = 20", abs(record["distance"] - 30 * 1024) <= 8, True)
expect("gradient", record["gradient"][1:], (0, 0))
expect("weight", record["weight"], 8)

# Stored cases decode from their files and reproduce their records
for name in CASES:
    directory = os.path.join(ROOT, "tests", "cases", name)
    try:
        frame, rays = model.load_case(directory)
        stored = model.read_list(os.path.join(directory, "expected.hex"), 96)
    except (OSError, ValueError) as error:
        print(f"FAIL  case {name}: {error}")
        failures.append(name)
        continue
    records = [model.trace(frame, ray) for ray in rays]
    mismatches = sum(1 for a, b in zip(records, stored) if a != b) + abs(len(records) - len(stored))
    expect(f"case {name} ({len(rays)} rays) mismatches", mismatches, 0)

if failures:
    print(f"CHECK FAIL: {len(failures)} mismatches")
    sys.exit(1)
print("CHECK PASS")
