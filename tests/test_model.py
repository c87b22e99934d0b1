import importlib.util
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import spm_model as spm  # noqa: E402


# MODEL SET-UP

def loaded_model(eco=False):
    model = spm.SpmModel(eco=eco)
    for address, word in enumerate(spm.sine_table()):
        model.refill(spm.refill_word(spm.TARGET_SINE, address, word))
    return model


def set_geometry(model, group, band, x, y, z, p0):
    word = spm.geometry_word(x, y, z, p0)
    for refill in spm.geometry_refill_words((group << 2) | band, word):
        model.refill(refill)


def start(model, freq_scale=0, dither=False):
    model.write_register(spm.FREQ_SCALE, freq_scale)
    control = spm.CONTROL_RUN | (spm.CONTROL_DITHER if dither else 0)
    model.write_register(spm.CONTROL, control)


# LFSR

def test_lfsr_period_is_maximal():
    state = spm.lfsr_step(1)
    steps = 1
    while state != 1 and steps < 1 << 22:
        state = spm.lfsr_step(state)
        steps += 1
    assert steps == (1 << 22) - 1


def test_lfsr_steps_once_per_band():
    model = loaded_model()
    start(model, dither=True)
    model.run_frame()
    assert model.trace["dither"] == (1, 2, 4, 8)
    assert model.lfsr == 16


# QUADRANT FOLD

def test_quadrant_fold_at_boundaries():
    model = loaded_model()
    for quadrant in range(4):
        boundary = quadrant << 30
        for t in (boundary, (boundary - 1) & spm.MASK32, boundary + (1 << 22)):
            angle = ((t >> 22) + 0.5) * math.pi / 512
            p_i, p_q = model.phasor(t, 0)
            assert abs(p_i - 32768 * math.cos(angle)) <= 1, (hex(t), p_i)
            assert abs(p_q - 32768 * math.sin(angle)) <= 1, (hex(t), p_q)


def test_fold_negates_in_16_bits():
    assert spm.fold(1, -32768, 5) == (-32768, 5)
    assert spm.fold(2, -32768, -32768) == (-32768, -32768)
    assert spm.fold(3, 7, -32768) == (7, -32768)


# PHASE ACCUMULATOR

def test_accumulator_wraps_at_32_bits():
    model = loaded_model()
    set_geometry(model, 0, 0, 32767, 0, 0, 0xFFF0)
    set_geometry(model, 0, 1, -32768, 0, 0, 0x0010)
    start(model, freq_scale=0xFFFF)

    step = (32767 * 32767 * 0xFFFF) >> 16
    back = (-32768 * 32767 * 0xFFFF) >> 16
    model.run_frame((32767, 0, 0))
    for frame in range(1, 12):
        model.run_frame()
        assert model.phase[0] == (0xFFF00000 + frame * step) % (1 << 32)
        assert model.phase[1] == (0x00100000 + frame * back) % (1 << 32)


# EDDY-CURRENT MODEL

def test_eddy_state_rounds_down_and_corrections_saturate():
    model = loaded_model()
    model.write_register(spm.alpha_address(0, 0), 0x8000)
    model.write_register(spm.alpha_address(1, 0), 0x8000)
    start(model)

    # Halving toward the target stops one short going up, but not going down
    model.run_frame((256, -256, 0))
    for _ in range(20):
        model.run_frame()
    assert model.state[0][0] == 65535
    assert model.state[1][0] == -65536

    model.write_register(spm.amp_address(0, 0), 32767)
    model.write_register(spm.amp_address(1, 0), 32767)
    model.run_frame((32767, -32768, 0))
    assert model.trace["corrected"][:2] == (32767, -32768)
    assert model.saturations["eddy_high"] == 1
    assert model.saturations["eddy_low"] == 1


# LANE SATURATION

def test_lane_saturation():
    model = loaded_model()
    waves = [(32767, 0), (-32768, 0), (32767, -32768), (1000, 0)]
    for channel, pair in enumerate(waves):
        model.refill(spm.refill_word(channel, 0, spm.pack_pair(*pair)))
    for band in range(spm.BANDS):
        for channel in (0, 1):
            model.refill(spm.refill_word(spm.TARGET_WEIGHT + band, channel, spm.pack_pair(32767, 0)))
    for channel in (2, 3):
        model.refill(spm.refill_word(spm.TARGET_WEIGHT, channel, spm.pack_pair(32767, 0)))
    start(model)

    # Phase 0 without dither gives the phasor (32767, 101) in every band
    samples = model.run_frame()
    assert model.trace["phasor"] == ((32767, 101),) * 4
    assert samples[0][0] == 32767
    assert samples[1][0] == -32768

    # The first rounding clamps 32867 to 32767 before the weight
    assert samples[2][0] == ((32767 * 32767 + (1 << 14)) >> 15)

    # An ordinary value passes both roundings unclamped
    r_i = (1000 * 32767 + (1 << 14)) >> 15
    assert samples[3][0] == (r_i * 32767 + (1 << 14)) >> 15


