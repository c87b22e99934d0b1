import argparse
import collections
import math
import os
import sys

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# REGISTER ADDRESSES
CONTROL = 0x00
GROUP = 0x01
FREQ_SCALE = 0x02
FRAME_COUNT = 0x03
SWITCH_FRAME = 0x04
MEM_SELECT = 0x05
MEM_DATA0 = 0x06
ALPHA_BASE = 0x10
AMP_BASE = 0x18
AXIS_STRIDE = 0x10

CONTROL_RUN = 0x1
CONTROL_DITHER = 0x2
SWITCH_PENDING = 0x8000   # GROUP bit 15 in the ECO revision

# REFILL TARGETS
TARGET_WAVE = 0
TARGET_WEIGHT = 8
TARGET_GEOMETRY_LOW = 12
TARGET_GEOMETRY_HIGH = 13
TARGET_SINE = 14

# SIZES
CHANNELS = 8
BANDS = 4
AXES = 3
TERMS = 6
CORRECTION_TERMS = 4
WAVE_DEPTH = 512
WEIGHT_DEPTH = 512
GEOMETRY_DEPTH = 256
SINE_DEPTH = 256
GROUPS = 64

LFSR_BITS = 22
LFSR_MASK = (1 << LFSR_BITS) - 1

# FRAME SCHEDULE
# The read slots are the same at both lane counts. Band b, channel c.
GEOMETRY_READ = 8         # 8 + b
WEIGHT_READ = 16          # 16 + c
SINE_READ = 18            # 18 + b
WAVE_READ = 20
RF_DELAY = {8: 39, 4: 47}
CASE_FOLDERS = {8: "lanes8", 4: ""}

# Every memory access passes one more register at eight lanes, so a refill word is
# written two cycles after its acceptance at the earliest.
ACCESS_STAGE = {8: 1, 4: 0}

CASE_FILES = (
    "workload_meta.hex",
    "workload_refill.hex",
    "workload_regs.hex",
    "workload_grad.hex",
    "workload_wave.hex",
    "workload_rf.hex",
)


# ARITHMETIC

def signed(value, bits=16):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value):
    return sat16((value + (1 << 14)) >> 15)


def neg16(value):
    return signed(-value, 16)


def lfsr_step(state):
    feedback = ((state >> 21) ^ (state >> 20)) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def fold(quadrant, sine, cosine):
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return neg16(sine), cosine
    if quadrant == 2:
        return neg16(cosine), neg16(sine)
    return sine, neg16(cosine)


# SCHEDULE

def frame_cycles(lanes):
    return 24 * 8 // lanes


def read_slots(target):
    if target < TARGET_WEIGHT:
        return {WAVE_READ}
    if target < TARGET_GEOMETRY_LOW:
        return set(range(WEIGHT_READ, WEIGHT_READ + CHANNELS))
    if target == TARGET_GEOMETRY_HIGH:
        return set(range(GEOMETRY_READ, GEOMETRY_READ + BANDS))
    if target == TARGET_SINE:
        return set(range(SINE_READ, SINE_READ + BANDS))
    return set()


def refill_wait(target, slot, lanes, taken=()):
    """Cycles from a refill word's acceptance in the given slot to its write.

    taken lists the slots that MEM_SELECT reads of the same memory hold. A
    geometry low half and target 15 write no memory and give None.
    """
    if target in (TARGET_GEOMETRY_LOW, 15):
        return None
    frame = frame_cycles(lanes)
    busy = read_slots(target) | set(taken)
    for wait in range(1 + ACCESS_STAGE[lanes], 2 * frame + 1):
        if (slot + wait) % frame not in busy:
            return wait
    raise ValueError("no free slot in two frames")


def refill_ready_low(target, slot, lanes, taken=()):
    """Cycles after a word's acceptance in which refill_ready is low.

    The buffer lets its word go in the cycle before the write at eight lanes
    and in the cycle of the write at four.
    """
    wait = refill_wait(target, slot, lanes, taken)
    if wait is None:
        return []
    return list(range(1, wait - ACCESS_STAGE[lanes]))


