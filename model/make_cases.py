#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from math import isqrt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbf_model as model
import tables

BOX = 1 << model.BOX_BITS
TAGS = 1 << model.TAG_BITS
SELF_MASK = 1 << 16
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
GENERATOR = "make_cases.py"

# charge in e/1024, then the two Lennard-Jones factors
ATOM_TYPES = {
    "OW": (-854, 2420, 1880),
    "HW": (427, 0, 0),
    "C": (-184, 2610, 2150),
    "N": (-481, 2330, 1950),
    "O": (-570, 2130, 1730),
    "H": (317, 410, 290),
    "NA": (1024, 930, 520),
    "CL": (-1024, 3560, 2680),
}
SINGLE_TYPES = ("C", "N", "O", "H", "OW", "HW", "NA", "CL")

# one nanometre is 50,000 position units
OH_BOND = 4785
HOH_ANGLE = math.radians(104.52)

GRID = BOX // 5
GRID_START = 1000003


# GEOMETRY

def wrap(value):
    return value % BOX


def shifted(position, offset):
    return tuple(wrap(p + o) for p, o in zip(position, offset))


def random_direction(rng):
    while True:
        vector = [2 * rng.random() - 1 for _ in range(3)]
        length = math.sqrt(sum(v * v for v in vector))
        if 0.1 < length <= 1:
            return [v / length for v in vector]


def random_offset(rng, low, high):
    direction = random_direction(rng)
    radius = low + (high - low) * rng.random()
    return tuple(int(round(radius * v)) for v in direction)


