#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import sys

import farad_mle_model as model
from farad_mle_model import Prefix, Route, StarRoute

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

SOURCE_SPACE = Prefix(0, 0)
GROUP_SPACE = Prefix(0xE0000000, 4)

# These two ranges never hold a prefix, so requests can miss on purpose.
SOURCE_HOLE = Prefix(0xF0000000, 4)
GROUP_HOLE = Prefix(0xEF800000, 9)

SOURCE_LENGTHS = (2, 4, 6, 8, 8, 10, 12, 14, 16, 16, 18, 20, 22, 24, 24, 24, 26, 28, 30, 31, 32, 32, 32)
GROUP_LENGTHS = (5, 6, 8, 8, 10, 12, 12, 14, 16, 16, 18, 20, 22, 24, 24, 26, 28, 30, 31, 32, 32, 32)

MAX_BURST = 127
TAG_STEP = 0x9E37


def mask(length):
    return ((1 << length) - 1) << (32 - length) if length else 0


def overlaps(first, second):
    return first.covers(second) or second.covers(first)


# PREFIXES AND ROUTES

def make_prefixes(rng, count, lengths, space, hole, nest=0.35):
    found = set()
    while len(found) < count:
        if found and rng.random() < nest:
            parent = rng.choice(sorted(found))
            if parent.length == 32:
                continue
            length = rng.randint(parent.length + 1, min(32, parent.length + 12))
            address = (parent.address | rng.getrandbits(32) >> parent.length) & mask(length)
        else:
            length = rng.choice(lengths)
            address = (space.address | rng.getrandbits(32) >> space.length) & mask(length)
        prefix = Prefix(address, length)
        if prefix.length >= space.length and not overlaps(prefix, hole):
            found.add(prefix)
    return sorted(found)


def random_route(rng, source, group):
    return Route(source, group, rng.getrandbits(10), rng.getrandbits(16), rng.random() < 0.5)


def random_star(rng, group):
    return StarRoute(group, rng.getrandbits(10), rng.getrandbits(16), rng.random() < 0.5)


class Sampler:
    """Addresses whose longest match is a given prefix."""

    def __init__(self, rng, route_table, per_prefix=6):
        self.rng = rng
        self.table = {}
        for prefixes, matcher in ((route_table.source_prefixes, route_table.source_matcher),
                                  (route_table.group_prefixes, route_table.group_matcher)):
            for prefix in prefixes:
                found = []
                for _ in range(200):
                    address = prefix.address
                    if prefix.length < 32:
                        address |= rng.getrandbits(32) >> prefix.length
                    if matcher.match(address) == prefix and address not in found:
                        found.append(address)
                    if len(found) == per_prefix:
                        break
                self.table[prefix] = found

    def visible(self, prefix):
        return bool(self.table.get(prefix))

    def address(self, prefix):
        return self.rng.choice(self.table[prefix])

    def inside(self, prefix):
        return prefix.address | self.rng.getrandbits(32) >> prefix.length

    def outside_group(self):
        return self.rng.choice((0x0, 0x7, 0xC, 0xD, 0xF)) << 28 | self.rng.getrandbits(28)


def visible_prefixes(rng, sources, groups):
    probe = model.RouteTable([Route(s, groups[0], 0, 0) for s in sources],
                             [StarRoute(g, 0, 0) for g in groups])
    sampler = Sampler(rng, probe, per_prefix=1)
    return ([s for s in sources if sampler.visible(s)], [g for g in groups if sampler.visible(g)])


def build_fitting(routes, stars, source_labels=None, group_labels=None):
    """Drops the routes that the builder cannot place and builds again."""
    while True:
        route_table = model.RouteTable(routes, stars)
        try:
            return route_table, model.build_tables(route_table, source_labels, group_labels), routes
        except model.BuildError as error:
            if not error.unplaced:
                raise
            dropped = set(error.unplaced)
            routes = [r for r in routes if r not in dropped]


# COMPACT LABEL PLAN

def grid_labels(count):
    """Returns count source label cosets and count group label cosets.

    Source labels in U and group labels in V = rotr(U, 1) hash to only 16
    buckets in each way, so a few hundred entries fill those buckets and
    spill into both overflow banks. Every pair of cosets lands on its own
    16 buckets per way.
    """
    def span(vectors):
        found = {0}
        for vector in vectors:
            if vector not in found:
                found |= {x ^ vector for x in found}
        return found

    inverse = {model.hash_way1(s, 0): s for s in range(256)}

    def step(v):
        return inverse[model.hash_way1(0, model.rotate_left(v, 7))]

    for start in range(1, 256):
        vectors = [start]
        while step(vectors[-1]) not in span(vectors):
            vectors.append(step(vectors[-1]))
        subspace = span(vectors)
        if len(subspace) == 16:
            break
    sources = sorted(subspace)
    groups = sorted(model.rotate_left(u, 7) for u in sources)
    images = [{model.HASHES[w](s, g) for s in sources for g in groups} for w in range(2)]

    def cosets(source_offsets, group_offsets):
        for w in range(2):
            seen = set()
            for c in source_offsets:
                for d in group_offsets:
                    value = model.HASHES[w](c, d)
                    coset = min(value ^ x for x in images[w])
                    if coset in seen:
                        return False
                    seen.add(coset)
        return True

    source_offsets, group_offsets = [0], [0]
    for candidate in range(1, 256):
        if len(source_offsets) < count and cosets(source_offsets + [candidate], group_offsets):
            source_offsets.append(candidate)
        if len(group_offsets) < count and cosets(source_offsets, group_offsets + [candidate]):
            group_offsets.append(candidate)
    if len(source_offsets) < count or len(group_offsets) < count:
        raise RuntimeError(f"no {count} coset offsets found")
    return ([sorted(s ^ c for s in sources) for c in source_offsets],
            [sorted(g ^ d for g in groups) for d in group_offsets])


