#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbf_model as model
import tables

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
BOX = 1 << 24

results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL {}: got {!r}, want {!r}".format(name, got, want))


def raises(name, function, *arguments):
    try:
        function(*arguments)
    except ValueError:
        results["passed"] += 1
        return
    results["failed"] += 1
    print("FAIL {}: no error raised".format(name))


def atom(x, y, z, q=0, a=0, b=0, tag=0):
    return model.Atom(x=x % BOX, y=y % BOX, z=z % BOX, q=q, a=a, b=b, tag=tag)


def flat_table(terms):
    return [model.pack_segment(terms)] * model.SEGMENTS


# RECORDS

def test_records():
    record = atom(0x123456, 0xABCDEF, 0x000001, q=-2, a=0xFED, b=0x001, tag=0xFFFFF)
    word = 0xFFFFF001FEDFFE000001ABCDEF123456
    check("pack atom", model.pack_atom(record), word)
    check("unpack atom", model.unpack_atom(word), record)
    check("q = -2048", model.unpack_atom(0x800 << 72).q, -2048)
    check("q = 2047", model.unpack_atom(0x7FF << 72).q, 2047)
    check("pack force", model.pack_force(-1, 2, -2147483648, 0xABCDE), 0xABCDE_80000000_00000002_FFFFFFFF)
    check("unpack force", model.unpack_force(0xABCDE_80000000_00000002_FFFFFFFF), (-1, 2, -2147483648, 0xABCDE))

    terms = ((-32768, 8191, -1), (1, -1, 511), (0, -8192, -512))
    segment = model.pack_segment(terms, spare=0xA5)
    check("segment word", segment, 0xA5_0000800200_0001FFFDFF_80007FFFFF)
    check("unpack segment", model.unpack_segment(segment), [tuple(term) for term in terms])


# MATCH

def test_exclusion():
    home_tag = 0x00100
    for distance, want in ((-17, False), (-16, True), (0, True), (15, True), (16, False)):
        check("all ones, distance {}".format(distance),
              model.excluded(home_tag, 0xFFFFFFFF, home_tag + distance), want)
    for distance in (-17, -16, 0, 15, 16):
        check("mask 0, distance {}".format(distance), model.excluded(home_tag, 0, home_tag + distance), False)
    check("bit 0 is -16", model.excluded(home_tag, 1, home_tag - 16), True)
    check("bit 0 is not -15", model.excluded(home_tag, 1, home_tag - 15), False)
    check("bit 31 is 15", model.excluded(home_tag, 1 << 31, home_tag + 15), True)
    check("bit 16 is self", model.excluded(home_tag, 1 << 16, home_tag), True)
    check("across a group", model.excluded((5 << 5) | 31, 1 << 17, 6 << 5), True)
    check("across a group, back", model.excluded(6 << 5, 1 << 15, (5 << 5) | 31), True)
    check("tag wrap", model.excluded(0xFFFFF, 1 << 20, 0x00003), True)
    check("tag wrap, back", model.excluded(0x00002, 1 << 13, 0xFFFFF), True)
    check("far tag, equal members", model.excluded(0x00010, 0xFFFFFFFF, 0x10010), False)
    check("distance -2^19", model.tag_distance(0, 0x80000), -(1 << 19))


def test_coarse():
    check("d wraps up", model.wrapped_difference(5, BOX - 10), 15)
    check("d wraps down", model.wrapped_difference(BOX - 3, 7), -10)
    check("d = -2^23", model.wrapped_difference(1 << 23, 0), -(1 << 23))
    check("d = 2^23 - 1", model.wrapped_difference((1 << 23) - 1, 0), (1 << 23) - 1)
    check("|d| = 2^23 fails", model.inside_cutoff(-(1 << 23), 65535), False)

    home = atom(1000, 2000, 3000)
    for axis in range(3):
        for offset, want in ((1000, True), (1001, False), (-1000, True), (-1001, False)):
            shift = [0, 0, 0]
            shift[axis] = offset
            imported = atom(1000 - shift[0], 2000 - shift[1], 3000 - shift[2], tag=100)
            check("axis {} d = {}".format(axis, offset), model.matches(home, 0, imported, 1000), want)
    check("across the box edge", model.matches(atom(20, 0, 0), 0, atom(BOX - 900, 0, 0, tag=100), 1000), True)
    check("low bits in range", model.matches(atom(0, 0, 0), 0, atom(65536 + 5, 0, 0, tag=100), 65535), False)
    check("half box", model.matches(atom(0, 0, 0), 0, atom(1 << 23, 0, 0, tag=100), 65535), False)
    check("excluded", model.matches(home, 1 << 16, atom(1000, 2000, 3000), 1000), False)


# FORCE

