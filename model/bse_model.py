import json
import sys
from dataclasses import dataclass, field

NUM_USERS = 16
NUM_BEAMS = 32
NUM_PRBS = 8
WORDS = NUM_BEAMS * NUM_PRBS
POWER_SHIFT = 3
NOISE_POINT = 8
MASK64 = (1 << 64) - 1
SAT_MAX = (1 << 23) - 1
SAT_MIN = -(1 << 23)
ACC_R_BITS = 41
ACC_P_BITS = 35

BEAT_COUNT = 1
TUSER_CHANGE = 2
CAND_RANGE = 4


# reciprocal table

T0 = [((1 << 33) - 1) // ((1 << 16) + 512 * j) for j in range(129)]
T1 = [T0[j] - T0[j + 1] for j in range(128)]


def reciprocal(d17):
    assert (1 << 16) <= d17 < (1 << 17)
    f = d17 - (1 << 16)
    i = f >> 9
    t = f & 511
    return T0[i] - ((T1[i] * t) >> 9)


def normalize(x):
    e = x.bit_length() - 1
    if e >= 16:
        return e, x >> (e - 16)
    return e, x << (16 - e)


def metric(sq, d):
    if sq == 0:
        return 0, 0
    if d == 0:
        return 0xFFFF, 63

    signal_exponent, signal_mantissa = normalize(sq)
    denominator_exponent, denominator_mantissa = normalize(d)
    q = reciprocal(denominator_mantissa)
    assert q >= (1 << 16), "reciprocal below 2^16"

    product = signal_mantissa * q
    if product >= (1 << 33):
        mantissa = product >> 18
        carry = 1
    else:
        mantissa = (product >> 17) & 0xFFFF
        carry = 0

    exponent = signal_exponent - denominator_exponent + 39 + carry
    if exponent > 63:
        return 0xFFFF, 63
    if exponent < 0:
        return 0, 0
    return mantissa, exponent


def metric_key(mantissa, exponent):
    return (exponent << 16) | mantissa


def metric_value(mantissa, exponent):
    return mantissa / (1 << 15) * 2.0 ** (exponent - 32)


# rounding and saturation

def rne_shift(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat24(x):
    return max(SAT_MIN, min(SAT_MAX, x))


def to_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


# configuration

@dataclass
class Config:
    corr_shift: int = 16
    max_picks: int = 8
    sinr_min: int = 0
    noise_floor: list = field(default_factory=lambda: [0] * NUM_BEAMS)

    def check(self):
        assert 0 <= self.corr_shift <= 17
        assert 1 <= self.max_picks <= 8
        assert 0 <= self.sinr_min < (1 << 22)
        assert len(self.noise_floor) == NUM_BEAMS
        assert all(0 <= n < (1 << 24) for n in self.noise_floor)


def config_from_dict(entry):
    floors = entry.get("noise_floor", 0)
    if isinstance(floors, int):
        floors = [floors] * NUM_BEAMS
    sinr_min = entry.get("sinr_min", 0)
    if isinstance(sinr_min, (list, tuple)):
        sinr_min = metric_key(sinr_min[0], sinr_min[1])
    config = Config(entry.get("corr_shift", 16), entry.get("max_picks", 8), sinr_min, list(floors))
    config.check()
    return config


# accumulation

def accumulate(h, count):
    correlation = {}
    for u in range(count):
        for v in range(u, count):
            real = 0
            imag = 0
            for b in range(NUM_BEAMS):
                for p in range(NUM_PRBS):
                    iu, qu = h[u][b][p]
                    iv, qv = h[v][b][p]
                    real += iu * iv + qu * qv
                    imag += qu * iv - iu * qv
            assert -(1 << (ACC_R_BITS - 1)) <= real < (1 << (ACC_R_BITS - 1))
            assert -(1 << (ACC_R_BITS - 1)) <= imag < (1 << (ACC_R_BITS - 1))
            correlation[(u, v)] = (real, imag)

    power = [[0] * NUM_BEAMS for _ in range(count)]
    for u in range(count):
        for b in range(NUM_BEAMS):
            total = sum(i * i + q * q for i, q in h[u][b])
            assert total < (1 << ACC_P_BITS)
            power[u][b] = total
    return correlation, power


# store

def correlation_word(real, imag):
    return to_unsigned(real, 24) | (to_unsigned(imag, 24) << 24)


def correlation_fields(word):
    return to_signed(word, 24), to_signed(word >> 24, 24)


def store(correlation, power, count, corr_shift, corr_mem=None, pow_mem=None):
    if corr_mem is None:
        corr_mem = [None] * 256
    if pow_mem is None:
        pow_mem = [None] * 256

    for (u, v), (real, imag) in correlation.items():
        stored_real = sat24(rne_shift(real, corr_shift))
        stored_imag = sat24(rne_shift(imag, corr_shift))
        corr_mem[16 * u + v] = correlation_word(stored_real, stored_imag)
        if u != v:
            corr_mem[16 * v + u] = correlation_word(stored_real, sat24(-stored_imag))

    for u in range(count):
        for pair in range(NUM_BEAMS // 2):
            low = rne_shift(power[u][2 * pair], POWER_SHIFT)
            high = rne_shift(power[u][2 * pair + 1], POWER_SHIFT)
            assert low < (1 << 32) and high < (1 << 32)
            pow_mem[16 * u + pair] = low | (high << 32)
    return corr_mem, pow_mem


# SINR estimator

def read_word(memory, address):
    word = memory[address]
    assert word is not None, "read of an unwritten word at %d" % address
    return word


def noise(pow_mem, user, config):
    raw = 0
    for b in range(NUM_BEAMS):
        word = read_word(pow_mem, 16 * user + (b >> 1))
        value = (word >> (32 * (b & 1))) & 0xFFFFFFFF
        raw += value * config.noise_floor[b]
    shift = 2 * config.corr_shift
    if shift <= 11:
        return min(raw << (11 - shift), MASK64)
    return raw >> (shift - 11)


def signal_square(corr_mem, user):
    real, _ = correlation_fields(read_word(corr_mem, 17 * user))
    return real * real


def leakage(corr_mem, pick, user):
    real, imag = correlation_fields(read_word(corr_mem, 16 * pick + user))
    return (real * real + imag * imag) << NOISE_POINT


# selection

@dataclass
class Pick:
    user: int
    order: int
    mantissa: int
    exponent: int


def select(corr_mem, pow_mem, count, config):
    assert 1 <= count <= NUM_USERS
    square = [signal_square(corr_mem, u) for u in range(count)]
    denominator = [noise(pow_mem, u, config) for u in range(count)]
    metrics = [metric(square[u], denominator[u]) for u in range(count)]

    picked = []
    while len(picked) < min(count, config.max_picks):
        best = None
        for u in range(count):
            if u in picked:
                continue
            if best is None or metric_key(*metrics[u]) > metric_key(*metrics[best]):
                best = u
        if metric_key(*metrics[best]) < config.sinr_min:
            break
        picked.append(best)

        for v in range(count):
            if v == best:
                continue
            denominator[v] = min(denominator[v] + leakage(corr_mem, best, v), MASK64)
            metrics[v] = metric(square[v], denominator[v])

    return [Pick(u, j, metrics[u][0], metrics[u][1]) for j, u in enumerate(picked)]


# result beats

def result_word(subband_id, count, user=0, order=0, mantissa=0, exponent=0, empty=0, error=0, causes=0):
    word = mantissa & 0xFFFF
    word |= (exponent & 0x3F) << 16
    word |= (user & 0xF) << 24
    word |= (order & 0x7) << 28
    word |= (subband_id & 0xFF) << 32
    word |= (count & 0x1F) << 40
    word |= (empty & 1) << 48
    word |= (error & 1) << 49
    word |= (causes & 0x7) << 50
    return word


def error_beat(subband_id, count, causes):
    return result_word(subband_id, count, error=1, causes=causes), 1


def empty_beat(subband_id, count):
    return result_word(subband_id, count, empty=1), 1


def result_beats(picks, subband_id, count):
    if not picks:
        return [empty_beat(subband_id, count)]
    beats = []
    for pick in picks:
        word = result_word(subband_id, count, pick.user, pick.order, pick.mantissa, pick.exponent)
        beats.append((word, int(pick.order == len(picks) - 1)))
    return beats


def subband(h, count, subband_id, config, corr_mem=None, pow_mem=None):
    correlation, power = accumulate(h, count)
    corr_mem, pow_mem = store(correlation, power, count, config.corr_shift, corr_mem, pow_mem)
    picks = select(corr_mem, pow_mem, count, config)
    return result_beats(picks, subband_id, count)


# estimate stream

def tuser_value(count, subband_id):
    return (count & 0x1F) | ((subband_id & 0xFF) << 5)


def groups(count):
    return (count + 3) // 4


def estimate_beats(h, count, subband_id=0):
    group_count = groups(count)
    tuser = tuser_value(count, subband_id)
    beats = []
    total = WORDS * group_count
    for n in range(total):
        g = n % group_count
        w = n // group_count
        b = w // NUM_PRBS
        p = w % NUM_PRBS
        data = 0
        for k in range(4):
            u = 4 * g + k
            if u < len(h):
                i, q = h[u][b][p]
                data |= (to_unsigned(i, 16) | (to_unsigned(q, 16) << 16)) << (32 * k)
        beats.append((data, int(n == total - 1), tuser))
    return beats


beats = estimate_beats


def samples_from_beats(frame, count):
    group_count = groups(count)
    h = [[[None] * NUM_PRBS for _ in range(NUM_BEAMS)] for _ in range(4 * group_count)]
    for n, (data, _, _) in enumerate(frame):
        g = n % group_count
        w = n // group_count
        for k in range(4):
            slot = (data >> (32 * k)) & 0xFFFFFFFF
            h[4 * g + k][w // NUM_PRBS][w % NUM_PRBS] = (to_signed(slot, 16), to_signed(slot >> 16, 16))
    return h


# ingest framing

def frames(stream, resets=()):
    result = []
    starts = []
    current = []
    start = 0
    for index, beat in enumerate(stream):
        if index in resets:
            current = []
        if not current:
            start = index
        current.append(beat)
        if beat[1]:
            result.append(current)
            starts.append(start)
            current = []
    return result, starts, current


def frame_causes(frame):
    latched = frame[0][2]
    count = latched & 0x1F
    causes = 0
    if any(beat[2] != latched for beat in frame[1:]):
        causes |= TUSER_CHANGE
    if count == 0 or count > NUM_USERS:
        causes |= CAND_RANGE
    elif len(frame) != WORDS * groups(count):
        causes |= BEAT_COUNT
    return causes


# sample generator

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def subband_seed(case_seed, index):
    seed = (case_seed + 0x9E3779B9 * (index + 1)) & 0xFFFFFFFF
    return seed if seed else 1


def generate(seed, count, shifts):
    group_count = groups(count)
    if isinstance(shifts, int):
        shifts = [shifts] * (4 * group_count)
    h = [[[None] * NUM_PRBS for _ in range(NUM_BEAMS)] for _ in range(4 * group_count)]
    state = seed
    for n in range(WORDS * group_count):
        g = n % group_count
        w = n // group_count
        for k in range(4):
            u = 4 * g + k
            state = xorshift32(state)
            i = to_signed(state, 16) >> shifts[u]
            q = to_signed(state >> 16, 16) >> shifts[u]
            h[u][w // NUM_PRBS][w % NUM_PRBS] = (i, q)
    return h


def constant(users, count):
    h = []
    for u in range(4 * groups(count)):
        i, q, mask = 0, 0, 0
        if u < len(users):
            i, q = users[u][0], users[u][1]
            mask = users[u][2] if len(users[u]) > 2 else 0xFFFFFFFF
        h.append([[(i, q) if mask >> b & 1 else (0, 0) for _ in range(NUM_PRBS)] for b in range(NUM_BEAMS)])
    return h


# case files

# case json: {"seed": S, "configs": [{"corr_shift", "max_picks", "sinr_min" (22-bit int or
# [mantissa, exponent]), "noise_floor" (int or 32 ints)}], "subbands": [{"id", "U", "config"
# (index, default 0), "data": {"seed": int, "shift": int or 16 ints} or {"const": [[I, Q,
# beam mask], ...]}, "tuser_U" (U field sent, default U), "beats" (frame length, default
# 256 * G), "tuser_xor": [[beat, mask], ...], "reset_at" (core reset before that beat)}]}.
# a missing data seed is subband_seed(S, index), and beats past 256 * G repeat the data.
#
# output files, one hex word a line:
# est    tuser (4 digits), flags (1: bit 0 tlast, bit 1 core reset before the beat), tdata (32)
# cfg    40 words per configuration: CORR_SHIFT, MAX_PICKS, SINR_MIN, 5 zeros, NOISE_FLOOR[0..31]
# res    tlast (1 digit) and tdata (16), every frame under its own configuration
# grid   as res, configuration c and frame f from line 8 * (c * frames + f), zeros after tlast
# info   frames, configurations, estimate beats, result beats, then per frame
#        {result beats[31:24], configuration[23:16], estimate beats[15:0]}

def case_stream(case):
    stream = []
    owners = []
    resets = set()
    for index, entry in enumerate(case["subbands"]):
        count = entry["U"]
        subband_id = entry.get("id", index)
        data = entry.get("data", {})
        if "const" in data:
            h = constant(data["const"], max(count, 1))
        else:
            seed = data.get("seed", subband_seed(case.get("seed", 1), index))
            h = generate(seed, max(count, 1), data.get("shift", 0))

        sent = entry.get("tuser_U", count)
        plain = estimate_beats(h, max(count, 1), subband_id)
        length = entry.get("beats", len(plain))
        tuser = tuser_value(sent, subband_id)
        frame = []
        for n in range(length):
            data_word = plain[n % len(plain)][0]
            frame.append([data_word, int(n == length - 1), tuser])
        for beat, mask in entry.get("tuser_xor", []):
            frame[beat][2] ^= mask
        if "reset_at" in entry:
            resets.add(len(stream) + entry["reset_at"])
        stream += [tuple(beat) for beat in frame]
        owners += [index] * length
    return stream, owners, resets


def run_case(case):
    configs = [config_from_dict(entry) for entry in case["configs"]]
    stream, owners, resets = case_stream(case)
    complete, starts, leftover = frames(stream, resets)
    assert not leftover, "stream ends inside a frame"

    banks = [([None] * 256, [None] * 256), ([None] * 256, [None] * 256)]
    grid = [[] for _ in configs]
    nominal = []
    bank = 0
    previous = 0
    for frame, start in zip(complete, starts):
        owner = case["subbands"][owners[start]]
        if any(previous < index <= start for index in resets):
            bank = 0
        previous = start
        latched = frame[0][2]
        count = latched & 0x1F
        subband_id = (latched >> 5) & 0xFF
        causes = frame_causes(frame)
        nominal.append(owner.get("config", 0))
        if causes:
            for c in range(len(configs)):
                grid[c].append([error_beat(subband_id, count, causes)])
            bank ^= 1
            continue
        h = samples_from_beats(frame, count)
        for c, config in enumerate(configs):
            corr_mem = list(banks[bank][0])
            pow_mem = list(banks[bank][1])
            grid[c].append(subband(h, count, subband_id, config, corr_mem, pow_mem))
            if c == nominal[-1]:
                banks[bank] = (corr_mem, pow_mem)
        bank ^= 1
    return configs, stream, resets, complete, nominal, grid


def write_case(case, prefix):
    configs, stream, resets, complete, nominal, grid = run_case(case)

    with open(prefix + ".est.hex", "w") as out:
        for index, (data, last, tuser) in enumerate(stream):
            flags = last | (int(index in resets) << 1)
            out.write("%04x%01x%032x\n" % (tuser, flags, data))

    with open(prefix + ".cfg.hex", "w") as out:
        for config in configs:
            words = [config.corr_shift, config.max_picks, config.sinr_min, 0, 0, 0, 0, 0]
            for word in words + config.noise_floor:
                out.write("%08x\n" % word)

    results = []
    for f in range(len(complete)):
        results += grid[nominal[f]][f]
    with open(prefix + ".res.hex", "w") as out:
        for word, last in results:
            out.write("%01x%016x\n" % (last, word))

    with open(prefix + ".grid.hex", "w") as out:
        for c in range(len(configs)):
            for f in range(len(complete)):
                entries = grid[c][f] + [(0, 0)] * (8 - len(grid[c][f]))
                for word, last in entries:
                    out.write("%01x%016x\n" % (last, word))

    with open(prefix + ".info.hex", "w") as out:
        for word in [len(complete), len(configs), len(stream), len(results)]:
            out.write("%08x\n" % word)
        for f, frame in enumerate(complete):
            out.write("%08x\n" % (len(frame) | (nominal[f] << 16) | (len(grid[nominal[f]][f]) << 24)))
    return results


def main(arguments):
    if len(arguments) != 2:
        sys.stderr.write("usage: bse_model.py CASE.json OUTPUT_PREFIX\n")
        return 2
    with open(arguments[0]) as source:
        case = json.load(source)
    results = write_case(case, arguments[1])
    print("%d result beats written to %s.res.hex" % (len(results), arguments[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