def grid_point(index, rng, jitter=20000):
    steps = (index % 5, index // 5 % 5, index // 25)
    return tuple(wrap(GRID_START + step * GRID + rng.randrange(-jitter, jitter + 1)) for step in steps)


def far_point(rng):
    # halfway between grid points on every axis, so it is far from every home atom
    return tuple(wrap(GRID_START + GRID // 2 + rng.randrange(5) * GRID + rng.randrange(-50000, 50001))
                 for _ in range(3))


def make_atom(position, kind, tag, q=None, a=None, b=None):
    charge, repulsion, dispersion = ATOM_TYPES[kind]
    return model.Atom(x=position[0], y=position[1], z=position[2],
                      q=charge if q is None else q,
                      a=repulsion if a is None else a,
                      b=dispersion if b is None else b,
                      tag=tag % TAGS)


def water(rng, oxygen, first_tag):
    u = random_direction(rng)
    helper = random_direction(rng)
    dot = sum(x * y for x, y in zip(u, helper))
    w = [h - dot * x for h, x in zip(helper, u)]
    length = math.sqrt(sum(x * x for x in w)) or 1.0
    w = [x / length for x in w]
    first = [OH_BOND * x for x in u]
    second = [OH_BOND * (math.cos(HOH_ANGLE) * x + math.sin(HOH_ANGLE) * y) for x, y in zip(u, w)]
    return [make_atom(oxygen, "OW", first_tag),
            make_atom(shifted(oxygen, [int(round(v)) for v in first]), "HW", first_tag + 1),
            make_atom(shifted(oxygen, [int(round(v)) for v in second]), "HW", first_tag + 2)]


def molecule_masks(size):
    masks = []
    for member in range(size):
        mask = 0
        for partner in range(size):
            mask |= 1 << (partner - member + 16)
        masks.append(mask)
    return masks


# TABLE POSITION SEARCH

def r2_window(inv_rc2, high_bits, index, fraction):
    low_product = (high_bits << 47) | (index << 39) | (fraction << 29)
    high_product = low_product + (1 << 29)
    return -(-low_product // inv_rc2), -(-high_product // inv_rc2)


def solve_r2(low, high, limit, rng=None, keep_order=False):
    start = min(isqrt(high - 1), limit)
    for dx in range(start, max(start - 400, -1), -1):
        rest_low = max(low - dx * dx, 0)
        rest_high = high - dx * dx
        if rest_high <= 0:
            continue
        for dy in range(0, min(isqrt(rest_high - 1), limit) + 1):
            need = rest_low - dy * dy
            dz = 0 if need <= 0 else isqrt(need - 1) + 1
            if dz <= limit and dy * dy + dz * dz < rest_high and dx * dx + dy * dy + dz * dz >= low:
                vector = [dx, dy, dz]
                if rng is not None:
                    vector = [v if rng.random() < 0.5 else -v for v in vector]
                    if not keep_order:
                        rng.shuffle(vector)
                return tuple(vector)
    raise ValueError("no difference vector for r2 in [{}, {})".format(low, high))


def difference_for(inv_rc2, cutoff, rng, index, fraction, high_bits=0, keep_order=False):
    low, high = r2_window(inv_rc2, high_bits, index, fraction)
    return solve_r2(low, high, cutoff, rng, keep_order)


def step_difference(inv_rc2, cutoff, rng, index, fraction):
    # a difference whose product lies less than 2^11 above the start of step T, or None where none does
    start = index << 39 | fraction << 29
    r2 = -(-start // inv_rc2)
    if r2 * inv_rc2 >= start + (1 << 11):
        return None
    try:
        return solve_r2(r2, r2 + 1, cutoff, rng)
    except ValueError:
        return None


# CASE BUILDER

class CaseBuilder:
    def __init__(self, name, seed, cutoff, inv_rc2, segments, table=None):
        self.name = name
        self.rng = random.Random(seed)
        self.cutoff = cutoff
        self.inv_rc2 = inv_rc2
        self.segments = segments
        self.table = table if table is not None else tables.build_table()[0]
        self.home_sets = []
        self.beats = []
        self.intended = {}
        self.next_tag = 0xC0000

    def fresh_tag(self, count=1):
        tag = self.next_tag
        self.next_tag += count + 40
        return tag

    def add_job(self, homes, atoms, intended=None, flagged=()):
        job = len(self.home_sets)
        if len(homes) != model.HOME_ATOMS:
            raise ValueError("a home set has 64 atoms")
        self.home_sets.append([(model.pack_atom(atom), mask) for atom, mask in homes])
        if intended:
            for position, slots in intended.items():
                self.intended[(job, position)] = set(slots)
        for position, atom in enumerate(atoms):
            empty = int(position in flagged)
            self.beats.append((empty, int(position == len(atoms) - 1), model.pack_atom(atom)))
        return job

    def add_empty_job(self, homes, filler=None):
        job = len(self.home_sets)
        self.home_sets.append([(model.pack_atom(atom), mask) for atom, mask in homes])
        word = 0 if filler is None else model.pack_atom(filler)
        self.beats.append((1, 1, word))
        return job

    def grid_homes(self, first_tag, spacing=1000, kinds=None):
        homes = []
        for slot in range(model.HOME_ATOMS):
            kind = kinds[slot] if kinds else self.rng.choice(SINGLE_TYPES)
            homes.append((make_atom(grid_point(slot, self.rng), kind, first_tag + spacing * slot), SELF_MASK))
        return homes

    def near(self, home, offset, kind=None, tag=None, **fields):
        # the import sits at home minus offset, so the wrapped difference is offset
        position = shifted((home.x, home.y, home.z), [-o for o in offset])
        kind = kind or self.rng.choice(SINGLE_TYPES)
        return make_atom(position, kind, self.fresh_tag() if tag is None else tag, **fields)

    def run(self):
        matched = {}
        segments_used = set()
        ties = {"h1 up": 0, "h1 down": 0, "v up": 0, "v down": 0}

        def tracer(job, position, slot, trace):
            matched.setdefault((job, position), set()).add(slot)
            segments_used.add(trace["index"])
            fraction = trace["T"]
            for c0, c1, c2 in trace["terms"]:
                h1 = c1 + model.round_step(fraction, c2)
                for name, coefficient in (("h1", c2), ("v", h1)):
                    product = fraction * coefficient
                    if product % 1024 == 512:
                        ties[name + (" up" if product > 0 else " down")] += 1

        records, pair_counts = model.run(self.cutoff, self.inv_rc2, self.table[:self.segments],
                                         self.home_sets, self.beats, tracer)
        for key, slots in self.intended.items():
            if matched.get(key, set()) != slots:
                raise ValueError("{}: job {} atom {} matches slots {}, intended {}".format(
                    self.name, key[0], key[1], sorted(matched.get(key, set())), sorted(slots)))
        return records, pair_counts, segments_used, ties

    def write(self, folder):
        records, pair_counts, segments_used, ties = self.run()
        os.makedirs(folder, exist_ok=True)
        meta = [len(self.home_sets), len(self.beats), self.cutoff, self.inv_rc2, self.segments]
        home_words = [word for home_set in self.home_sets for pair in home_set for word in pair]
        import_words = [empty << 129 | last << 128 | word for empty, last, word in self.beats]
        model.write_hex(os.path.join(folder, "meta.hex"), meta, 8, GENERATOR)
        model.write_hex(os.path.join(folder, "table.hex"), self.table, 32, GENERATOR)
        model.write_hex(os.path.join(folder, "home.hex"), home_words, 32, GENERATOR)
        model.write_hex(os.path.join(folder, "import.hex"), import_words, 33, GENERATOR)
        model.write_hex(os.path.join(folder, "expect.hex"), records, 29, GENERATOR)
        model.write_hex(os.path.join(folder, "pairs.hex"), pair_counts, 8, GENERATOR)
        return {"jobs": len(self.home_sets), "beats": len(self.beats), "pairs": sum(pair_counts),
                "segments used": "{} to {}".format(min(segments_used), max(segments_used)),
                "ties": ties}


# SPARSE AND DENSE STREAMS

def random_cloud(rng, origin, side, count, first_tag, kinds=SINGLE_TYPES):
    atoms = []
    for number in range(count):
        position = shifted(origin, [rng.randrange(side) for _ in range(3)])
        atoms.append(make_atom(position, rng.choice(kinds), first_tag + number))
    return atoms


def too_close(position, others, spacing):
    for other in others:
        d = [model.wrapped_difference(p, getattr(other, axis)) for p, axis in zip(position, "xyz")]
        if d[0] * d[0] + d[1] * d[1] + d[2] * d[2] < spacing * spacing:
            return True
    return False


def water_cloud(rng, origin, side, count, first_tag, margin=OH_BOND, avoid=(), spacing=0):
    atoms = []
    tag = first_tag

    def place():
        while True:
            position = shifted(origin, [rng.randrange(margin, side - margin) for _ in range(3)])
            if not too_close(position, avoid, spacing):
                return position

    while len(atoms) + 3 <= count:
        atoms.extend(water(rng, place(), tag))
        tag += 3
    while len(atoms) < count:
        atoms.append(make_atom(place(), rng.choice(("NA", "CL")), tag))
        tag += 1
    return atoms


def water_home_set(rng, origin, side, first_tag):
    atoms = water_cloud(rng, origin, side, model.HOME_ATOMS, first_tag)
    masks = molecule_masks(3) * 21 + [SELF_MASK]
    return list(zip(atoms, masks))


def sparse_job(case, origin, side, count, home_tag, water_like):
    rng = case.rng
    if water_like:
        homes = water_home_set(rng, origin, side, home_tag)
        atoms = water_cloud(rng, origin, side, count, case.fresh_tag(count))
        # the home cell's own atoms come back in the stream, so self and partner exclusions occur
        copies = [atom for atom, mask in homes[3:9]]
        spot = rng.randrange(0, count - len(copies))
        atoms[spot:spot + len(copies)] = copies
    else:
        homes = [(atom, SELF_MASK) for atom in random_cloud(rng, origin, side, model.HOME_ATOMS, home_tag)]
        atoms = random_cloud(rng, origin, side, count, case.fresh_tag(count))
    case.next_tag += count
    return case.add_job(homes, atoms)


# CASES

def build_workload():
    case = CaseBuilder("workload", 1001, cutoff=60000, inv_rc2=39094, segments=256)
    rng = case.rng
    side = 430000

    # SPARSE JOBS
    origins = [(2500000, 7100000, 12000000), (BOX - side // 2, 300000, 9000000),
               (6000000, BOX - side // 3, 4400000), (11000000, 5200000, BOX - side // 2),
               (15500000, 15000000, 800000)]
    for number, count in enumerate((320, 301, 352, 333, 310)):
        sparse_job(case, origins[number], side, count, 0x01000 + 0x100 * number, water_like=True)

    # SATURATING JOBS
    # Every import must lie within CUTOFF of all 64 home atoms on every axis.
    for number, count in enumerate((224, 224)):
        origin = (8000000 + 90000 * number, 8000000, 8000000)
        homes = water_home_set(rng, origin, 36000, 0x02000 + 0x100 * number)
        low = [max((getattr(atom, axis) - origin[index]) % BOX for atom, _ in homes) - case.cutoff
               for index, axis in enumerate("xyz")]
        high = [min((getattr(atom, axis) - origin[index]) % BOX for atom, _ in homes) + case.cutoff
                for index, axis in enumerate("xyz")]
        inner = [lo + OH_BOND + 1 for lo in low]
        side_inner = min(hi - OH_BOND - 1 - lo for lo, hi in zip(inner, high))
        atoms = water_cloud(rng, shifted(origin, inner), side_inner, count, case.fresh_tag(count), margin=0,
                            avoid=[atom for atom, _ in homes], spacing=9000)
        case.next_tag += count
        intended = {position: range(model.HOME_ATOMS) for position in range(count)}
        case.add_job(homes, atoms, intended)
    return case


def edges_table():
    words = list(tables.build_table()[0])
    top = ((32767, 8191, 511), (32767, 8191, 511), (-32768, -8192, -512))
    bottom = ((-32768, -8192, -512), (-32768, -8192, -512), (32767, 8191, 511))
    words[200] = model.pack_segment(top, spare=0xFF)
    words[201] = model.pack_segment(bottom, spare=0xA5)
    # ties at T = 512 in both Horner steps, rounded up for either sign
    words[150] = model.pack_segment(((1000, 2000, 5), (3000, -1000, -3), (300, 7, -1)), spare=0x5A)
    # ties at T = 256 and 768
    words[151] = model.pack_segment(((-1200, 1000, 6), (2500, -998, -2), (700, 30, -6)), spare=0x3C)
    return words


def probe_tags_and_masks(case, homes, atoms, intended, tags, masks, rng):
    # Two imports per home that its mask excludes and two that it passes, all inside the cutoff.
    for slot in range(model.HOME_ATOMS):
        atom, _ = homes[slot]
        homes[slot] = (atom._replace(tag=tags[slot]), masks[slot])
    window = [distance for distance in range(model.EXCLUDE_LOW, model.EXCLUDE_HIGH + 1) if distance != 0]
    for slot in range(model.HOME_ATOMS):
        home = homes[slot][0]
        excluded = [distance for distance in window if masks[slot] >> (distance + 16) & 1]
        passed = [distance for distance in window if not masks[slot] >> (distance + 16) & 1]
        for distance in rng.sample(excluded, 2) + rng.sample(passed, 2):
            intended[len(atoms)] = [] if distance in excluded else [slot]
            atoms.append(case.near(home, random_offset(rng, 20000, 50000), rng.choice(("NA", "CL")),
                                   tag=home.tag + distance))


def build_edges():
    case = CaseBuilder("edges", 2002, cutoff=65535, inv_rc2=30000, segments=256, table=edges_table())
    rng = case.rng
    cutoff = case.cutoff
    probe_rng = random.Random(2012)
    first_tags = []

    def moderate():
        return random_offset(rng, 20000, 50000)

    # EXCLUSION AND COARSE CUTOFF
    homes = case.grid_homes(0x10000, kinds=["O"] * 64)
    atoms = []
    intended = {}

    def add(slot_list, atom):
        intended[len(atoms)] = slot_list
        atoms.append(atom)

    def set_home(slot, tag=None, mask=None, **fields):
        atom, old_mask = homes[slot]
        if tag is not None:
            fields["tag"] = tag
        homes[slot] = (atom._replace(**fields), old_mask if mask is None else mask)
        return homes[slot][0]

    home = set_home(1, tag=0x12345, mask=0xFFFFFFFF)
    for distance, hit in ((-17, True), (-16, False), (-1, False), (0, False), (15, False), (16, True),
                          (0x10000, True), (-(1 << 19), True)):
        add([1] if hit else [], case.near(home, moderate(), tag=home.tag + distance))

    home = set_home(10, tag=0x23456, mask=SELF_MASK | 1 | 1 << 31)
    for distance, hit in ((-16, False), (-15, True), (0, False), (14, True), (15, False)):
        add([10] if hit else [], case.near(home, moderate(), tag=home.tag + distance))

    home = set_home(19, tag=0x34567, mask=0)
    for distance in (0, -16, 15):
        add([19], case.near(home, moderate(), tag=home.tag + distance))

    group_end = (0x1A2 << 5) | 31
    home = set_home(31, tag=group_end, mask=SELF_MASK | 1 << 17 | 1 << 18)
    for distance, hit in ((1, False), (2, False), (3, True)):
        add([31] if hit else [], case.near(home, moderate(), tag=group_end + distance))

    home = set_home(32, tag=group_end + 1, mask=SELF_MASK | 1 << 15 | 1 << 14)
    for distance, hit in ((-1, False), (-2, False), (-3, True)):
        add([32] if hit else [], case.near(home, moderate(), tag=group_end + 1 + distance))

    home = set_home(44, tag=0xFFFFE, mask=SELF_MASK | 1 << 17 | 1 << 18 | 1 << 19)
    for distance, hit in ((1, False), (2, False), (3, False), (4, True)):
        add([44] if hit else [], case.near(home, moderate(), tag=0xFFFFE + distance))

    home = set_home(54, tag=0x00003, mask=0x0000FFFF | SELF_MASK)
    for distance, hit in ((-4, False), (-16, False), (-17, True)):
        add([54] if hit else [], case.near(home, moderate(), tag=3 + distance))

    home = set_home(61, tag=0x45678, mask=1 << 23)
    for distance, hit in ((6, True), (7, False), (8, True)):
        add([61] if hit else [], case.near(home, moderate(), tag=home.tag + distance))

    # |d| = CUTOFF and CUTOFF + 1 on each axis and sign, with the strongest dispersion
    slots = (2, 3, 11, 12, 20, 21)
    for number, slot in enumerate(slots):
        home = set_home(slot, b=4095, a=0, q=0)
        axis = number // 2
        sign = 1 if number % 2 == 0 else -1
        for extra, hit in ((0, True), (1, False)):
            offset = [0, 0, 0]
            offset[axis] = sign * (cutoff + extra)
            add([slot] if hit else [], case.near(home, offset, "CL", b=4095, a=0, q=0))
        offset = [rng.randrange(-30000, 30000) for _ in range(3)]
        offset[axis] = sign * cutoff
        add([slot], case.near(home, offset, "CL", b=4095, a=0, q=0))
    home = homes[4][0]
    add([4], case.near(home, (cutoff, -cutoff, cutoff), "CL"))
    add([], case.near(home, (cutoff, -cutoff, cutoff + 1), "CL"))
    add([], case.near(home, (-cutoff - 1, cutoff, -cutoff), "CL"))
    case.add_job(homes, atoms, intended)
    first_tags.append([atom.tag for atom, _ in homes])

    # WRAP, BEYOND AND SEGMENT EDGES
    homes = case.grid_homes(0x20000)
    atoms = []
    intended = {}
    set_home(5, x=7)
    set_home(13, x=BOX - 9)
    set_home(22, y=3)
    set_home(30, z=BOX - 1)
    for slot, offset in ((5, (30005, 100, -200)), (5, (-40000, 0, 0)), (13, (-40007, 5, 5)),
                         (13, (25000, -3000, 0)), (22, (1200, 33333, -9)), (30, (0, 0, -45678))):
        add([slot], case.near(homes[slot][0], offset))
    half = 1 << 23
    for number, along in enumerate((half, half - 1, -(half - 1), 65536 + 100, -(65536 + 100),
                                    half + 100, half - 65536 + 100, -(1 << 20) - 3)):
        slot = 40 + number % 6
        axis = number % 3
        offset = [rng.randrange(-2000, 2000) for _ in range(3)]
        offset[axis] = along
        add([], case.near(homes[slot][0], offset))

    targets = (
        (6, 0, 0, 0), (7, 0, 0, 1023), (8, 0, 1, 0), (9, 0, 254, 1023), (14, 0, 255, 0),
        (15, 0, 255, 1023), (16, 1, 0, 0), (17, 1, 3, 700), (18, 2, 17, 5), (23, 2, 100, 512),
    )
    for slot, high_bits, index, fraction in targets:
        set_home(slot, q=-1700, a=3900, b=4095)
        offset = difference_for(case.inv_rc2, cutoff, rng, index, fraction, high_bits)
        add([slot], case.near(homes[slot][0], offset, "CL", q=1900, a=3000, b=4095))

    # s just below 1 and the first reachable value at or above 1
    limit = (1 << 47) // case.inv_rc2
    for slot, r2 in ((24, limit - 1 if limit * case.inv_rc2 == 1 << 47 else limit), (25, limit + 1)):
        set_home(slot, q=900, a=0, b=4095)
        offset = solve_r2(r2, r2 + 1, cutoff, rng)
        add([slot], case.near(homes[slot][0], offset, "CL", q=-2000, a=0, b=4095))
    add([26], case.near(homes[26][0], (0, 0, 0), "NA"))
    add([26], case.near(homes[26][0], (1, 0, 0), "NA"))
    case.add_job(homes, atoms, intended)
    first_tags.append([atom.tag for atom, _ in homes])

    # HORNER TIES, EXTREME COEFFICIENTS AND PRODUCT SIGNS
    homes = case.grid_homes(0x30000)
    atoms = []
    intended = {}
    for slot, index, fraction in ((0, 150, 512), (1, 150, 512), (8, 151, 256), (9, 151, 768),
                                  (2, 12, 512), (3, 13, 512), (10, 14, 256), (11, 20, 768)):
        set_home(slot, q=-1500, a=2000, b=3000)
        for _ in range(2):
            offset = difference_for(case.inv_rc2, cutoff, rng, index, fraction)
            add([slot], case.near(homes[slot][0], offset, "C", q=1300, a=2200, b=2100))
    for slot, index in ((16, 200), (17, 201), (24, 200), (25, 201)):
        charge = -2048 if slot < 24 else 2047
        set_home(slot, q=charge, a=4095, b=4095)
        for fraction in (0, 1023):
            offset = difference_for(case.inv_rc2, cutoff, rng, index, fraction)
            add([slot], case.near(homes[slot][0], offset, "CL", q=-2048, a=4095, b=4095))
    for slot, home_q, import_q in ((33, -1, 1), (34, 1, 1), (35, 1, -1), (36, -1, -1), (37, 3, -3),
                                  (38, -2048, -2048), (39, 2047, -2048), (40, 2047, 2047)):
        set_home(slot, q=home_q, a=0, b=0)
        offset = random_offset(rng, 3000, 30000)
        add([slot], case.near(homes[slot][0], offset, "O", q=import_q, a=0, b=0))
    for slot, home_factor, import_factor in ((48, 1, 255), (49, 4095, 1), (50, 16, 16), (51, 4095, 4095)):
        set_home(slot, q=0, a=home_factor, b=import_factor)
        offset = random_offset(rng, 3000, 30000)
        add([slot], case.near(homes[slot][0], offset, "O", q=0, a=import_factor, b=home_factor))

    # TAG BITS AND MASKS IN EVERY SLOT
    # Jobs 2 and 3 take the complemented tags of jobs 0 and 1 in the same bank, and masks that are
    # each other's complement, so every stored tag and mask bit is seen both ways.
    probe_masks = [probe_rng.getrandbits(32) for _ in range(model.HOME_ATOMS)]
    probe_tags_and_masks(case, homes, atoms, intended, [tag ^ (TAGS - 1) for tag in first_tags[0]],
                         probe_masks, probe_rng)
    case.add_job(homes, atoms, intended)

    # ACCUMULATOR WRAP
    homes = case.grid_homes(0x40000)
    atoms = []
    intended = {}
    for slot, index, sign, count in ((9, 200, 1, 20), (18, 200, -1, 20), (27, 30, 1, 48)):
        set_home(slot, q=-2048, a=4095, b=4095 if index == 200 else 0)
        for _ in range(count):
            offset = difference_for(case.inv_rc2, cutoff, rng, index, rng.randrange(1024), keep_order=True)
            offset = (sign * abs(offset[0]), offset[1], offset[2])
            add([slot], case.near(homes[slot][0], offset, "CL", q=-2048, a=4095,
                                  b=4095 if index == 200 else 0))
    probe_tags_and_masks(case, homes, atoms, intended, [tag ^ (TAGS - 1) for tag in first_tags[1]],
                         [mask ^ 0xFFFFFFFF for mask in probe_masks], probe_rng)
    case.add_job(homes, atoms, intended)
    return case


def designed_home_set(case, first_tag, cluster_tile=None):
    homes = case.grid_homes(first_tag)
    if cluster_tile is not None:
        centre = homes[8 * cluster_tile][0]
        for slot in range(8 * cluster_tile, 8 * cluster_tile + 8):
            atom, mask = homes[slot]
            position = shifted((centre.x, centre.y, centre.z), [case.rng.randrange(-4000, 4001) for _ in range(3)])
            homes[slot] = (atom._replace(x=position[0], y=position[1], z=position[2]), mask)
    return homes


def designed_atoms(case, homes, plan, low=3000, high=14000):
    atoms = []
    intended = {}
    for slots in plan:
        if slots:
            anchor = homes[slots[0]][0]
            atom = case.near(anchor, random_offset(case.rng, low, high))
        else:
            atom = make_atom(far_point(case.rng), case.rng.choice(SINGLE_TYPES), case.fresh_tag())
        intended[len(atoms)] = slots
        atoms.append(atom)
    return atoms, intended


def fix_pair_slots(home_set, plan):
    # a plan entry with two slots needs those home atoms close to each other
    for slots in plan:
        if len(slots) == 2:
            first = home_set[slots[0]][0]
            atom, mask = home_set[slots[1]]
            position = shifted((first.x, first.y, first.z), (3000, -2000, 1000))
            home_set[slots[1]] = (atom._replace(x=position[0], y=position[1], z=position[2]), mask)


def build_short_jobs():
    case = CaseBuilder("short_jobs", 3003, cutoff=65535, inv_rc2=65535, segments=64)
    rng = case.rng
    tag = [0x50000]

    def homes(cluster_tile=None):
        tag[0] += 0x1000
        return designed_home_set(case, tag[0], cluster_tile)

    def job(plan):
        home_set = homes()
        fix_pair_slots(home_set, plan)
        atoms, intended = designed_atoms(case, home_set, plan)
        return case.add_job(home_set, atoms, intended)

    def random_plan(count):
        plan = []
        for _ in range(count):
            plan.append([] if rng.random() < 0.3 else [rng.randrange(64)])
        return plan

    # ONE ATOM, LAST ATOM ONLY, EMPTY JOBS
    job([[0]])
    job([[]] * 39 + [[51]])
    home_set = homes()
    filler = case.near(home_set[5][0], (2000, 1000, -500))
    case.add_empty_job(home_set, filler)

    # beyond pairs with p[49:47] from 1 to 5 on loaded segments
    home_set = homes()
    atoms, intended = designed_atoms(case, home_set, random_plan(24))
    for number, high_bits in enumerate((1, 2, 3, 4, 5)):
        slot = 8 * number + 3
        offset = difference_for(case.inv_rc2, case.cutoff, rng, rng.randrange(64), rng.randrange(1024), high_bits)
        intended[len(atoms)] = [slot]
        atoms.append(case.near(home_set[slot][0], offset, "CL", q=-2000, a=4000, b=100))
    atoms_tail, intended_tail = designed_atoms(case, home_set, random_plan(6))
    for position, slots in intended_tail.items():
        intended[len(atoms) + position] = slots
    atoms.extend(atoms_tail)
    case.add_job(home_set, atoms, intended)

    case.add_empty_job(homes())
    case.add_empty_job(homes(), make_atom(far_point(rng), "O", 0x77777))

    # LONG JOB IN ONE TILE, THEN A JOB THAT MATCHES NOTHING
    home_set = homes(cluster_tile=2)
    centre = home_set[16][0]
    atoms = [case.near(centre, [rng.randrange(-7000, 7001) for _ in range(3)]) for _ in range(150)]
    case.add_job(home_set, atoms, {position: range(16, 24) for position in range(150)})
    job([[]])
    job([[63]])

    # MANY SHORT JOBS
    for number in range(13):
        if number == 3:
            case.add_empty_job(homes())
            continue
        if number == 6:
            # the empty bit counts only together with the end of the job
            home_set = homes()
            plan = [[7], [12, 13], [40]]
            fix_pair_slots(home_set, plan)
            atoms, intended = designed_atoms(case, home_set, plan)
            case.add_job(home_set, atoms, intended, flagged={1})
            continue
        plan = random_plan(rng.randrange(1, 6))
        if rng.random() < 0.5:
            slot = rng.randrange(63)
            plan[-1] = [slot, slot + 1] if slot % 8 != 7 else [slot]
        job(plan)
    case.add_empty_job(homes())

    # END FLAGS AT THE TOP OF IMPORT BUFFER 0
    # Job ends fall on beats 510 to 514 and nowhere in the twelve beats before. With no gaps at the
    # port the writer keeps both buffers full, so beats 257 to 512 fill buffer 0, and its entries
    # 249 and 255 differ in the end flag even if that fill starts two beats early or late.
    plan = [[] if rng.random() < 0.6 else [rng.randrange(64)] for _ in range(511 - len(case.beats))]
    job(plan)
    for number in range(4):
        job([[rng.randrange(64)]] if number % 2 == 0 else [[]])
    return case


def build_one_match():
    case = CaseBuilder("one_match", 4004, cutoff=15000, inv_rc2=47000, segments=64)
    rng = case.rng
    for number in range(5):
        home_set = designed_home_set(case, 0x60000 + 0x1000 * number)
        plan = [[24 + rng.randrange(8)] for _ in range(300)]
        atoms, intended = designed_atoms(case, home_set, plan, 2000, 14000)
        case.add_job(home_set, atoms, intended)
    return case


def build_jobs300():
    case = CaseBuilder("jobs300", 5005, cutoff=14000, inv_rc2=52000, segments=64)
    side = 108000
    for number in range(6):
        origin = (1000000 + 1900000 * number, 9000000 - 700000 * number, 3000000 + 2100000 * number)
        sparse_job(case, origin, side, 300, 0x70000 + 0x100 * number, water_like=False)
    return case


def build_small():
    case = CaseBuilder("small", 6006, cutoff=16000, inv_rc2=39094, segments=64)
    side = 80000
    for number, count in enumerate((40, 43)):
        origin = (5000000 + 3000000 * number, 12000000, BOX - 20000)
        sparse_job(case, origin, side, count, 0x08000 + 0x100 * number, water_like=False)
    return case


def build_carries():
    # Every product r2 x INV_RC2 sits less than 2^11 above a step of T on the steep segments 200 and
    # 201, so a carry of 2^11 or more lost in the product moves T and the force. The carries that
    # occur depend on the bits of INV_RC2, here the workload's.
    case = CaseBuilder("carries", 7007, cutoff=65535, inv_rc2=39094, segments=256, table=edges_table())
    rng = case.rng
    homes = case.grid_homes(0x48000)
    atoms = []
    intended = {}
    for slot in range(model.HOME_ATOMS):
        atom, mask = homes[slot]
        homes[slot] = (atom._replace(q=-2048, a=4095, b=4095), mask)
        for _ in range(2):
            offset = None
            while offset is None:
                offset = step_difference(case.inv_rc2, case.cutoff, rng, rng.choice((200, 201)), rng.randrange(1024))
            intended[len(atoms)] = [slot]
            atoms.append(case.near(homes[slot][0], offset, "CL", q=-2048, a=4095, b=4095))
    case.add_job(homes, atoms, intended)
    return case


def build_empty_head():
    # An empty job at the head of an import buffer, followed in that buffer by atoms. The first beat
    # is written into buffer 0 and the buffers swap at the next edge, before set 0 is loaded, so the
    # second beat is always the first entry of buffer 1, whatever the gaps at the port. The streamer
    # reads it as job 1 and then every atom of job 2 from the same buffer without a swap, so an atom
    # taken for empty loses its force. The bench runs this case as short_jobs from another folder.
    case = CaseBuilder("empty_head", 8008, cutoff=65535, inv_rc2=65535, segments=64)
    rng = case.rng
    tag = [0x30000]

    def homes():
        tag[0] += 0x1000
        return designed_home_set(case, tag[0])

    def job(plan):
        home_set = homes()
        fix_pair_slots(home_set, plan)
        atoms, intended = designed_atoms(case, home_set, plan)
        return case.add_job(home_set, atoms, intended)

    job([[0]])
    case.add_empty_job(homes())
    # every home slot once, in random order
    slots = list(range(model.HOME_ATOMS))
    rng.shuffle(slots)
    job([[slot] for slot in slots])
    case.add_empty_job(homes())
    job([[rng.randrange(64)] for _ in range(8)])
    return case


BUILDERS = {
    "workload": build_workload,
    "edges": build_edges,
    "short_jobs": build_short_jobs,
    "one_match": build_one_match,
    "jobs300": build_jobs300,
    "small": build_small,
    "carries": build_carries,
}

# Cases that the bench runs under the name of one of its tests, from a folder of their own
# (+cases=FOLDER). The generator's name, its folder and the test's name.
EXTRA_CASES = {
    "empty_head": (os.path.join(REPOSITORY, "tests", "empty_head"), "short_jobs"),
}
BUILDERS["empty_head"] = build_empty_head


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to build (default all)")
    parser.add_argument("--output", default=CASES_FOLDER,
                        help="folder for the case folders, except those of EXTRA_CASES, which keep their own")
    parser.add_argument("--check", action="store_true",
                        help="build into a temporary folder and compare with the committed cases")
    arguments = parser.parse_args()
    names = arguments.names or list(BUILDERS)

    def folder(name):
        if name in EXTRA_CASES:
            root, test = EXTRA_CASES[name]
            return os.path.join(root, test)
        return os.path.join(arguments.output, name)

    if arguments.check:
        failed = 0
        with tempfile.TemporaryDirectory() as scratch:
            for name in names:
                BUILDERS[name]().write(os.path.join(scratch, name))
                fresh = os.path.join(scratch, name)
                committed = folder(name)
                files = sorted(os.listdir(fresh))
                match, mismatch, errors = filecmp.cmpfiles(fresh, committed, files, shallow=False)
                ok = not mismatch and not errors
                print("{}: {}".format(name, "up to date" if ok else "differs in " + " ".join(mismatch + errors)))
                failed += not ok
        print("{} passed, {} failed".format(len(names) - failed, failed))
        return 1 if failed else 0

    for name in names:
        summary = BUILDERS[name]().write(folder(name))
        print("{:10s} {}".format(name, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