# WORD PACKING

def pack_pair(high, low):
    return ((high & MASK16) << 16) | (low & MASK16)


def unpack_pair(word):
    return signed(word >> 16), signed(word)


def refill_word(target, address, data):
    return ((target & 0xF) << 60) | ((address & 0x1FF) << 32) | (data & MASK32)


def geometry_word(x, y, z, p0):
    return ((x & MASK16) << 48) | ((y & MASK16) << 32) | ((z & MASK16) << 16) | (p0 & MASK16)


def geometry_refill_words(address, word):
    low = refill_word(TARGET_GEOMETRY_LOW, 0, word & MASK32)
    high = refill_word(TARGET_GEOMETRY_HIGH, address, word >> 32)
    return low, high


def sine_entry(index):
    angle = (index + 0.5) * math.pi / 512

    # Rounding gives 32768 at both ends of the quarter wave, which a 16-bit
    # word cannot hold, so those entries are clamped to 32767.
    sine = sat16(round(math.sin(angle) * 32768))
    cosine = sat16(round(math.cos(angle) * 32768))
    return pack_pair(sine, cosine)


def sine_table():
    return [sine_entry(index) for index in range(SINE_DEPTH)]


def pack_gradient(gx, gy, gz):
    return ((gz & MASK16) << 32) | ((gy & MASK16) << 16) | (gx & MASK16)


def unpack_gradient(word):
    return signed(word), signed(word >> 16), signed(word >> 32)


def pack_rf(samples):
    data = 0
    for channel, (out_i, out_q) in enumerate(samples):
        data |= pack_pair(out_i, out_q) << (32 * channel)
    return data


def alpha_address(axis, term):
    return ALPHA_BASE + AXIS_STRIDE * axis + term


def amp_address(axis, term):
    return AMP_BASE + AXIS_STRIDE * axis + term


def register_write(address, data):
    return ((address & 0xFF) << 16) | (data & MASK16)


# MODEL

