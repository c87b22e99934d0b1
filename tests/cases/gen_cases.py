"""Workload case files of the testbench, computed with the reference model.

Generates workload_meta.hex, the frame count and the line counts of the refill and register files.
Generates workload_refill.hex, the refill words that load every memory before playback.
Generates workload_regs.hex, the register writes that follow the load and start playback.
Generates workload_grad.hex, the gradient offered (or not) at the intake of every running frame.
Generates workload_wave.hex, the waveform words refilled during playback.
Generates workload_rf.hex, the expected rf_data of every running frame.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import spm_model as spm  # noqa: E402

# Both lane counts play for 28,800 core cycles, so the load and playback
# take the same shares of the workload run.
FRAMES = {4: 600, 8: 1200}
FOLDERS = {4: HERE, 8: os.path.join(HERE, "lanes8")}
GROUP_NUMBER = 0x2B
CONTROL_VALUE = spm.CONTROL_RUN | spm.CONTROL_DITHER

MEMORY_SEED = 0x5A01
REGISTER_SEED = 0x5A02
GRADIENT_SEED = 0x5A03
PLAYBACK_SEED = 0x5A04

# Weight scale of each channel in the chosen group, from saturating to quiet
CHANNEL_SCALES = (None, 32767, 16384, 12000, 8192, 6000, 4096, 2048)


# VALUES

def extreme(rng):
    return rng.choice((-32768, 32767))


def sample(rng, scale=12000):
    pick = rng.random()
    if pick < 0.15:
        return extreme(rng)
    if pick < 0.30:
        return rng.randint(-32768, 32767)
    if pick < 0.35:
        return 0
    return rng.randint(-scale, scale)


def sample_word(rng):
    return spm.pack_pair(sample(rng), sample(rng))


def signed_range(rng, low, high):
    return rng.choice((-1, 1)) * rng.randint(low, high)


# MEMORIES

def build_memories(rng):
    wave = [[sample_word(rng) for _ in range(spm.WAVE_DEPTH)] for _ in range(spm.CHANNELS)]

    weight = [[rng.getrandbits(32) for _ in range(spm.WEIGHT_DEPTH)] for _ in range(spm.BANDS)]
    for band in range(spm.BANDS):
        for channel, scale in enumerate(CHANNEL_SCALES):
            if scale is None:
                pair = (extreme(rng), extreme(rng))
            else:
                pair = (rng.randint(-scale, scale), rng.randint(-scale, scale))
            weight[band][(GROUP_NUMBER << 3) | channel] = spm.pack_pair(*pair)

    geometry = [rng.getrandbits(64) for _ in range(spm.GEOMETRY_DEPTH)]
    for band in range(spm.BANDS):
        axes = [sample(rng, 20000) for _ in range(spm.AXES)]
        geometry[(GROUP_NUMBER << 2) | band] = spm.geometry_word(*axes, rng.getrandbits(16))

    return wave, weight, geometry, spm.sine_table()


def refill_words(wave, weight, geometry, sine):
    words = []
    for channel in range(spm.CHANNELS):
        for address in range(spm.WAVE_DEPTH):
            words.append(spm.refill_word(spm.TARGET_WAVE + channel, address, wave[channel][address]))
    for band in range(spm.BANDS):
        for address in range(spm.WEIGHT_DEPTH):
            words.append(spm.refill_word(spm.TARGET_WEIGHT + band, address, weight[band][address]))
    for address in range(spm.GEOMETRY_DEPTH):
        words.extend(spm.geometry_refill_words(address, geometry[address]))
    for address in range(spm.SINE_DEPTH):
        words.append(spm.refill_word(spm.TARGET_SINE, address, sine[address]))
    return words


# REGISTERS

def build_registers(rng):
    writes = []
    for axis in range(spm.AXES):
        # Fast terms carry the large amplitudes, so the corrections saturate
        # after a step and then decay within a few frames.
        alpha = [
            rng.randint(24000, 60000),
            rng.randint(2000, 8000),
            rng.randint(100, 500),
            rng.randint(0, 65535),
            rng.randint(3000, 12000),
            rng.randint(200, 1500),
        ]
        amp = [
            extreme(rng),
            signed_range(rng, 4000, 8000),
            signed_range(rng, 500, 1500),
            rng.randint(-3000, 3000),
            signed_range(rng, 1000, 4000),
            signed_range(rng, 200, 1000),
        ]
        if axis == 1:
            alpha[0] = 65535
        if axis == 2:
            alpha[2] = 0
        for term in range(spm.TERMS):
            writes.append(spm.register_write(spm.alpha_address(axis, term), alpha[term]))
            writes.append(spm.register_write(spm.amp_address(axis, term), amp[term]))

    writes.append(spm.register_write(spm.FREQ_SCALE, rng.randint(0x0100, 0x3FFF)))
    writes.append(spm.register_write(spm.GROUP, GROUP_NUMBER))
    writes.append(spm.register_write(spm.CONTROL, CONTROL_VALUE))
    return writes


# GRADIENTS

def build_gradients(rng, frames):
    # The first two frames reuse the reset value of the gradient
    lines = [None, None]
    current = (0, 0, 0)

    while len(lines) < frames:
        kind = rng.choice(("hold", "step", "extreme", "flip", "ramp", "random", "ordinary"))
        length = rng.randint(2, 12)
        if kind == "hold":
            lines.extend([None] * length)
        elif kind in ("step", "extreme", "flip"):
            if kind == "step":
                current = tuple(rng.randint(-32768, 32767) for _ in range(spm.AXES))
            elif kind == "extreme":
                current = tuple(extreme(rng) for _ in range(spm.AXES))
            else:
                current = tuple(-32768 if value >= 0 else 32767 for value in current)
            lines.append(current)
            for _ in range(length):
                lines.append(current if rng.random() < 0.3 else None)
        elif kind == "ramp":
            target = tuple(sample(rng, 32767) for _ in range(spm.AXES))
            for step in range(1, length + 1):
                point = tuple(start + (end - start) * step // length for start, end in zip(current, target))
                lines.append(point)
            current = target
        else:
            scale = 32767 if kind == "random" else 6000
            for _ in range(length):
                current = tuple(rng.randint(-scale - 1, scale) for _ in range(spm.AXES))
                lines.append(current)
    return lines[:frames]


def gradient_line(gradient):
    if gradient is None:
        return 0
    return (1 << 48) | spm.pack_gradient(*gradient)


# PLAYBACK

def playback_words(rng, frames):
    words = []
    for frame in range(spm.WAVE_DEPTH, frames):
        for channel in range(spm.CHANNELS):
            words.append(spm.refill_word(spm.TARGET_WAVE + channel, frame % spm.WAVE_DEPTH, sample_word(rng)))
    return words


def run(refill, writes, gradients, wave, lanes, eco=False):
    model = spm.SpmModel(lanes=lanes, eco=eco)
    for word in refill:
        model.refill(word)
    for write in writes:
        model.write_register(write >> 16, write)

    outputs = []
    corrected = 0
    b0_active = 0
    for frame, gradient in enumerate(gradients):
        # Playback words land as late as the pacing rule allows
        if frame >= spm.WAVE_DEPTH:
            first = spm.CHANNELS * (frame - spm.WAVE_DEPTH)
            for word in wave[first:first + spm.CHANNELS]:
                model.refill(word)
        samples = model.run_frame(gradient)
        outputs.append(spm.pack_rf(samples))
        corrected += model.trace["corrected"] != model.trace["gradient"]
        b0_active += model.trace["df_b0"] != 0

    coverage = dict(model.saturations)
    coverage["corrected_frames"] = corrected
    coverage["b0_frames"] = b0_active
    return outputs, coverage


# COVERAGE

def check_coverage(coverage, gradients, outputs):
    frames = len(gradients)
    values = [spm.signed(data >> (16 * half)) for data in outputs for half in range(16)]
    full_scale = sum(value in (-32768, 32767) for value in values)
    held = sum(gradient is None for gradient in gradients)

    needs = {
        "eddy_high": coverage.get("eddy_high", 0) > 0,
        "eddy_low": coverage.get("eddy_low", 0) > 0,
        "lane_high": coverage.get("lane_high", 0) > 0,
        "lane_low": coverage.get("lane_low", 0) > 0,
        "output_high": coverage.get("output_high", 0) > 0,
        "output_low": coverage.get("output_low", 0) > 0,
        "unsaturated outputs": full_scale < len(values) // 2,
        "held gradients": 0 < held < frames // 2,
        "eddy corrections": coverage["corrected_frames"] > frames // 2,
        "B0 term": coverage["b0_frames"] > frames // 2,
        "waveform wrap": frames > spm.WAVE_DEPTH,
    }
    missing = [name for name, met in needs.items() if not met]
    if missing:
        raise SystemExit("workload misses: " + ", ".join(missing))
    return full_scale, len(values), held


# FILES

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the workload case files.")
    parser.add_argument("--lanes", type=int, choices=(4, 8), default=4,
                        help="LANES of the design, which sets the frame count (default: %(default)s)")
    parser.add_argument("--out", help="output folder (default: tests/cases at four lanes, "
                                      "tests/cases/lanes8 at eight)")
    args = parser.parse_args(argv)
    frames = FRAMES[args.lanes]
    out = args.out or FOLDERS[args.lanes]

    wave, weight, geometry, sine = build_memories(random.Random(MEMORY_SEED))
    refill = refill_words(wave, weight, geometry, sine)
    writes = build_registers(random.Random(REGISTER_SEED))
    gradients = build_gradients(random.Random(GRADIENT_SEED), frames)
    playback = playback_words(random.Random(PLAYBACK_SEED), frames)

    outputs, coverage = run(refill, writes, gradients, playback, args.lanes)
    full_scale, total, held = check_coverage(coverage, gradients, outputs)

    # Same workload in the ECO revision and at the other lane count
    other = 4 if args.lanes == 8 else 8
    for lanes, eco in ((args.lanes, True), (other, False)):
        if run(refill, writes, gradients, playback, lanes, eco)[0] != outputs:
            raise SystemExit(f"outputs differ at LANES = {lanes}, ECO = {eco}")

    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "workload_meta.hex"), [frames, len(refill), len(writes)], 8)
    write_hex(os.path.join(out, "workload_refill.hex"), refill, 16)
    write_hex(os.path.join(out, "workload_regs.hex"), writes, 6)
    write_hex(os.path.join(out, "workload_grad.hex"), [gradient_line(g) for g in gradients], 13)
    write_hex(os.path.join(out, "workload_wave.hex"), playback, 16)
    write_hex(os.path.join(out, "workload_rf.hex"), outputs, 64)

    # Read back through the model's own loader
    replayed = [spm.pack_rf(samples) for _, _, samples in spm.replay_workload(out, args.lanes)]
    if replayed != outputs:
        raise SystemExit("the written files do not replay to the same outputs")

    print(f"LANES = {args.lanes}, {frames} frames of {24 * 8 // args.lanes} cycles")
    print(f"{len(refill)} refill words, {len(writes)} register writes, "
          f"{len(playback)} playback words, {held} held gradients")
    print(f"full-scale output values {full_scale} of {total}")
    for name in sorted(coverage):
        print(f"{name} {coverage[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