def compact_route_set(rng, count, block_entries, star_share=0.5,
                      lengths=(SOURCE_LENGTHS, GROUP_LENGTHS), nest=0.35):
    source_cosets, group_cosets = grid_labels(count)
    size = 16 * count
    sources, groups = [], []
    while len(sources) < size or len(groups) < size:
        sources, groups = visible_prefixes(
            rng, make_prefixes(rng, size + 8, lengths[0], SOURCE_SPACE, SOURCE_HOLE, nest),
            make_prefixes(rng, size + 8, lengths[1], GROUP_SPACE, GROUP_HOLE, nest))
    sources = rng.sample(sources, size)
    groups = rng.sample(groups, size)
    source_labels = dict(zip(sources, sum(source_cosets, [])))
    group_labels = dict(zip(groups, sum(group_cosets, [])))

    routes = []
    for (source_block, group_block), entry_count in block_entries.items():
        pairs = [(s, g) for s in sources[16 * source_block:16 * source_block + 16]
                 for g in groups[16 * group_block:16 * group_block + 16]]
        routes += [random_route(rng, s, g) for s, g in rng.sample(pairs, entry_count)]
    stars = [random_star(rng, g) for g in groups if rng.random() < star_share]
    route_table, table_set, routes = build_fitting(routes, stars, source_labels, group_labels)
    return route_table, table_set


def plain_route_set(rng, source_count, group_count, entry_count, star_share):
    sources, groups = visible_prefixes(
        rng, make_prefixes(rng, source_count, SOURCE_LENGTHS, SOURCE_SPACE, SOURCE_HOLE),
        make_prefixes(rng, group_count, GROUP_LENGTHS, GROUP_SPACE, GROUP_HOLE))
    pairs = set()
    while len(pairs) < entry_count:
        pairs.add((rng.choice(sources), rng.choice(groups)))
    routes = [random_route(rng, s, g) for s, g in sorted(pairs)]
    used = {g for _, g in pairs}
    stars = [random_star(rng, g) for g in groups if rng.random() < star_share or g not in used]
    return build_fitting(routes, stars)


# TRAFFIC

class Traffic:
    def __init__(self, rng, route_table):
        self.rng = rng
        self.routes = route_table
        self.sampler = Sampler(rng, route_table)
        self.sources = [p for p in route_table.source_prefixes if self.sampler.visible(p)]
        self.groups = [p for p in route_table.group_prefixes if self.sampler.visible(p)]
        self.star_groups = [g for g in self.groups if route_table.star_for(g)]
        self.bare_groups = [g for g in self.groups if not route_table.star_for(g)]
        self.entries = [r for r in route_table.routes
                        if self.sampler.visible(r.source) and self.sampler.visible(r.group)]

    def iif(self, wanted, match):
        if match:
            return wanted
        return wanted ^ self.rng.randint(1, 1023)

    def entry(self, route, match=True):
        return (self.sampler.address(route.source), self.sampler.address(route.group),
                self.iif(route.iif, match))

    def pair(self, source, group, match=True):
        star = self.routes.star_for(group)
        wanted = star.iif if star else self.rng.getrandbits(10)
        source_address = self.sampler.address(source) if source else self.sampler.inside(SOURCE_HOLE)
        return source_address, self.sampler.address(group), self.iif(wanted, match)

    def fallback(self, groups, match=True):
        for _ in range(100):
            source = self.rng.choice(self.sources) if self.rng.random() < 0.85 else None
            group = self.rng.choice(groups)
            if (source, group) not in self.routes.pairs:
                return self.pair(source, group, match)
        return self.pair(None, self.rng.choice(groups), match)

    def no_source(self):
        return self.pair(None, self.rng.choice(self.groups), self.rng.random() < 0.7)

    def no_group(self):
        return (self.sampler.address(self.rng.choice(self.sources)), self.sampler.inside(GROUP_HOLE),
                self.rng.getrandbits(10))

    def outside(self):
        return (self.sampler.address(self.rng.choice(self.sources)), self.sampler.outside_group(),
                self.rng.getrandbits(10))

    def mixed(self, weights):
        kind = self.rng.choices(list(weights), list(weights.values()))[0]
        match = self.rng.random() < 0.7
        if kind == "entry":
            return self.entry(self.rng.choice(self.entries), match)
        if kind == "star" and self.star_groups:
            return self.fallback(self.star_groups, match)
        if kind == "bare" and self.bare_groups:
            return self.fallback(self.bare_groups, match)
        if kind == "no source":
            return self.no_source()
        if kind == "no group":
            return self.no_group()
        return self.outside()


MIX = {"entry": 50, "star": 20, "bare": 10, "no source": 5, "no group": 7.5, "outside": 7.5}