class SpmModel:

    def __init__(self, lanes=8, eco=False):
        if lanes not in (4, 8):
            raise ValueError("lanes must be 8 or 4")
        self.lanes = lanes
        self.eco = eco
        self.frame_cycles = frame_cycles(lanes)
        self.rf_delay = RF_DELAY[lanes]

        # SRAM contents are undefined at power-up and survive every reset
        self.wave = [[0] * WAVE_DEPTH for _ in range(CHANNELS)]
        self.weight = [[0] * WEIGHT_DEPTH for _ in range(BANDS)]
        self.geometry = [0] * GEOMETRY_DEPTH
        self.sine = [0] * SINE_DEPTH

        # The geometry staging register is left alone by reset() because the
        # specification does not list it among the state that a reset clears.
        self.geometry_low = 0

        self.saturations = collections.Counter()
        self.trace = {}
        self.reset()

    def reset(self):
        self.control = 0
        self.group_register = 0
        self.freq_scale = 0
        self.mem_select = 0
        self.mem_data = 0
        self.alpha = [[0] * TERMS for _ in range(AXES)]
        self.amp = [[0] * TERMS for _ in range(AXES)]

        self.group = 0
        self.pending_group = 0
        self.armed = False
        self.frame_count = 0
        self.switch_frame = 0
        self.frame_number = 0
        self.running = False

        self.gradient = (0, 0, 0)
        self.state = [[0] * TERMS for _ in range(AXES)]
        self.phase = [0] * BANDS
        self.lfsr = 1

    # REFILL PORT

    def refill(self, word):
        target = (word >> 60) & 0xF
        address = (word >> 32) & 0x1FF
        data = word & MASK32

        if target < TARGET_WEIGHT:
            self.wave[target][address] = data
        elif target < TARGET_GEOMETRY_LOW:
            self.weight[target - TARGET_WEIGHT][address] = data
        elif target == TARGET_GEOMETRY_LOW:
            self.geometry_low = data
        elif target == TARGET_GEOMETRY_HIGH:
            self.geometry[address & 0xFF] = (data << 32) | self.geometry_low
        elif target == TARGET_SINE:
            self.sine[address & 0xFF] = data

    def read_memory(self, target, address):
        if target < TARGET_WEIGHT:
            return self.wave[target][address & 0x1FF]
        if target < TARGET_GEOMETRY_LOW:
            return self.weight[target - TARGET_WEIGHT][address & 0x1FF]
        if target in (TARGET_GEOMETRY_LOW, TARGET_GEOMETRY_HIGH):
            return self.geometry[address & 0xFF]
        if target == TARGET_SINE:
            return self.sine[address & 0xFF]
        return None

    # REGISTERS

    def eddy_register(self, address):
        for base, table in ((ALPHA_BASE, self.alpha), (AMP_BASE, self.amp)):
            axis, term = divmod(address - base, AXIS_STRIDE)
            if 0 <= axis < AXES and term < TERMS:
                return table, axis, term
        return None

    def write_register(self, address, data):
        address &= 0xFF
        data &= MASK16

        if address == CONTROL:
            self.control = data & (CONTROL_RUN | CONTROL_DITHER)
        elif address == GROUP:
            self.group_register = data & (GROUPS - 1)
            self.pending_group = self.group_register
            self.armed = True
        elif address == FREQ_SCALE:
            self.freq_scale = data
        elif address == MEM_SELECT:
            self.mem_select = data & 0x1FFF
            word = self.read_memory(self.mem_select >> 9, self.mem_select & 0x1FF)
            if word is not None:
                self.mem_data = word
        else:
            place = self.eddy_register(address)
            if place:
                table, axis, term = place
                table[axis][term] = data if table is self.alpha else signed(data)

    def read_register(self, address):
        address &= 0xFF
        if address == CONTROL:
            return self.control
        if address == GROUP:
            if self.eco and self.armed:
                return self.group_register | SWITCH_PENDING
            return self.group_register
        if address == FREQ_SCALE:
            return self.freq_scale
        if address == FRAME_COUNT:
            return self.frame_count
        if address == SWITCH_FRAME:
            return self.switch_frame
        if address == MEM_SELECT:
            return self.mem_select
        if MEM_DATA0 <= address < MEM_DATA0 + 4:
            return (self.mem_data >> (16 * (address - MEM_DATA0))) & MASK16

        place = self.eddy_register(address)
        if place:
            table, axis, term = place
            return table[axis][term] & MASK16
        return 0

    # FRAME

    def saturate(self, value, kind):
        if value > 32767:
            self.saturations[kind + "_high"] += 1
        elif value < -32768:
            self.saturations[kind + "_low"] += 1
        return sat16(value)

    def round_lane(self, value, kind):
        return self.saturate((value + (1 << 14)) >> 15, kind)

    def phasor(self, phase, dither):
        t = (phase + dither) & MASK32
        quadrant = t >> 30
        index = (t >> 22) & 0xFF
        sine, cosine = unpack_pair(self.sine[index])
        return fold(quadrant, sine, cosine)

    def run_frame(self, gradient=None, group=None):
        if group is not None:
            self.write_register(GROUP, group)

        # Idle frame
        if not self.control & CONTROL_RUN:
            if gradient is not None:
                raise ValueError("no gradient is taken in a frame that does not run")
            if self.armed and not self.eco:
                self.group = self.pending_group
                self.armed = False
                self.switch_frame = self.frame_count
            self.running = False
            return None

        # Intake and tag
        reload = False
        if not self.running:
            self.running = True
            self.frame_number = 0
            self.frame_count = 0
            reload = True
        number = self.frame_number
        address = number % WAVE_DEPTH
        if self.armed and (not self.eco or address == 0):
            self.group = self.pending_group
            self.armed = False
            self.switch_frame = number & MASK16
            reload = True
        group = self.group

        if gradient is not None:
            if isinstance(gradient, int):
                gradient = unpack_gradient(gradient)
            self.gradient = tuple(signed(value) for value in gradient)
        g = self.gradient

        # Eddy-current model
        corrected = []
        b0_sum = 0
        for axis in range(AXES):
            errors = [(g[axis] << 8) - self.state[axis][term] for term in range(TERMS)]
            correction = 0
            for term in range(CORRECTION_TERMS):
                correction += self.amp[axis][term] * errors[term]
            corrected.append(self.saturate(g[axis] + (correction >> 23), "eddy"))
            for term in range(CORRECTION_TERMS, TERMS):
                b0_sum += self.amp[axis][term] * errors[term]
            for term in range(TERMS):
                self.state[axis][term] += (self.alpha[axis][term] * errors[term]) >> 16
        df_b0 = (b0_sum >> 8) & MASK32

        # Slice phase
        offsets = []
        for band in range(BANDS):
            word = self.geometry[(group << 2) | band]
            x = signed(word >> 48)
            y = signed(word >> 32)
            z = signed(word >> 16)
            p0 = word & MASK16
            total = corrected[0] * x + corrected[1] * y + corrected[2] * z
            df = ((total * self.freq_scale) >> 16) & MASK32
            offsets.append(df)
            if reload:
                self.phase[band] = p0 << 16
            else:
                self.phase[band] = (self.phase[band] + df + df_b0) & MASK32

        # Phasor with dither, after section III.B of "Design and Implementation
        # of a WISHBONE-compatible Low-noise Arbitrary Waveform Generator with
        # DAC compensation"
        dither_on = bool(self.control & CONTROL_DITHER)
        dithers = []
        phasors = []
        for band in range(BANDS):
            dither = self.lfsr if dither_on else 0
            dithers.append(dither)
            phasors.append(self.phasor(self.phase[band], dither))
            self.lfsr = lfsr_step(self.lfsr)

        # Channel lanes
        samples = []
        for channel in range(CHANNELS):
            w_i, w_q = unpack_pair(self.wave[channel][address])
            sum_i = 0
            sum_q = 0
            for band in range(BANDS):
                a_i, a_q = unpack_pair(self.weight[band][(group << 3) | channel])
                p_i, p_q = phasors[band]
                r_i = self.round_lane(w_i * p_i - w_q * p_q, "lane")
                r_q = self.round_lane(w_i * p_q + w_q * p_i, "lane")
                sum_i += r_i * a_i - r_q * a_q
                sum_q += r_i * a_q + r_q * a_i
            samples.append((self.round_lane(sum_i, "output"), self.round_lane(sum_q, "output")))

        self.trace = {
            "frame": number,
            "group": group,
            "reload": reload,
            "address": address,
            "gradient": g,
            "corrected": tuple(corrected),
            "df": tuple(offsets),
            "df_b0": df_b0,
            "phase": tuple(self.phase),
            "dither": tuple(dithers),
            "phasor": tuple(phasors),
        }
        self.frame_number += 1
        self.frame_count = self.frame_number & MASK16
        return samples