def test_single_pair():
    table = [0] * model.SEGMENTS
    table[3] = model.pack_segment(((1000, -300, 40), (2000, -1000, 100), (500, -200, 30)))
    home = atom(8000, 1000, 20500, q=500, a=1000, b=300)
    imported = atom(1000, 3000, 20000, q=-300, a=2000, b=400, tag=77)
    trace = {}
    forces = model.pair_force(home, imported, 32768, table, trace)
    check("d", trace["d"], (7000, -2000, 500))
    check("r2", trace["r2"], 53250000)
    check("p", trace["p"], 1744896000000)
    check("beyond", trace["beyond"], False)
    check("index", trace["index"], 3)
    check("T", trace["T"], 178)
    check("v", trace["v"], [949, 1829, 466])
    check("qs", trace["qs"], -586)
    check("as", trace["a_scaled"], 7812)
    check("bs", trace["b_scaled"], 468)
    check("gsum", trace["gsum"], 13513946)
    check("g", trace["g"], 3299)
    check("F", forces, [90207, -25774, 6443])


def test_table_position():
    check("index 0 T 1023", model.table_position((1 << 39) - 1, 1)[1:], (False, 0, 1023))
    check("index 1 T 0", model.table_position(1 << 39, 1)[1:], (False, 1, 0))
    check("s just below 1", model.table_position((1 << 32) - 2, 32768)[1:], (False, 255, 1023))
    check("s = 1", model.table_position(1 << 32, 32768)[1:], (True, 0, 0))
    check("s = 4", model.table_position(1 << 34, 32768)[1:], (True, 0, 0))
    check("p[49] alone", model.table_position(1 << 34, 1 << 15)[0], 1 << 49)
    raises("p beyond 50 bits", model.table_position, 1 << 35, 1 << 15)

    table = flat_table(((28000, 0, 0), (29000, 0, 0), (0, 0, 0)))
    home = atom(0, 0, 0, q=-2048, a=4095)
    below = atom(-65535, -5, -362, q=-2048, a=4095, tag=50)
    above = atom(-65535, -256, -256, q=-2048, a=4095, tag=50)
    trace = {}
    forces = model.pair_force(home, below, 32768, table, trace)
    check("pair below 1", (trace["r2"], trace["beyond"], trace["index"], trace["T"]), ((1 << 32) - 2, False, 255, 1023))
    check("pair below 1, g", trace["g"], (16384 * 28000 + 65504 * 29000) >> 12)
    check("pair below 1, F", forces, [147395638, 11245, 814179])
    trace = {}
    forces = model.pair_force(home, above, 32768, table, trace)
    check("pair above 1", (trace["r2"], trace["beyond"], trace["index"], trace["T"]), ((1 << 32) + 1, True, 0, 0))
    check("pair above 1, F", forces, [0, 0, 0])


def test_horner():
    check("tie 1.5 up", model.round_step(512, 3), 2)
    check("tie -1.5 up", model.round_step(512, -3), -1)
    check("tie -0.5 up", model.round_step(512, -1), 0)
    check("tie 0.5 up", model.round_step(512, 1), 1)
    check("tie at 256", model.round_step(256, 6), 2)
    check("tie at 768", model.round_step(768, -2), -1)
    check("just below a tie", model.round_step(511, 1), 0)
    check("just below a negative tie", model.round_step(513, -1), -1)
    check("both steps tie, positive", model.horner(1000, 2000, 5, 512), 2002)
    check("both steps tie, negative", model.horner(3000, -1000, -3, 512), 2500)
    check("mixed signs", model.horner(300, 7, -1, 512), 304)
    check("largest v", model.horner(32767, 8191, 511, 1023), 41461)
    check("smallest v", model.horner(-32768, -8192, -512, 1023), -41463)
    check("T = 0", model.horner(-5, 8191, 511, 0), -5)


def test_products():
    table = flat_table(((4096, 0, 0), (0, 0, 0), (0, 0, 0)))
    home = atom(0, 0, 0, q=-1)
    check("qs floors -1/256", model.pair_force(home, atom(-1000, 0, 1000, q=1, tag=9), 1, table), [-4, 0, 3])
    check("qs of 1 is 0", model.pair_force(atom(0, 0, 0, q=1), atom(-1000, 0, 0, q=1, tag=9), 1, table), [0, 0, 0])
    trace = {}
    model.pair_force(atom(0, 0, 0, q=-2048, a=4095, b=4095), atom(-10, 0, 0, q=-2048, a=4095, b=4095, tag=9),
                     1, table, trace)
    check("largest factors", (trace["qs"], trace["a_scaled"], trace["b_scaled"]), (16384, 65504, 65504))


