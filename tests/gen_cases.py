#!/usr/bin/env python3
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bse_model as model

OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")
MAGIC = 0x4253454300000001
CONFIG_BASE = 16
CONFIG_WORDS = 20
MAX_CONFIGS = 8
SUBBAND_BASE = CONFIG_BASE + CONFIG_WORDS * MAX_CONFIGS
SUBBAND_WORDS = 40
MAX_SUBBANDS = 256
MAX_OPTIONS = 4
NO_BEAT = 0xFFFF
NO_COMMIT = 0xF
DEFAULT = model.Config()


def package_lanes():
    path = os.path.join(ROOT, "rtl", "bse_pkg.sv")
    if not os.path.exists(path):
        return 0
    with open(path) as source:
        match = re.search(r"\bLANES\s*=\s*(\d+)", source.read())
    return int(match.group(1)) if match else 0


# sample generator, mirrored by the testbench

def mask32(x):
    return x & 0xFFFFFFFF


def shifted(half, shift):
    return model.to_signed(half, 16) >> shift


def samples(record):
    group_count = record["groups"]
    users = 4 * group_count
    h = [[[None] * model.NUM_PRBS for _ in range(model.NUM_BEAMS)] for _ in range(users)]
    state = record["seed"]
    for d in range(model.WORDS * group_count):
        g = d % group_count
        w = d // group_count
        previous = 0
        for k in range(4):
            u = 4 * g + k
            state = model.xorshift32(state)
            value = state
            mode = record["modes"][u] if k > 0 else 0
            if mode == 1:
                value = previous
            elif mode == 2:
                value = mask32((previous >> 16) | (previous << 16))
            elif mode == 3:
                value = previous ^ (state & 0x0FFF0FFF)
            if record["const"] is not None:
                value = record["const"]
            previous = value
            shift = record["shifts"][u]
            h[u][w // model.NUM_PRBS][w % model.NUM_PRBS] = (shifted(value, shift), shifted(value >> 16, shift))
    return h


def frame_of(record):
    group_count = record["groups"]
    total = model.WORDS * group_count
    plain = model.estimate_beats(samples(record), 4 * group_count)
    frame = []
    for n in range(record["beats"]):
        d = (record["start"] + n) % total
        tuser = record["tuser"]
        for beat, mask in record["changes"]:
            if beat == n:
                tuser ^= mask
        last = int(n == record["beats"] - 1 and not record["cut"])
        frame.append((plain[d][0], last, tuser))
    return frame


# records

def make_record(count, subband_id, seed, shifts=0, modes=0, const=None, tuser_count=None, groups=None,
                beats=None, start=0, changes=(), cut=False, options=(0,), commit=NO_COMMIT, drain=False,
                reset=False):
    if tuser_count is None:
        tuser_count = count
    if groups is None:
        groups = model.groups(min(max(count, 1), model.NUM_USERS))
    if isinstance(shifts, int):
        shifts = [shifts] * 16
    if isinstance(modes, int):
        modes = [modes] * 16
    if beats is None:
        beats = model.WORDS * groups - start
    return {
        "count": count, "id": subband_id & 0xFF, "seed": mask32(seed) or 1, "shifts": list(shifts),
        "modes": list(modes), "const": const, "tuser": model.tuser_value(tuser_count, subband_id),
        "groups": groups, "beats": beats, "start": start, "changes": list(changes), "cut": cut,
        "options": list(options), "commit": commit, "drain": drain, "reset": reset,
    }


def expected(record, configs):
    if record["cut"]:
        return 0, [[] for _ in record["options"]]
    frame = frame_of(record)
    causes = model.frame_causes(frame)
    latched = frame[0][2]
    count = latched & 0x1F
    subband_id = (latched >> 5) & 0xFF
    results = []
    for c in record["options"]:
        if causes:
            beats = [model.error_beat(subband_id, count, causes)]
        else:
            h = model.samples_from_beats(frame, count)
            beats = model.subband(h, count, subband_id, configs[c])
        assert 1 <= len(beats) <= 8
        assert beats[0][0] >> 32 & 0xFF == record["id"]
        for j, (word, last) in enumerate(beats):
            assert last == int(j == len(beats) - 1)
            if not word >> 48 & 3:
                assert (word >> 24 & 0xF) < count
        results.append([word for word, _ in beats])
    return causes, results


def config_words(config):
    words = [config.corr_shift | config.max_picks << 8 | config.sinr_min << 16]
    for j in range(16):
        words.append(config.noise_floor[2 * j] | config.noise_floor[2 * j + 1] << 32)
    return words + [0] * (CONFIG_WORDS - len(words))


def record_words(record, configs):
    causes, results = expected(record, configs)
    record["causes"] = causes
    record["results"] = results
    const = record["const"] if record["const"] is not None else 0
    word0 = record["tuser"] | record["beats"] << 16 | record["start"] << 32 | record["groups"] << 48
    word0 |= int(record["const"] is not None) << 52 | int(record["cut"]) << 53
    word1 = record["seed"] | const << 32
    word2 = sum((s & 0xF) << (4 * u) for u, s in enumerate(record["shifts"]))
    word3 = sum((m & 3) << (2 * u) for u, m in enumerate(record["modes"]))
    changes = record["changes"] + [(NO_BEAT, 0)] * (2 - len(record["changes"]))
    word4 = 0
    for j, (beat, mask) in enumerate(changes):
        word4 |= beat << (32 * j) | mask << (32 * j + 16)
    options = record["options"]
    assert 1 <= len(options) <= MAX_OPTIONS
    word5 = len(options)
    for j, c in enumerate(options):
        word5 |= c << (8 + 8 * j) | len(results[j]) << (12 + 8 * j)
    word6 = record["id"] | (record["tuser"] & 0x1F) << 8 | int(causes != 0) << 16 | record["commit"] << 56
    word6 |= int(record["drain"]) << 60 | int(record["reset"]) << 61
    words = [word0, word1, word2, word3, word4, word5, word6, 0]
    for j in range(MAX_OPTIONS):
        beats = results[j] if j < len(results) else []
        words += beats + [0] * (8 - len(beats))
    return words


def write_case(name, configs, records, parameters=()):
    assert len(configs) <= MAX_CONFIGS and len(records) <= MAX_SUBBANDS
    words = [MAGIC, len(configs), len(records), package_lanes()] + list(parameters)
    words += [0] * (CONFIG_BASE - len(words))
    for config in configs:
        config.check()
        words += config_words(config)
    words += [0] * (SUBBAND_BASE - len(words))
    for record in records:
        words += record_words(record, configs)
    path = os.path.join(OUTPUT, name + ".hex")
    with open(path, "w") as out:
        out.write("// generated by tests/gen_cases.py with model/bse_model.py; do not edit\n")
        for word in words:
            out.write("%016x\n" % word)
    beats = sum(len(r["results"][0]) for r in records if not r["cut"])
    print("%-16s %2d configurations %3d subbands %4d result beats" % (name, len(configs), len(records), beats))
    return records


def floors(rng, low, high):
    return [rng.randint(low, high) for _ in range(model.NUM_BEAMS)]


def distinct(record, note):
    if len(set(tuple(r) for r in record["results"])) != len(record["results"]):
        print("note: %s gives equal results under two configurations" % note)


# runs

def workload():
    rng = random.Random(101)
    config = model.Config(16, 8, 0, floors(rng, 0, 1 << 12))
    records = []
    for s in range(32):
        shifts = [rng.randint(0, 3) for _ in range(16)]
        modes = [rng.choice([0, 0, 0, 1, 3]) for _ in range(16)]
        records.append(make_record(16, s, rng.getrandbits(32), shifts, modes))
    write_case("workload", [config], records)


def random_case(seed):
    rng = random.Random(1000 + seed)
    configs = []
    for c in range(4):
        shift = rng.choice([0, 4, 9, 12, 14, 15, 16, 16, 17, rng.randint(0, 17)])
        picks = rng.choice([8, 8, rng.randint(1, 8)])
        sinr_min = rng.choice([0, model.metric_key(rng.getrandbits(16), rng.randint(20, 40))])
        if c == 2:
            sinr_min = model.metric_key(0x8000 | rng.getrandbits(15), rng.randint(52, 63))
        noise = rng.choice([floors(rng, 0, (1 << 24) - 1), floors(rng, 1 << 20, (1 << 24) - 1),
                            floors(rng, 0, 1 << 10), [0] * 32])
        if c == 2:
            noise = floors(rng, 1, 1 << 10)
        configs.append(model.Config(shift, picks, sinr_min, noise))

    counts = [16, 16, 1, 2] + [rng.randint(1, 16) for _ in range(20)]
    rng.shuffle(counts)
    switches = {6: 1, 12: 2, 18: 3}
    records = []
    active = 0
    for s, count in enumerate(counts):
        commit = switches.get(s, NO_COMMIT)
        if commit != NO_COMMIT:
            active = commit
        options = [active]
        later = [c for t, c in switches.items() if s < t <= s + 4]
        options += later
        style = rng.random()
        const = None
        if style < 0.1:
            const = rng.getrandbits(32)
        shifts = [rng.choice([0, 0, 1, 2, 4, 8, 11, 12, 13, 14, 15]) for _ in range(16)]
        modes = [rng.randint(0, 3) for _ in range(16)]
        records.append(make_record(count, rng.getrandbits(8), rng.getrandbits(32), shifts, modes, const,
                                   options=options, commit=commit))
    records = write_case("random_%d" % seed, configs, records)
    empty = sum(1 for r in records for beats in r["results"] if beats[0] >> 48 & 1)
    assert empty > 0, "no EMPTY result in random_%d" % seed


def scale():
    configs = [model.Config(shift, 8, 0, [1 << 16] * 32) for shift in (14, 15, 16)]
    records = []
    strong = 4096
    weak = 40 | 40 << 16
    for c in range(3):
        records.append(make_record(1, 16 * c, 1, const=strong, options=(c,), commit=c, drain=True))
        records.append(make_record(1, 16 * c + 1, 1, const=weak, options=(c,)))
    records = write_case("scale", configs, records)

    for record in records[0::2]:
        word = record["results"][0][0]
        value = model.metric_value(word & 0xFFFF, word >> 16 & 0x3F)
        assert abs(value - (1 << 16)) <= (1 << 16) * 2.0 ** -14, value
    for record in records[1::2]:
        word = record["results"][0][0]
        value = model.metric_value(word & 0xFFFF, word >> 16 & 0x3F)
        assert 11 < value < 13, value


def commit():
    rng = random.Random(303)
    base = model.Config(16, 8, 0, floors(rng, 0, 1 << 12))
    held = model.Config(13, 8, 0, floors(rng, 0, 1 << 12))
    configs = [
        base,
        model.Config(15, 6, model.metric_key(0x8000, 30), floors(rng, 0, 1 << 13)),
        model.Config(14, 7, 0, floors(rng, 1 << 8, 1 << 14)),
        model.Config(16, 5, model.metric_key(0x9000, 31), floors(rng, 0, 1 << 11)),
        held,
        model.Config(16, held.max_picks, held.sinr_min, list(held.noise_floor)),
        model.Config(17, 4, 0, floors(rng, 1 << 4, 1 << 16)),
    ]
    records = []

    # three commits around subband 5
    for s in range(32):
        shifts = [rng.randint(0, 3) for _ in range(16)]
        records.append(make_record(16, s, rng.getrandbits(32), shifts, rng.randint(0, 3),
                                   options=(0, 1, 2, 3)))

    # commit while results are held back
    for s in range(32):
        shifts = [rng.randint(0, 3) for _ in range(16)]
        records.append(make_record(16, 32 + s, rng.getrandbits(32), shifts, options=(3, 4)))

    # shift change while the earlier subband is in selection
    shifts = [rng.randint(0, 2) for _ in range(16)]
    records.append(make_record(16, 64, rng.getrandbits(32), shifts, options=(4,), drain=True))
    records.append(make_record(16, 65, rng.getrandbits(32), shifts, options=(4,), drain=True))
    records.append(make_record(16, 66, rng.getrandbits(32), shifts, options=(5,)))

    # core reset after edits that were never committed
    records.append(make_record(16, 67, rng.getrandbits(32), shifts, options=(5,), drain=True, reset=True))
    records.append(make_record(7, 68, rng.getrandbits(32), 1, options=(5,)))
    records.append(make_record(16, 69, rng.getrandbits(32), shifts, options=(6,), commit=6, drain=True))

    records = write_case("commit", configs, records)
    for s, record in enumerate(records):
        distinct(record, "commit subband %d" % s)


def errors():
    rng = random.Random(404)
    configs = [model.Config(16, 8, 0, floors(rng, 0, 1 << 12))]
    records = []
    next_id = [0]

    def fresh():
        next_id[0] += 1
        return next_id[0] & 0xFF

    def good(count=4, **options):
        return make_record(count, fresh(), rng.getrandbits(32), [rng.randint(0, 3) for _ in range(16)], **options)

    # single errors for the interrupt checks
    for n in range(12):
        kind = n % 3
        if kind == 0:
            records.append(make_record(16, fresh(), rng.getrandbits(32), beats=1))
        elif kind == 1:
            records.append(make_record(1, fresh(), rng.getrandbits(32), changes=[(rng.randint(1, 255), 1 << 13)]))
        else:
            records.append(make_record(0, fresh(), rng.getrandbits(32), groups=1, beats=1))

    # two events in consecutive cycles
    records.append(make_record(16, fresh(), rng.getrandbits(32), beats=1))
    records.append(make_record(0, fresh(), rng.getrandbits(32), groups=1, beats=1))
    records.append(make_record(16, fresh(), rng.getrandbits(32), beats=1))
    records.append(make_record(16, fresh(), rng.getrandbits(32), beats=1))

    # each protocol error inside a sustained stream
    records.append(good(16))
    records.append(make_record(16, fresh(), rng.getrandbits(32), beats=700))
    records.append(good())
    records.append(make_record(16, fresh(), rng.getrandbits(32), beats=1024 + 37))
    records.append(good())
    records.append(make_record(16, fresh(), rng.getrandbits(32), changes=[(500, 1 << 7)]))
    records.append(good())
    records.append(make_record(3, fresh(), rng.getrandbits(32), changes=[(255, 1 << 15)]))
    records.append(good())
    records.append(make_record(0, fresh(), rng.getrandbits(32), groups=1))
    records.append(good())
    records.append(make_record(17, fresh(), rng.getrandbits(32), groups=4, beats=1280))
    records.append(good(16))
    records.append(make_record(31, fresh(), rng.getrandbits(32), groups=1, beats=300, changes=[(3, 1)]))
    records.append(good(13))
    records.append(make_record(2, fresh(), rng.getrandbits(32), changes=[(255, 1 << 5)]))
    records.append(make_record(16, fresh(), rng.getrandbits(32), changes=[(600, 1 << 9), (1023, 1)]))
    records.append(good(2))

    # core reset at beats 0, 1, 400 and 1023
    for beat in (0, 1, 400, 1023):
        subband_id = fresh()
        seed = rng.getrandbits(32)
        records.append(make_record(16, subband_id, seed, beats=beat, cut=True, drain=True))
        records.append(make_record(16, subband_id, seed, start=beat, reset=True))
        records.append(good(16 if beat == 1023 else 5))

    # one-beat bad subbands against a full result queue
    for n in range(96):
        count = rng.choice([0, 16, 17, 2, 31])
        beats = 1
        changes = []
        if count == 2:
            beats = 2
            changes = [(1, 1 << 14)]
        records.append(make_record(count, fresh(), rng.getrandbits(32), groups=1, beats=beats, changes=changes,
                                   drain=(n == 0)))
    records.append(good(16))
    records.append(good(1))

    # est_tuser changed on the beats just before est_tlast
    records.append(make_record(5, fresh(), rng.getrandbits(32), changes=[(510, 0x5A << 5)]))
    records.append(make_record(4, fresh(), rng.getrandbits(32), changes=[(254, 1)]))
    records.append(make_record(16, fresh(), rng.getrandbits(32), changes=[(1021, 1 << 3), (1022, 1 << 3)]))
    records.append(good(3))
    write_case("errors", configs, records)


def small():
    configs = [model.Config(16, 8, 0, [1 << 10] * 32)]
    rng = random.Random(505)
    records = []
    counts = (1, 2, 3, 5, 13)
    for count in counts:
        records.append(make_record(16, len(records), rng.getrandbits(32), rng.randint(0, 2)))
        records.append(make_record(16, len(records), rng.getrandbits(32), rng.randint(0, 2)))
        records.append(make_record(count, len(records), rng.getrandbits(32), [rng.randint(0, 3) for _ in range(16)]))
    for count in counts:
        records.append(make_record(count, len(records), rng.getrandbits(32), [rng.randint(0, 3) for _ in range(16)],
                                   drain=True, reset=True))
    records = write_case("small", configs, records)
    for record in records:
        assert len(record["results"][0]) == min(record["count"], 8)


def resets():
    rng = random.Random(606)
    shared = floors(rng, 0, 1 << 14)
    configs = [
        model.Config(15, 7, 0, floors(rng, 0, 1 << 12)),
        DEFAULT,
        model.Config(12, 8, model.metric_key(0x8000, 20), shared),
        DEFAULT,
        model.Config(16, 5, 0, shared),
    ]
    records = []

    def small_record(options):
        return make_record(rng.randint(1, 8), len(records), rng.getrandbits(32), rng.randint(0, 2), options=options)

    # core reset alone in mid-traffic
    for s in range(12):
        records.append(small_record((0,)))

    # presetn alone in mid-traffic
    for s in range(8):
        records.append(small_record((0, 1)))
    for s in range(3):
        records.append(small_record((1,)))

    # minimum lengths, then sweeps over a commit handshake
    for s in range(3):
        records.append(small_record((2, 3)))
    for s in range(96):
        records.append(small_record((2, 4)))
    for s in range(12):
        records.append(small_record((3,)))

    # sweep over an error transfer
    for s in range(40):
        records.append(make_record(16, len(records), rng.getrandbits(32), beats=1))
        records.append(make_record(0, len(records), rng.getrandbits(32), groups=1, beats=1))

    # COMMIT around the first pclk cycle that sees a core reset, then presetn at its minimum length
    swept = []
    for s in range(18):
        swept.append(make_record(8, len(records), rng.getrandbits(32), rng.randint(0, 2), options=(2, 4)))
        records.append(swept[-1])
    for s in range(4):
        swept.append(make_record(8, len(records), rng.getrandbits(32), rng.randint(0, 2), options=(2, 3)))
        records.append(swept[-1])
    write_case("resets", configs, records)
    for record in swept:
        assert record["results"][0] != record["results"][1]


def test_mode():
    rng = random.Random(808)
    configs = [model.Config(15, 8, 0, floors(rng, 0, 1 << 12)), DEFAULT]
    records = []

    # before and after a core reset, then after each APB reset
    for s in range(8):
        options = (0,) if s < 4 else (1,)
        records.append(make_record(rng.randint(2, 8), s, rng.getrandbits(32), rng.randint(0, 2), options=options))
    write_case("test_mode", configs, records)


def registers():
    rng = random.Random(707)
    configs = [model.Config(16, 8, 0, floors(rng, 0, 1 << 12))]
    records = [make_record(4, s, rng.getrandbits(32), 1) for s in range(3)]
    write_case("registers", configs, records)


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    workload()
    for seed in (1, 2, 3):
        random_case(seed)
    scale()
    commit()
    errors()
    small()
    resets()
    test_mode()
    registers()


if __name__ == "__main__":
    main()