def with_idle_slots(rng, requests, idle_share):
    slots = []
    burst = 0
    for request in requests:
        while burst == MAX_BURST or rng.random() < idle_share:
            slots.append(None)
            burst = 0
        slots.append(request)
        burst += 1
    return slots


# CASE

class Case:
    def __init__(self, name, table_set, route_table=None):
        self.name = name
        self.table_set = table_set
        self.route_table = route_table
        self.entries_per_bucket = table_set.entries_per_bucket
        self.load = dict(table_set.words)
        self.inject = []
        self.requests = []
        self.miss_actions = [(0, model.ACTION_DROP)]
        self.updates = []
        self.targets = {}
        self.responses = []
        self.counters = None
        self.notes = []

    def memory(self):
        engine = model.Engine(self.entries_per_bucket)
        for (table, address), data in self.load.items():
            engine.write(table, address, data)
        for table, address, data, inject in self.inject:
            engine.write(table, address, data, inject)
        return engine.memory

    def clean_memory(self):
        engine = model.Engine(self.entries_per_bucket)
        for (table, address), data in self.table_set.words.items():
            engine.write(table, address, data)
        return engine.memory


def run_requests(memory, requests, miss_actions, entries_per_bucket):
    engine = model.Engine(entries_per_bucket)
    engine.memory = dict(memory)
    schedule = dict(miss_actions)
    responses = []
    for index, request in enumerate(requests):
        if index in schedule:
            engine.set_miss_action(schedule[index])
        if request is not None:
            responses.append(engine.process(*request))
    return responses, engine.snapshot()


# WORKLOAD

def workload_case():
    rng = random.Random(0x5701)
    sources, groups = visible_prefixes(
        rng, make_prefixes(rng, 252, SOURCE_LENGTHS, SOURCE_SPACE, SOURCE_HOLE),
        make_prefixes(rng, 252, GROUP_LENGTHS, GROUP_SPACE, GROUP_HOLE))
    pairs = set()
    while len(pairs) < 3060:
        pairs.add((rng.choice(sources), rng.choice(groups)))
    routes = [random_route(rng, s, g) for s, g in sorted(pairs)]
    stars = [random_star(rng, g) for g in groups if rng.random() < 0.4]
    route_table, table_set, placed = build_fitting(routes, stars)
    case = Case("workload", table_set, route_table)
    case.notes.append(f"{len(placed)} of {len(routes)} (S,G) routes placed")

    traffic = Traffic(rng, route_table)
    valid = 0
    while valid < 20000:
        if len(case.requests) % 100 == 99:
            case.requests.append(None)
        else:
            case.requests.append(traffic.mixed(MIX))
            valid += 1
    return case


# RANDOM WITH UPDATES