def test_accumulator_wrap():
    table = flat_table(((0, 0, 0), (32767, 0, 0), (0, 0, 0)))
    homes = [(model.pack_atom(atom(0, 0, 1000 * slot, a=4095, tag=0x100 + 64 * slot)), 1 << 16)
             for slot in range(model.HOME_ATOMS)]
    homes[1] = (model.pack_atom(atom(200000, 0, 0, a=4095, tag=0x50)), 1 << 16)
    forward = [model.pack_atom(atom(-40001, 0, 0, a=4095, tag=0x9000 + n)) for n in range(27)]
    backward = [model.pack_atom(atom(240001, 0, 0, a=4095, tag=0xA000 + n)) for n in range(27)]
    atoms = forward + backward
    beats = [(0, int(n == len(atoms) - 1), word) for n, word in enumerate(atoms)]
    for slot in range(2, model.HOME_ATOMS):
        homes[slot] = (model.pack_atom(atom(0, 5000000 + 100000 * slot, 0, tag=0x200 + 64 * slot)), 1 << 16)
    records, pairs = model.run(40001, 32768, table, [homes], beats)
    check("wrap pairs", pairs, [54])
    check("wrap past 2^31", model.unpack_force(records[0])[0] & 0xFFFFFFFF, 2210747742)
    check("wrap past -2^31", model.unpack_force(records[1])[0] & 0xFFFFFFFF, 2084219527)
    check("wrap, signed", model.unpack_force(records[0])[0], -2084219554)


# JOBS

def test_jobs():
    table = [0] * model.SEGMENTS
    table[3] = model.pack_segment(((1000, -300, 40), (2000, -1000, 100), (500, -200, 30)))
    homes = [(model.pack_atom(atom(0, 3000000 + 100000 * slot, 0, tag=0x1000 + 64 * slot)), 1 << 16)
             for slot in range(model.HOME_ATOMS)]
    homes[0] = (model.pack_atom(atom(8000, 1000, 20500, q=500, a=1000, b=300, tag=0x10)), 1 << 16)
    partner = model.pack_atom(atom(1000, 3000, 20000, q=-300, a=2000, b=400, tag=0x90000))
    beats = [
        (0, 1, partner),
        (1, 1, partner),
        (1, 0, partner),
        (0, 1, partner),
    ]
    records, pairs = model.run(65535, 32768, table, [homes, homes, homes], beats)
    pair_record = model.pack_force(90207, -25774, 6443, 0x10)
    cleared = model.pack_force(0, 0, 0, 0x10)
    check("pairs per job", pairs, [1, 0, 2])
    check("job 0 slot 0", records[0], pair_record)
    check("empty job slot 0", records[64], cleared)
    check("empty bit without last", records[128], model.pack_force(2 * 90207, -2 * 25774, 2 * 6443, 0x10))
    check("other slots", records[65], model.pack_force(0, 0, 0, 0x1000 + 64))
    check("record count", len(records), 192)
    raises("open job", model.split_jobs, [(0, 1, partner), (0, 0, partner)])
    raises("home set count", model.run, 65535, 32768, table, [homes], beats)
    raises("unloaded segment", model.run, 65535, 32768, table[:3], [homes], beats[:1])


# TABLE

def test_table():
    words, clamps = tables.build_table()
    check("segments", len(words), 256)
    check("spare bits", any(word >> 120 for word in words), False)
    check("clamp points", clamps, [11, 42, 26])
    check("same table twice", tables.build_table()[0], words)
    check("committed table", model.read_hex(tables.STANDARD_TABLE), words)
    check("coulomb at segment 255", model.unpack_segment(words[255])[0], (2, -2, 0))
    check("coulomb flat value", model.unpack_segment(words[0])[0], (28486, 0, 0))

    worst = 0.0
    for term in range(3):
        clamp = clamps[term]
        flat = model.unpack_segment(words[clamp])[term][0]
        for segment in range(clamp):
            check("flat term {} segment {}".format(term, segment),
                  model.unpack_segment(words[segment])[term], (flat, 0, 0))
        for segment in range(clamp, 256):
            c0, c1, c2 = model.unpack_segment(words[segment])[term]
            for t, fraction in ((0.0, 0), (0.5, 512)):
                exact = tables.float_value(term, (segment + t) / 256)
                worst = max(worst, abs(model.horner(c0, c1, c2, fraction) - exact))
            exact = tables.float_value(term, (segment + 1) / 256)
            worst = max(worst, abs(c0 + c1 + c2 - exact))
    check("fit within 1.5 units", worst <= 1.5, True)


# CASES

def test_cases():
    if not os.path.isdir(CASES_FOLDER):
        check("case folder", False, True)
        return
    names = sorted(name for name in os.listdir(CASES_FOLDER)
                   if os.path.isfile(os.path.join(CASES_FOLDER, name, "meta.hex")))
    check("cases present", len(names) >= 6, True)
    for name in names:
        check("case " + name, model.check_case(os.path.join(CASES_FOLDER, name)), 0)


def main():
    for test in (test_records, test_exclusion, test_coarse, test_single_pair, test_table_position,
                 test_horner, test_products, test_accumulator_wrap, test_jobs, test_table, test_cases):
        try:
            test()
        except Exception as error:
            results["failed"] += 1
            print("FAIL {}: {}: {}".format(test.__name__, type(error).__name__, error))
    print("{} passed, {} failed".format(results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
