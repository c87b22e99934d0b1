import importlib.util
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import spm_model as spm  # noqa: E402


# MODEL SET-UP

def loaded_model(eco=False, lanes=8):
    model = spm.SpmModel(lanes=lanes, eco=eco)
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


# LANE COUNTS

def test_frame_schedule_at_both_lane_counts():
    for lanes, frame, rf_slot, late in ((4, 48, 47, False), (8, 24, 15, True)):
        model = spm.SpmModel(lanes=lanes)
        assert model.frame_cycles == frame
        assert model.rf_delay % frame == rf_slot
        assert (model.rf_delay >= frame) == late

        # every read of a frame falls inside that frame
        last = max(max(spm.read_slots(target)) for target in (0, 8, 13, 14))
        assert last == 23 < frame

        # the gradient latency stays within the sequencer's 48 cycles
        assert model.rf_delay <= 48


def test_refill_waits_and_free_slots():
    targets = {"waveform": 0, "weight": 8, "geometry": 13, "sine": 14}
    reads = {"waveform": 1, "weight": 8, "geometry": 4, "sine": 4}
    worst = {
        4: {"waveform": (2, 19), "weight": (9, 15), "geometry": (5, 7), "sine": (5, 17)},
        8: {"waveform": (3, 18), "weight": (10, 14), "geometry": (6, 6), "sine": (6, 16)},
    }
    for lanes in (4, 8):
        frame = spm.frame_cycles(lanes)
        for name, target in targets.items():
            waits = [spm.refill_wait(target, slot, lanes) for slot in range(frame)]
            assert (max(waits), waits.index(max(waits))) == worst[lanes][name], (lanes, name)
            assert min(waits) == 1 + spm.ACCESS_STAGE[lanes]
            assert len(spm.read_slots(target)) == reads[name]
        assert spm.refill_wait(spm.TARGET_GEOMETRY_LOW, 3, lanes) is None

    # a MEM_SELECT read in the first free slot adds one cycle to the worst wait
    assert spm.refill_wait(8, 15, 4) == 9
    assert spm.refill_wait(8, 15, 4, taken=[24]) == 10
    assert spm.refill_wait(8, 14, 8) == 10
    assert spm.refill_wait(8, 14, 8, taken=[0]) == 11
    assert spm.refill_wait(8, 13, 8, taken=[15]) == 11

    # at eight lanes each waveform memory has 23 free slots for its one word a frame
    assert 24 - len(spm.read_slots(0)) == 23


def test_refill_ready_before_the_write():
    # four lanes: low until the cycle of the write
    assert spm.refill_ready_low(0, 19, 4) == [1]
    assert spm.refill_ready_low(0, 18, 4) == []
    assert spm.refill_ready_low(8, 15, 4) == list(range(1, 9))

    # eight lanes: low until the cycle before the write
    assert spm.refill_ready_low(0, 18, 8) == [1]
    assert spm.refill_ready_low(0, 19, 8) == []
    assert spm.refill_ready_low(0, 17, 8) == []
    assert spm.refill_ready_low(8, 14, 8) == list(range(1, 9))
    assert spm.refill_ready_low(8, 14, 8, taken=[0]) == list(range(1, 10))
    assert spm.refill_ready_low(13, 6, 8) == [1, 2, 3, 4]
    assert spm.refill_ready_low(spm.TARGET_GEOMETRY_LOW, 6, 8) == []

    # a word accepted in slot 22 or 23 lands in the next frame's slot 0 or 1, which no memory reads
    for target in (0, 8, 13, 14):
        assert spm.refill_wait(target, 22, 8) == 2
        assert spm.refill_wait(target, 23, 8) == 2


def test_outputs_do_not_depend_on_the_lane_count():
    results = []
    for lanes in (4, 8):
        model = loaded_model(lanes=lanes)
        for channel in range(spm.CHANNELS):
            for address in range(4):
                model.refill(spm.refill_word(channel, address, spm.pack_pair(9000 - 700 * channel, 300 * address)))
            for band in range(spm.BANDS):
                weight = spm.pack_pair(20000, -4000 * band)
                model.refill(spm.refill_word(spm.TARGET_WEIGHT + band, (5 << 3) | channel, weight))
        for band in range(spm.BANDS):
            set_geometry(model, 5, band, 3000 * band, -2000, 1000, 0x1234 * band)
        model.write_register(spm.GROUP, 5)
        model.write_register(spm.alpha_address(0, 0), 0x4000)
        model.write_register(spm.amp_address(0, 0), 0x2000)
        start(model, freq_scale=0x0800, dither=True)
        results.append([model.run_frame((1000 * frame, -500, 250)) for frame in range(6)])
    assert results[0] == results[1]


# CASE FILES

def generate(arguments):
    spec = importlib.util.spec_from_file_location("gen_cases", os.path.join(HERE, "cases", "gen_cases.py"))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.main(arguments)


def test_case_files_match_the_generator(tmp_path):
    generate(["--out", str(tmp_path)])
    for name in spm.CASE_FILES:
        with open(os.path.join(CASES, name), "rb") as handle:
            assert (tmp_path / name).read_bytes() == handle.read(), name


def test_eight_lane_case_files_match_the_generator(tmp_path):
    generate(["--lanes", "8", "--out", str(tmp_path)])
    for name in spm.CASE_FILES:
        with open(os.path.join(CASES, "lanes8", name), "rb") as handle:
            assert (tmp_path / name).read_bytes() == handle.read(), name


def test_both_workloads_play_for_the_same_time():
    four = spm.load_workload(CASES)
    eight = spm.load_workload(os.path.join(CASES, "lanes8"))
    assert four["frames"] * spm.frame_cycles(4) == eight["frames"] * spm.frame_cycles(8) == 28800

    # the eight-lane workload begins with the four-lane one
    assert eight["rf"][:four["frames"]] == four["rf"]
    assert eight["grad"][:four["frames"]] == four["grad"]
    assert eight["refill"] == four["refill"] and eight["regs"] == four["regs"]
    assert eight["frames"] > 2 * spm.WAVE_DEPTH


def test_eight_lane_workload_replays():
    folder = os.path.join(CASES, "lanes8")
    expected = spm.load_workload(folder)["rf"]
    for frame, model, samples in spm.replay_workload(folder, lanes=8):
        assert spm.pack_rf(samples) == expected[frame], frame
    assert model.frame_count == len(expected)