# REFILL ENCODING

def test_geometry_staging():
    model = spm.SpmModel()
    model.refill(spm.refill_word(spm.TARGET_GEOMETRY_LOW, 0x55, 0x33334444))
    assert model.geometry[0x55] == 0
    model.refill(spm.refill_word(spm.TARGET_GEOMETRY_HIGH, 0x1A3, 0x11112222))
    assert model.geometry[0xA3] == 0x1111222233334444

    # A new low half stays staged until the next high half
    model.refill(spm.refill_word(spm.TARGET_GEOMETRY_LOW, 0, 0x77778888))
    assert model.geometry[0xA3] == 0x1111222233334444
    model.refill(spm.refill_word(spm.TARGET_GEOMETRY_HIGH, 0x10, 0x55556666))
    model.refill(spm.refill_word(spm.TARGET_GEOMETRY_HIGH, 0x11, 0x9999AAAA))
    assert model.geometry[0x10] == 0x5555666677778888
    assert model.geometry[0x11] == 0x9999AAAA77778888

    # Both geometry targets read the whole word through MEM_SELECT
    model.write_register(spm.MEM_SELECT, (spm.TARGET_GEOMETRY_LOW << 9) | 0xA3)
    words = [model.read_register(spm.MEM_DATA0 + index) for index in range(4)]
    assert words == [0x4444, 0x3333, 0x2222, 0x1111]


# GROUP SWITCH

def test_group_switch_and_eco_wait():
    for eco, switch_frame in ((False, 3), (True, 512)):
        model = loaded_model(eco=eco)
        set_geometry(model, 0, 0, 0, 0, 0, 0x1000)
        set_geometry(model, 5, 0, 0, 0, 0, 0x2000)
        start(model)
        for frame in range(600):
            model.run_frame(group=5 if frame == 3 else None)
            expected = 5 if frame >= switch_frame else 0
            assert model.trace["group"] == expected, (eco, frame)
            assert model.trace["reload"] == (frame in (0, switch_frame))
        assert model.phase[0] == 0x20000000
        assert model.read_register(spm.SWITCH_FRAME) == switch_frame
        assert model.read_register(spm.FRAME_COUNT) == 600


def test_eco_pending_bit_and_restart():
    model = loaded_model(eco=True)
    start(model)
    for frame in range(700):
        model.run_frame()
    assert model.read_register(spm.GROUP) == 0
    model.write_register(spm.CONTROL, 0)
    model.run_frame()
    model.write_register(spm.GROUP, 3)
    assert model.read_register(spm.GROUP) == 3 | spm.SWITCH_PENDING
    for frame in range(3):
        model.run_frame()
        assert model.read_register(spm.GROUP) == 3 | spm.SWITCH_PENDING
    start(model)
    model.run_frame()
    assert model.trace["group"] == 3 and model.trace["reload"]
    assert model.read_register(spm.GROUP) == 3
    assert model.read_register(spm.SWITCH_FRAME) == 0
    for frame in range(1, 1100):
        model.run_frame()
        assert not model.trace["reload"], frame
    assert model.read_register(spm.SWITCH_FRAME) == 0


def test_eco_second_write_and_core_reset():
    model = loaded_model(eco=True)
    start(model)
    model.run_frame()
    model.write_register(spm.GROUP, 4)
    model.write_register(spm.GROUP, 9)
    for frame in range(1, 512):
        model.run_frame()
        assert model.trace["group"] == 0
    model.run_frame()
    assert model.trace["group"] == 9 and model.trace["reload"]
    assert model.read_register(spm.SWITCH_FRAME) == 512
    model.write_register(spm.GROUP, 7)
    model.reset()
    assert model.read_register(spm.GROUP) == 0
    start(model)
    model.run_frame()
    assert model.trace["group"] == 0


def test_base_reads_no_pending_bit():
    model = loaded_model(eco=False)
    start(model)
    model.run_frame()
    model.write_register(spm.GROUP, 5)
    assert model.read_register(spm.GROUP) == 5


# CASE FILES

def test_case_files_match_the_generator(tmp_path):
    spec = importlib.util.spec_from_file_location("gen_cases", os.path.join(HERE, "cases", "gen_cases.py"))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.main(["--out", str(tmp_path)])
    for name in spm.CASE_FILES:
        with open(os.path.join(CASES, name), "rb") as handle:
            assert (tmp_path / name).read_bytes() == handle.read(), name