# WORKLOAD FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_workload(case_dir):
    files = {}
    for name in CASE_FILES:
        path = os.path.join(case_dir, name)
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        files[name[len("workload_"):-len(".hex")]] = read_hex(path)

    frames, refill_count, register_count = files["meta"][:3]
    if len(files["refill"]) != refill_count or len(files["regs"]) != register_count:
        raise ValueError("workload_meta.hex disagrees with the line counts")
    if len(files["grad"]) != frames or len(files["rf"]) != frames:
        raise ValueError("gradient or output file does not have one line per frame")
    if len(files["wave"]) != CHANNELS * max(0, frames - WAVE_DEPTH):
        raise ValueError("workload_wave.hex does not have eight words per refilled frame")
    files["frames"] = frames
    return files


def replay_workload(case_dir, lanes=8, eco=False):
    workload = load_workload(case_dir)
    model = SpmModel(lanes=lanes, eco=eco)
    for word in workload["refill"]:
        model.refill(word)
    for write in workload["regs"]:
        model.write_register(write >> 16, write)

    # Each playback word lands at the earliest point the pacing rule allows
    wave = workload["wave"]
    for frame in range(workload["frames"]):
        line = workload["grad"][frame]
        gradient = line & ((1 << 48) - 1)
        if line >> 48 != 1:
            if line:
                raise ValueError(f"frame {frame}: gradient data without the offered bit")
            gradient = None
        samples = model.run_frame(gradient)
        yield frame, model, samples
        refilled = frame + WAVE_DEPTH
        if refilled < workload["frames"]:
            first = CHANNELS * (refilled - WAVE_DEPTH)
            for word in wave[first:first + CHANNELS]:
                model.refill(word)