class Updater:
    def __init__(self, rng, case, traffic):
        self.rng = rng
        self.case = case
        self.traffic = traffic
        self.image = dict(case.load)
        self.touched = set()
        self.source_of = {v: k for k, v in case.table_set.source_label.items()}
        self.group_of = {v: k for k, v in case.table_set.group_label.items()}
        self.step_requests = []
        self.retired = set()

    def live(self, *prefixes):
        return all(self.traffic.sampler.visible(p) and p not in self.retired for p in prefixes)

    def write(self, table, address, data, requests):
        self.image[(table, address)] = data
        self.touched.add((table, address))
        self.case.updates.append([(table, address, data)])
        self.step_requests.append(requests)

    def requests_for_entry(self, entry):
        source = self.source_of[entry.source_label]
        group = self.group_of[entry.group_label]
        sampler = self.traffic.sampler
        return [(sampler.address(source), sampler.address(group), self.traffic.iif(entry.iif, match))
                for match in (True, True, False)]

    def entries_in(self, tables, touched_too=False):
        found = []
        for (table, address), data in sorted(self.image.items()):
            if table not in tables or ((table, address) in self.touched and not touched_too):
                continue
            if table in model.WAYS:
                word = model.BucketWord.unpack(data, self.case.entries_per_bucket)
            else:
                word = model.OverflowWord.unpack(data)
            for slot, entry in enumerate(word.entries):
                if not entry.valid:
                    continue
                if self.live(self.source_of[entry.source_label], self.group_of[entry.group_label]):
                    found.append((table, address, slot, word, entry))
        return found

    def change_entry(self, tables, remove):
        table, address, slot, word, entry = self.rng.choice(self.entries_in(tables))
        requests = self.requests_for_entry(entry)
        if remove:
            word.entries[slot] = model.Entry()
        else:
            entry.rlp ^= self.rng.randint(1, 0xFFFF)
        self.write(table, address, word.pack(), requests)

    def add_entry(self):
        existing = {(e.source_label, e.group_label)
                    for _, _, _, _, e in self.entries_in(model.WAYS + model.OVERFLOWS, True)}
        while True:
            source = self.rng.choice(self.traffic.sources)
            group = self.rng.choice(self.traffic.groups)
            labels = (self.case.table_set.source_label[source], self.case.table_set.group_label[group])
            if labels in existing or (source, group) in self.traffic.routes.pairs:
                continue
            if not self.live(source, group):
                continue
            for way, table in enumerate(model.WAYS):
                address = model.HASHES[way](*labels)
                if (table, address) in self.touched:
                    continue
                word = model.BucketWord.unpack(self.image[(table, address)], self.case.entries_per_bucket)
                free = [slot for slot, entry in enumerate(word.entries) if not entry.valid]
                if free:
                    entry = model.Entry(True, *labels, self.rng.getrandbits(10), self.rng.getrandbits(16),
                                        True)
                    word.entries[free[0]] = entry
                    self.write(table, address, word.pack(), self.requests_for_entry(entry))
                    return

    def change_star(self, remove):
        choices = [(self.case.table_set.group_result[g], g) for g in self.traffic.star_groups]
        choices = [(a, g) for a, g in choices if (model.GROUP_RESULT, a) not in self.touched and self.live(g)]
        address, group = self.rng.choice(sorted(choices))
        word = model.ResultWord.unpack(self.image[(model.GROUP_RESULT, address)])
        if remove:
            word = model.ResultWord(word.label)
        else:
            word.star_rlp ^= self.rng.randint(1, 0xFFFF)
            word.star_iif ^= self.rng.randint(1, 1023)
            word.star_rpf_punt = not word.star_rpf_punt
        requests = [self.traffic.pair(self.rng.choice(self.traffic.sources + [None]), group, m)
                    for m in (True, False, True, False)]
        self.write(model.GROUP_RESULT, address, word.pack(), requests)

    def remove_prefix(self, side):
        """Clears the last result of a node, the one prefix that can go
        without moving the results of its neighbours."""
        table_set = self.case.table_set
        if side == "source":
            levels, results, prefixes = model.SOURCE_LEVELS, table_set.source_result, self.traffic.sources
        else:
            levels, results, prefixes = model.GROUP_LEVELS, table_set.group_result, self.traffic.groups
        prefix_at = {address: prefix for prefix, address in results.items()}
        choices = []
        for table in levels:
            last = table == levels[-1]
            for (bank, address), data in sorted(self.image.items()):
                if bank != table or (bank, address) in self.touched:
                    continue
                node = model.NodeWord.unpack(data)
                count = node.internal.bit_count() + (node.child.bit_count() if last else 0)
                prefix = prefix_at.get(node.result_base + count - 1) if count else None
                if prefix not in prefixes or not self.live(prefix):
                    continue
                if last and node.child:
                    node.child &= ~(1 << (node.child.bit_length() - 1))
                else:
                    node.internal &= ~(1 << (node.internal.bit_length() - 1))
                choices.append((table, address, node, prefix))
        table, address, node, prefix = self.rng.choice(choices)
        self.retired.add(prefix)
        requests = []
        for _ in range(4):
            if side == "source":
                requests.append(self.traffic.pair(prefix, self.rng.choice(self.traffic.groups)))
            else:
                requests.append(self.traffic.pair(self.rng.choice(self.traffic.sources), prefix))
        for route in self.traffic.entries:
            if prefix in (route.source, route.group):
                requests.append(self.traffic.entry(route))
        self.write(table, address, node.pack(), requests[:8])

    def move_first_level(self):
        """Points one group first-level word at another group result."""
        short = [g for g in self.traffic.groups if g.length <= 12 and self.live(g)]
        group = self.rng.choice(short)
        self.retired.add(group)
        for _ in range(200):
            address = self.traffic.sampler.address(group)
            index = address >> 20 & 0xFF
            if (model.GROUP_FIRST, index) not in self.touched:
                break
        word = model.FirstLevelWord.unpack(self.image[(model.GROUP_FIRST, index)])
        others = sorted(set(self.case.table_set.group_result.values()) - {word.result_pointer})
        word.result_pointer = self.rng.choice(others)
        requests = [self.traffic.pair(self.rng.choice(self.traffic.sources), group) for _ in range(3)]
        requests += [(self.traffic.sampler.address(self.rng.choice(self.traffic.sources)),
                      0xE0000000 | index << 20 | self.rng.getrandbits(20), self.rng.getrandbits(10))
                     for _ in range(3)]
        self.write(model.GROUP_FIRST, index, word.pack(), requests)


def random_case():
    rng = random.Random(0x5702)
    route_table, table_set = compact_route_set(rng, 2, {(0, 0): 180, (0, 1): 30, (1, 0): 30, (1, 1): 30})
    case = Case("random", table_set, route_table)
    case.miss_actions = [(0, model.ACTION_PUNT)]
    traffic = Traffic(rng, route_table)

    updater = Updater(rng, case, traffic)
    updater.change_entry(model.WAYS[:1], remove=False)
    updater.add_entry()
    updater.change_entry(model.OVERFLOWS, remove=False)
    updater.change_star(remove=False)
    updater.remove_prefix("source")
    updater.change_entry(model.WAYS[1:], remove=True)
    updater.move_first_level()
    updater.change_star(remove=True)
    updater.change_entry(model.OVERFLOWS, remove=True)
    updater.remove_prefix("group")

    requests = []
    for n in range(3000):
        if n % 2:
            step_requests = updater.step_requests[n // 2 % len(updater.step_requests)]
            requests.append(rng.choice(step_requests))
        else:
            requests.append(traffic.mixed(MIX))
    case.requests = with_idle_slots(rng, requests, 0.1)
    return case


# ECC

def scenarios(code, data):
    k = code.data_bits
    low = (data & -data).bit_length() - 1 if data else 0
    top = code.check_bit(code.hamming_bits - 1)
    return [
        ("single data", data, (low,)),
        ("single check 0", data, (code.check_bit(0),)),
        ("single check 1", data, (code.check_bit(1),)),
        ("single check top", data, (top,)),
        ("single parity", data, (code.parity_bit(),)),
        ("double data", data, (low, (low + 1) % k)),
        ("double data and check", data, (low, code.check_bit(2))),
        ("double check 0 and 1", data, (code.check_bit(0), code.check_bit(1))),
        ("double parity and data", data, (code.parity_bit(), low)),
        ("all zeros", 0, (code.check_bit(0), code.check_bit(1))),
        ("all ones", code.data_mask, (code.check_bit(0), code.check_bit(1))),
    ]


def ecc_case():
    rng = random.Random(0x5703)
    deep = (tuple(range(4, 33, 2)) + tuple(range(20, 33)), tuple(range(6, 33, 2)) + tuple(range(20, 33)))
    blocks = {(i, j): 180 if i == j else 30 for i in range(3) for j in range(3)}
    route_table, table_set = compact_route_set(rng, 3, blocks, lengths=deep, nest=0)
    case = Case("ecc", table_set, route_table)
    case.miss_actions = [(0, model.ACTION_PASS)]
    traffic = Traffic(rng, route_table)

    pool = [traffic.mixed(MIX) for _ in range(3000)]
    pool += [traffic.entry(r) for r in traffic.entries for _ in range(2)]
    pool += [(rng.getrandbits(32), 0xE0000000 | rng.getrandbits(28), rng.getrandbits(10))
             for _ in range(1000)]
    pool += [(traffic.sampler.address(s), traffic.sampler.inside(GROUP_HOLE), 0) for s in traffic.sources * 4]
    pool += [traffic.pair(None, g) for g in traffic.groups * 4]
    pool += [traffic.pair(s, g) for s in traffic.sources for g in traffic.groups for _ in range(2)]
    engine = model.Engine(case.entries_per_bucket)
    engine.memory = case.clean_memory()
    reads = [frozenset((t, a) for t, a, _ in engine.lookup(*r).reads) for r in pool]
    readers = collections.defaultdict(list)
    for index, words in enumerate(reads):
        for word in words:
            readers[word].append(index)

    chosen = {}
    hits = [0] * len(pool)
    exclusive = collections.Counter()

    def choose(tables, purpose):
        """Picks a word that some request reads alone, keeping that true of
        every word already picked."""
        for table in tables:
            found = []
            for word in sorted(w for w in readers if w[0] == table and w not in chosen):
                lost = collections.Counter(next(iter(reads[i] & chosen.keys())) for i in readers[word]
                                           if hits[i] == 1)
                kept = all(exclusive[w] > n for w, n in lost.items())
                if kept and any(hits[i] == 0 for i in readers[word]):
                    found.append(word)
            if found:
                break
        else:
            raise RuntimeError(f"no {purpose} word is read alone by any request")
        word = rng.choice([w for w in found if table_set.words[w]] or found)
        for i in readers[word]:
            if hits[i] == 0:
                exclusive[word] += 1
            elif hits[i] == 1:
                exclusive[next(iter(reads[i] & chosen.keys()))] -= 1
            hits[i] += 1
        chosen[word] = purpose
        return word

    # Kinds with few readable words pick first in every round, and the
    # first levels last. No reachable word is left unwritten, because gate
    # simulation fills the macros at random and such a word may then decode
    # clean or corrected.
    kinds = [("O0", [model.OVERFLOWS[0]]), ("O1", [model.OVERFLOWS[1]]),
             ("W0", [model.WAYS[0]]), ("W1", [model.WAYS[1]]),
             ("source trie", list(model.SOURCE_LEVELS)), ("group trie", list(model.GROUP_LEVELS)),
             ("SR", [model.SOURCE_RESULT]), ("GR", [model.GROUP_RESULT]),
             ("S0", [model.SOURCE_FIRST]), ("G0", [model.GROUP_FIRST])]
    for number in range(11):
        for kind, tables in kinds:
            if len(tables) > 1:
                shift = number % len(tables)
                tables = tables[shift:] + tables[:shift]
            word = choose(tables, f"{kind} {number}")
            data = table_set.words[word]
            name, stored, bits = scenarios(model.code_of(word[0]), data)[number]
            case.inject.append((*word, stored, model.injection_value(*bits)))
            chosen[word] = f"{kind} {name}"
            del case.load[word]

    # Requests are taken from the reads with every injection in place,
    # since a double-bit error ends a walk before the words below it.
    engine.memory = case.memory()
    actual = [{(t, a) for t, a, _ in engine.lookup(*r).reads} & chosen.keys() for r in pool]
    requests = []
    for word in chosen:
        own = [i for i in readers[word] if actual[i] == {word}]
        shared = [i for i in readers[word] if word in actual[i] and len(actual[i]) > 1]
        requests += [pool[i] for i in rng.sample(own, min(3, len(own)))]
        requests += [pool[i] for i in rng.sample(shared, min(1, len(shared)))]
    # A double-bit error in S0 must win over a group miss, and a group
    # outside 224/4 must read no bank.
    for word, purpose in chosen.items():
        if word[0] != model.SOURCE_FIRST or "single" in purpose:
            continue
        misses = [i for i in readers[word] if actual[i] == {word} and GROUP_HOLE.contains(pool[i][1])]
        requests += [pool[i] for i in rng.sample(misses, min(2, len(misses)))]
        source = pool[readers[word][0]][0]
        requests.append((source, rng.getrandbits(28), rng.getrandbits(10)))
    clean = [pool[i] for i in range(len(pool)) if hits[i] == 0]
    requests += rng.sample(clean, 200)
    rng.shuffle(requests)
    case.requests = with_idle_slots(rng, requests, 0.05)
    case.targets = chosen
    shared = sum(1 for word in chosen if not any(actual[i] == {word} for i in readers[word]))
    case.notes.append(f"{len(chosen) - shared} of {len(chosen)} chosen words have a request "
                      f"that reads no other")
    return case


# PROBE, RPF AND SMALL

def probe_case():
    rng = random.Random(0x5704)
    route_table, table_set = compact_route_set(rng, 2, {(0, 0): 170, (0, 1): 20, (1, 0): 20, (1, 1): 20},
                                               star_share=0.4)
    case = Case("probe", table_set, route_table)
    traffic = Traffic(rng, route_table)

    by_table = collections.defaultdict(list)
    for route in traffic.entries:
        by_table[table_set.placement[(route.source, route.group)][0]].append(route)
    requests = []
    for table in model.WAYS + model.OVERFLOWS:
        count = 40 if table in model.OVERFLOWS else 20
        requests += [traffic.entry(rng.choice(by_table[table])) for _ in range(count)]
    requests += [traffic.fallback(traffic.star_groups) for _ in range(60)]
    requests += [traffic.fallback(traffic.bare_groups) for _ in range(40)]
    requests += [traffic.no_source() for _ in range(30)]
    requests += [traffic.no_group() for _ in range(20)]
    requests += [traffic.outside() for _ in range(20)]
    rng.shuffle(requests)

    case.miss_actions = []
    for action in (model.ACTION_DROP, model.ACTION_PASS, model.ACTION_PUNT):
        case.miss_actions.append((len(case.requests), action))
        case.requests += with_idle_slots(rng, requests, 0.05)
    return case


def rpf_case():
    rng = random.Random(0x5705)
    route_table, table_set, _ = plain_route_set(rng, 6, 6, 16, 0.6)
    case = Case("rpf", table_set, route_table)
    traffic = Traffic(rng, route_table)

    requests = []
    for route in traffic.entries:
        requests.append(traffic.entry(route))
        for bit in range(10):
            source, group, _ = traffic.entry(route)
            requests.append((source, group, route.iif ^ 1 << bit))
    for group in traffic.star_groups:
        star = route_table.star_for(group)
        for source in traffic.sources + [None]:
            if (source, group) in route_table.pairs:
                continue
            requests.append(traffic.pair(source, group))
            requests.append(traffic.pair(source, group, match=False))
        for bit in range(10):
            source, address, _ = traffic.pair(None, group)
            requests.append((source, address, star.iif ^ 1 << bit))
    rng.shuffle(requests)
    case.requests = with_idle_slots(rng, requests, 0.05)
    return case


def small_case():
    rng = random.Random(0x5706)
    sources = [Prefix(0x0A000000, 8), Prefix(0x0A010200, 24), Prefix(0xC0A80107, 32)]
    groups = [Prefix(0xE8000000, 8), Prefix(0xE8010100, 24), Prefix(0xEF010203, 32)]
    routes = [Route(sources[0], groups[0], 0x011, 0x1000, False),
              Route(sources[1], groups[1], 0x022, 0x2000, True),
              Route(sources[2], groups[2], 0x033, 0x3000, False),
              Route(sources[2], groups[0], 0x044, 0x4000, True)]
    stars = [StarRoute(groups[0], 0x055, 0x5000, True), StarRoute(groups[2], 0x066, 0x6000, False)]
    route_table = model.RouteTable(routes, stars)
    case = Case("small", model.build_tables(route_table), route_table)
    traffic = Traffic(rng, route_table)
    case.requests = with_idle_slots(rng, [traffic.mixed(MIX) for _ in range(400)], 0.1)
    return case


# FILES

def hex_line(*fields):
    return " ".join(fields) + "\n"


def table_lines(writes):
    lines = []
    codes = []
    for table, address, data, *inject in writes:
        extra = [f"{inject[0]:08x}"] if inject else []
        lines.append(hex_line(f"{table:02x}", f"{address:02x}", f"{data:064x}", *extra))
        codes.append(hex_line(f"{table:02x}", f"{address:02x}",
                              f"{model.stored_word(table, data, inject[0] if inject else 0):064x}"))
    return "".join(lines), "".join(codes)


def expect_lines(requests, responses):
    tags = request_tags(requests)
    return "".join(hex_line(f"{tag:04x}", f"{r.rlp:04x}", f"{r.hit_class:x}", f"{r.action:x}")
                   for tag, r in zip(tags, responses))


def request_tags(requests):
    count = sum(1 for r in requests if r is not None)
    return [(n * TAG_STEP + 0x1D) & 0xFFFF for n in range(count)]


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {}
    files["tables.hex"], files["codewords.hex"] = table_lines(
        (t, a, d) for (t, a), d in sorted(case.load.items()))
    if case.inject:
        files["inject.hex"], files["inject_codewords.hex"] = table_lines(case.inject)

    tags = iter(request_tags(case.requests))
    lines = []
    for request in case.requests:
        if request is None:
            lines.append(hex_line("0", "00000000", "00000000", "000", "0000"))
        else:
            source, group, iif = request
            lines.append(hex_line("1", f"{source:08x}", f"{group:08x}", f"{iif:03x}", f"{next(tags):04x}"))
    files["requests.hex"] = "".join(lines)
    files["miss_action.hex"] = "".join(hex_line(f"{i:08x}", f"{a:x}") for i, a in case.miss_actions)

    memory = case.memory()
    responses, counters = run_requests(memory, case.requests, case.miss_actions, case.entries_per_bucket)
    files["expect.hex"] = expect_lines(case.requests, responses)
    files["counters.hex"] = counter_line(counters)
    case.responses = responses
    case.counters = counters

    engine = model.Engine(case.entries_per_bucket)
    engine.memory = memory
    for step, writes in enumerate(case.updates, 1):
        files[f"update_{step:02d}.hex"], files[f"update_{step:02d}_codewords.hex"] = table_lines(writes)
        for table, address, data in writes:
            engine.write(table, address, data)
        step_responses, _ = run_requests(engine.memory, case.requests, case.miss_actions,
                                         case.entries_per_bucket)
        files[f"expect_{step:02d}.hex"] = expect_lines(case.requests, step_responses)

    for old in folder.glob("*.hex"):
        if old.name not in files:
            old.unlink()
    for name, text in files.items():
        (folder / name).write_text(text)


def counter_line(counters):
    single, double, flag, miss_action = counters
    return hex_line(f"{single:04x}", f"{double:04x}", f"{int(flag):x}", f"{miss_action:x}")


# SELF-CHECK

class CheckError(Exception):
    pass


def read_fields(path, widths):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ")
        if len(fields) != len(widths) or any(len(f) != w for f, w in zip(fields, widths)):
            raise CheckError(f"{path.name} line {number}: expected fields of {widths} digits")
        try:
            rows.append([int(f, 16) for f in fields])
        except ValueError:
            raise CheckError(f"{path.name} line {number}: not hexadecimal") from None
    return rows


def read_writes(folder, name, injected=False):
    widths = (2, 2, 64, 8) if injected else (2, 2, 64)
    writes = read_fields(folder / f"{name}.hex", widths)
    codes = read_fields(folder / f"{name}_codewords.hex" if name != "tables" else folder / "codewords.hex",
                        (2, 2, 64))
    problems = []
    if len(codes) != len(writes):
        problems.append(f"{name}: {len(writes)} writes but {len(codes)} code words")
    for write, (table, address, code) in zip(writes, codes):
        where = f"{name} {table:02x} {address:02x}"
        if write[:2] != [table, address]:
            problems.append(f"{where}: code word line names another word")
            continue
        if table >= model.TABLE_COUNT:
            problems.append(f"{where}: no such table")
            continue
        layout = model.code_of(table)
        data = write[2]
        inject = write[3] if injected else 0
        if data >> layout.data_bits:
            problems.append(f"{where}: data wider than {layout.data_bits} bits")
            continue
        flipped = [inject >> (16 * s) & 0xFF for s in range(2) if inject >> (16 * s + 8) & 1]
        if inject & ~0x01FF01FF or any(bit >= layout.width for bit in flipped):
            problems.append(f"{where}: injection {inject:08x} is outside the word")
            continue
        flips = model.injection_mask(inject)
        if code != layout.encode(data) ^ flips:
            problems.append(f"{where}: stored code word is not the encoded data")
        decoded, status = layout.decode(code)
        wanted = {0: model.CLEAN, 1: model.CORRECTED, 2: model.DOUBLE}[flips.bit_count()]
        if status != wanted or (status != model.DOUBLE and decoded != data):
            problems.append(f"{where}: code word decodes as status {status}, expected {wanted}")
    return writes, codes, problems


def check_case(folder, entries_per_bucket=model.ENTRIES_PER_BUCKET):
    problems = []
    writes, codes, found = read_writes(folder, "tables")
    problems += found
    image = {(t, a): d for t, a, d in writes}
    memory = {(t, a): c for t, a, c in codes}
    allowed = set()
    if (folder / "inject.hex").exists():
        injects, inject_codes, found = read_writes(folder, "inject", injected=True)
        problems += found
        allowed |= {(t, a) for t, a, _, _ in injects}
        memory.update({(t, a): c for t, a, c in inject_codes})
    written = [(t, a) for t, a, _ in writes] + [w for w in allowed if w in memory]
    if len(written) != len(memory):
        problems.append("a word is written twice")
    problems += [f"tables: {p}" for p in model.check_tables(image, entries_per_bucket, allowed)]

    requests = []
    burst = 0
    tags = set()
    for number, (valid, source, group, iif, tag) in enumerate(read_fields(folder / "requests.hex",
                                                                          (1, 8, 8, 3, 4))):
        if valid > 1 or iif >> 10:
            problems.append(f"requests line {number}: bad valid or iif")
        if not valid:
            if source or group or iif or tag:
                problems.append(f"requests line {number}: idle slot with fields set")
            requests.append(None)
            burst = 0
            continue
        burst += 1
        if burst > MAX_BURST:
            problems.append(f"requests line {number}: more than {MAX_BURST} valid slots in a row")
        if tag in tags:
            problems.append(f"requests line {number}: tag {tag:04x} repeated")
        tags.add(tag)
        requests.append((source, group, iif, tag))

    miss_actions = [tuple(row) for row in read_fields(folder / "miss_action.hex", (8, 1))]
    if not miss_actions or miss_actions[0][0] != 0 or any(a > 2 for _, a in miss_actions) or \
            [i for i, _ in miss_actions] != sorted({i for i, _ in miss_actions}):
        problems.append("miss_action.hex must start at line 0 with ascending lines and actions 0 to 2")

    plain = [None if r is None else r[:3] for r in requests]
    valid_tags = [r[3] for r in requests if r is not None]

    def compare(name, responses):
        expected = read_fields(folder / name, (4, 4, 1, 1))
        if len(expected) != len(responses):
            return [f"{name}: {len(expected)} lines for {len(responses)} requests"]
        wrong = [n for n, (tag, row, response) in enumerate(zip(valid_tags, expected, responses))
                 if row != [tag, *response.fields()]]
        return [f"{name}: {len(wrong)} responses differ, first at request {wrong[0]}"] if wrong else []

    responses, counters = run_requests(memory, plain, miss_actions, entries_per_bucket)
    problems += compare("expect.hex", responses)
    if read_fields(folder / "counters.hex", (4, 4, 1, 1)) != [[counters[0], counters[1], int(counters[2]),
                                                               counters[3]]]:
        problems.append("counters.hex differs from the model")

    step = 1
    while (folder / f"update_{step:02d}.hex").exists():
        writes, codes, found = read_writes(folder, f"update_{step:02d}")
        problems += found
        for (table, address, data), (_, _, code) in zip(writes, codes):
            image[(table, address)] = data
            memory[(table, address)] = code
        problems += [f"update {step}: {p}" for p in model.check_tables(image, entries_per_bucket, allowed)]
        after, _ = run_requests(memory, plain, miss_actions, entries_per_bucket)
        problems += compare(f"expect_{step:02d}.hex", after)
        if [r.fields() for r in after] == [r.fields() for r in responses]:
            problems.append(f"update {step} changes no response")
        responses = after
        step += 1
    return problems


def cross_check(case):
    """Checks the built tables against the route list, request by request."""
    problems = []
    engine = model.Engine(case.entries_per_bucket)
    engine.memory = case.clean_memory()
    action = dict(case.miss_actions)
    miss_action = model.ACTION_DROP
    responses = iter(case.responses)
    for index, request in enumerate(case.requests):
        miss_action = action.get(index, miss_action)
        engine.set_miss_action(miss_action)
        if request is None:
            continue
        clean = engine.lookup(*request).fields()
        routed = case.route_table.response(*request, miss_action)
        if clean != routed:
            problems.append(f"request {index}: tables give {clean}, routes give {routed}")
        response = next(responses)
        if not response.double and response.fields() != clean:
            problems.append(f"request {index}: corrected lookup gives {response.fields()}, "
                            f"clean gives {clean}")
    built = model.check_tables(case.table_set.words, case.entries_per_bucket)
    problems += [f"built tables: {p}" for p in built]
    if case.targets:
        read = {(t, a) for r in case.responses for t, a, _ in r.reads}
        problems += [f"{purpose} word {model.TABLE_NAMES[t]}[{a}] is read by no request"
                     for (t, a), purpose in case.targets.items() if (t, a) not in read]
    return problems


# SUMMARY

def summary(case):
    classes = collections.Counter((r.hit_class, r.action) for r in case.responses)
    names = {0: "miss", 1: "(S,G)", 2: "(*,G)", 3: "error"}
    actions = {0: "pass", 1: "drop", 2: "punt"}
    placement = case.table_set.placement_counts()
    valid = len(case.responses)
    lines = [f"{case.name}: {len(case.load)} table words, {len(case.requests)} slots, {valid} requests",
             "  entries " + ", ".join(f"{k} {v}" for k, v in placement.items()),
             "  responses " + ", ".join(f"{names[c]} {actions[a]} {n}"
                                        for (c, a), n in sorted(classes.items()))]
    if case.inject:
        lines.append(f"  {len(case.inject)} injected words, "
                     f"counters single {case.counters[0]} double {case.counters[1]}")
    if case.updates:
        lines.append(f"  {len(case.updates)} update steps")
    lines += [f"  {note}" for note in case.notes]
    return "\n".join(lines)


CASES = {
    "workload": workload_case,
    "random": random_case,
    "ecc": ecc_case,
    "probe": probe_case,
    "rpf": rpf_case,
    "small": small_case,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the Farad-MLE test vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_FOLDER, help="folder of case folders")
    parser.add_argument("--check-only", action="store_true", help="check the case folders already written")
    parser.add_argument("cases", nargs="*", help=f"cases to write, from {', '.join(CASES)} (default all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")

    failed = False
    for name in names:
        folder = arguments.out / name
        problems = []
        if not arguments.check_only:
            case = CASES[name]()
            write_case(case, folder)
            print(summary(case))
            problems += cross_check(case)
        try:
            problems += check_case(folder)
        except (CheckError, OSError) as error:
            problems.append(str(error))
        for problem in problems[:20]:
            print(f"{name}: {problem}", file=sys.stderr)
        if problems:
            print(f"{name}: {len(problems)} problems", file=sys.stderr)
            failed = True
        else:
            print(f"{name}: self-check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