# COMMAND LINE

def parse_frames(items):
    frames = set()
    for item in items:
        if "-" in item:
            first, last = item.split("-", 1)
            frames.update(range(int(first), int(last) + 1))
        else:
            frames.add(int(item))
    return frames


def case_folder(lanes):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", CASE_FOLDERS[lanes])
    return os.path.normpath(folder)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Replay the workload case files through the reference model and print "
                    "the expected output samples of the chosen running frames. "
                    "The case files are only read, never written.")
    parser.add_argument("frames", nargs="+", metavar="FRAME",
                        help="running frame number k, or a range FIRST-LAST")
    parser.add_argument("--cases",
                        help="folder of the workload case files (default: tests/cases at four lanes, "
                             "tests/cases/lanes8 at eight)")
    parser.add_argument("--lanes", type=int, choices=(8, 4), default=8,
                        help="LANES parameter of the design (default: 8)")
    parser.add_argument("--eco", action="store_true",
                        help="model the ECO revision of the group switch")
    parser.add_argument("--detail", action="store_true",
                        help="also print the gradient, phases, dither and phasors of each band")
    args = parser.parse_args(argv)
    if args.cases is None:
        args.cases = case_folder(args.lanes)

    wanted = parse_frames(args.frames)
    try:
        expected = load_workload(args.cases)["rf"]
    except (OSError, ValueError) as error:
        print(f"cannot read the workload: {error}", file=sys.stderr)
        return 2

    mismatches = 0
    for frame, model, samples in replay_workload(args.cases, args.lanes, args.eco):
        if frame not in wanted:
            continue
        data = pack_rf(samples)
        same = frame < len(expected) and expected[frame] == data
        mismatches += 0 if same else 1
        print(f"frame {frame}  rf_data {data:064x}  {'matches' if same else 'DIFFERS FROM'} workload_rf.hex")
        for channel, (out_i, out_q) in enumerate(samples):
            print(f"  channel {channel}  I {out_i:6d} ({out_i & MASK16:04x})  Q {out_q:6d} ({out_q & MASK16:04x})")
        if args.detail:
            trace = model.trace
            print(f"  group {trace['group']}  reload {int(trace['reload'])}  address {trace['address']}")
            print(f"  gradient {trace['gradient']}  corrected {trace['corrected']}  dfB0 {trace['df_b0']:08x}")
            for band in range(BANDS):
                p_i, p_q = trace["phasor"][band]
                print(f"  band {band}  df {trace['df'][band]:08x}  phase {trace['phase'][band]:08x}"
                      f"  dither {trace['dither'][band]:06x}  phasor ({p_i}, {p_q})")
    missing = wanted - set(range(len(expected)))
    if missing:
        print(f"frames beyond the workload: {sorted(missing)}", file=sys.stderr)
        return 2
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
