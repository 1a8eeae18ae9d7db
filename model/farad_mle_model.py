import collections
import dataclasses

# TABLE NUMBERS

SOURCE_FIRST = 0
SOURCE_LEVELS = (1, 2, 3, 4, 5, 6)
SOURCE_RESULT = 7
GROUP_FIRST = 8
GROUP_LEVELS = (9, 10, 11, 12, 13)
GROUP_RESULT = 14
WAYS = (15, 16)
OVERFLOWS = (17, 18)
TABLE_COUNT = 19
TABLE_NAMES = (
    "S0", "S1", "S2", "S3", "S4", "S5", "S6", "SR",
    "G0", "G1", "G2", "G3", "G4", "G5", "GR",
    "W0", "W1", "O0", "O1",
)

CLASS_MISS = 0
CLASS_SG = 1
CLASS_STAR = 2
CLASS_ERROR = 3

ACTION_PASS = 0
ACTION_DROP = 1
ACTION_PUNT = 2

ENTRIES_PER_BUCKET = 4
BANK_WORDS = 256
COUNTER_LIMIT = 0xFFFF


def parity(value):
    return value.bit_count() & 1


def popcount_below(bitmap, position):
    return (bitmap & ((1 << position) - 1)).bit_count()


# SEC-DED CODE

CLEAN = 0
CORRECTED = 1
DOUBLE = 2


class Code:
    def __init__(self, data_bits, check_bits):
        hamming_bits = check_bits - 1
        positions = [p for p in range(3, 1 << hamming_bits) if p & (p - 1)]
        if len(positions) != data_bits:
            raise ValueError(f"{data_bits} data bits do not fill {check_bits} check bits")
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.width = data_bits + check_bits
        self.data_mask = (1 << data_bits) - 1
        self.hamming_bits = hamming_bits
        self.masks = [
            sum(1 << i for i, p in enumerate(positions) if p >> j & 1)
            for j in range(hamming_bits)
        ]
        self.data_index = {p: i for i, p in enumerate(positions)}

    def check_of(self, data):
        return sum(parity(data & mask) << j for j, mask in enumerate(self.masks))

    def encode(self, data):
        if data >> self.data_bits:
            raise ValueError(f"data {data:x} is wider than {self.data_bits} bits")
        check = self.check_of(data)
        overall = parity(data) ^ parity(check)

        # Check bits 0 and 1 are stored inverted so that all-zeros and
        # all-ones words decode as double-bit errors.
        return data | (check ^ 3) << self.data_bits | overall << (self.width - 1)

    def decode(self, word):
        data = word & self.data_mask
        stored_check = (word >> self.data_bits) & ((1 << self.hamming_bits) - 1) ^ 3
        stored_overall = word >> (self.width - 1) & 1
        syndrome = stored_check ^ self.check_of(data)
        word_parity = parity(data) ^ parity(stored_check) ^ stored_overall

        if syndrome == 0 and word_parity == 0:
            return data, CLEAN
        if word_parity == 0:
            return data, DOUBLE
        if syndrome in self.data_index:
            data ^= 1 << self.data_index[syndrome]
        return data, CORRECTED

    def check_bit(self, j):
        return self.data_bits + j

    def parity_bit(self):
        return self.width - 1


FIRST_LEVEL_CODE = Code(26, 6)
NODE_CODE = Code(57, 7)
OVERFLOW_CODE = Code(120, 8)
BUCKET_CODE = Code(247, 9)


def code_of(table):
    if table in (SOURCE_FIRST, GROUP_FIRST):
        return FIRST_LEVEL_CODE
    if table in WAYS:
        return BUCKET_CODE
    if table in OVERFLOWS:
        return OVERFLOW_CODE
    return NODE_CODE


def injection_mask(inject):
    mask = 0
    if inject >> 8 & 1:
        mask ^= 1 << (inject & 0xFF)
    if inject >> 24 & 1:
        mask ^= 1 << (inject >> 16 & 0xFF)
    return mask


def injection_value(*bits):
    value = 0
    for slot, bit in enumerate(bits):
        value |= (bit | 0x100) << (16 * slot)
    return value


def stored_word(table, data, inject=0):
    return code_of(table).encode(data) ^ injection_mask(inject)


# WORD FORMATS

def field(value, low, width):
    return value >> low & ((1 << width) - 1)


@dataclasses.dataclass
class FirstLevelWord:
    child_valid: bool = False
    child_pointer: int = 0
    result_valid: bool = False
    result_pointer: int = 0

    def pack(self):
        return (int(self.child_valid) | self.child_pointer << 1
                | int(self.result_valid) << 9 | self.result_pointer << 10)

    @classmethod
    def unpack(cls, data):
        return cls(bool(data & 1), field(data, 1, 8), bool(data >> 9 & 1), field(data, 10, 8))


@dataclasses.dataclass
class NodeWord:
    internal: int = 0
    child: int = 0
    child_base: int = 0
    result_base: int = 0

    def pack(self):
        return self.internal | self.child << 15 | self.child_base << 31 | self.result_base << 39

    @classmethod
    def unpack(cls, data):
        return cls(field(data, 0, 15), field(data, 15, 16), field(data, 31, 8), field(data, 39, 8))


@dataclasses.dataclass
class ResultWord:
    label: int = 0
    star_valid: bool = False
    star_iif: int = 0
    star_rlp: int = 0
    star_rpf_punt: bool = False

    def pack(self):
        return (self.label | int(self.star_valid) << 8 | self.star_iif << 9
                | self.star_rlp << 19 | int(self.star_rpf_punt) << 35)

    @classmethod
    def unpack(cls, data):
        return cls(field(data, 0, 8), bool(data >> 8 & 1), field(data, 9, 10),
                   field(data, 19, 16), bool(data >> 35 & 1))


@dataclasses.dataclass
class Entry:
    valid: bool = False
    source_label: int = 0
    group_label: int = 0
    iif: int = 0
    rlp: int = 0
    rpf_punt: bool = False

    def pack(self):
        return (int(self.valid) | self.source_label << 1 | self.group_label << 9
                | self.iif << 17 | self.rlp << 27 | int(self.rpf_punt) << 43)

    @classmethod
    def unpack(cls, data):
        return cls(bool(data & 1), field(data, 1, 8), field(data, 9, 8), field(data, 17, 10),
                   field(data, 27, 16), bool(data >> 43 & 1))

    def matches(self, source_label, group_label):
        return self.valid and self.source_label == source_label and self.group_label == group_label


ENTRY_BITS = 44


@dataclasses.dataclass
class BucketWord:
    entries: list = dataclasses.field(default_factory=list)
    overflow_valid: bool = False
    overflow_pointer: int = 0

    def pack(self):
        data = 0
        for slot, entry in enumerate(self.entries):
            data |= entry.pack() << (ENTRY_BITS * slot)
        return data | int(self.overflow_valid) << 176 | self.overflow_pointer << 177

    @classmethod
    def unpack(cls, data, entries_per_bucket=ENTRIES_PER_BUCKET):
        entries = [Entry.unpack(field(data, ENTRY_BITS * e, ENTRY_BITS)) for e in range(entries_per_bucket)]
        return cls(entries, bool(data >> 176 & 1), field(data, 177, 8))


@dataclasses.dataclass
class OverflowWord:
    entries: list = dataclasses.field(default_factory=list)

    def pack(self):
        data = 0
        for slot, entry in enumerate(self.entries):
            data |= entry.pack() << (ENTRY_BITS * slot)
        return data

    @classmethod
    def unpack(cls, data):
        return cls([Entry.unpack(field(data, ENTRY_BITS * e, ENTRY_BITS)) for e in range(2)])


def reserved_bits(table, data, entries_per_bucket=ENTRIES_PER_BUCKET):
    if table in (SOURCE_FIRST, GROUP_FIRST):
        return data >> 18
    if table == SOURCE_RESULT:
        return data >> 8
    if table == GROUP_RESULT:
        return data >> 36
    if table in WAYS:
        slots = data & ((1 << 176) - 1) & ~((1 << (ENTRY_BITS * entries_per_bucket)) - 1)
        return slots | data >> 185
    if table in OVERFLOWS:
        return data >> 88
    return data >> 47


# HASH FUNCTIONS

def rotate_left(value, amount):
    return (value << amount | value >> (8 - amount)) & 0xFF


def hash_way0(source_label, group_label):
    return source_label ^ rotate_left(group_label, 1)


def hash_way1(source_label, group_label):
    return (rotate_left(source_label, 3) ^ rotate_left(group_label, 6)
            ^ ((source_label & 0xF) << 4 | group_label >> 4))


HASHES = (hash_way0, hash_way1)


# LOOKUP

def group_in_range(group):
    return group >> 28 == 0xE


@dataclasses.dataclass
class Response:
    rlp: int
    hit_class: int
    action: int
    corrected: bool = False
    double: bool = False
    reads: list = dataclasses.field(default_factory=list)

    def fields(self):
        return self.rlp, self.hit_class, self.action


class _Trace:
    def __init__(self, memory):
        self.memory = memory
        self.reads = []
        self.corrected = False
        self.double = False

    def read(self, table, address):
        data, status = code_of(table).decode(self.memory.get((table, address), 0))
        self.reads.append((table, address, status))
        if status == DOUBLE:
            self.double = True
            return None
        if status == CORRECTED:
            self.corrected = True
        return data


class Engine:
    def __init__(self, entries_per_bucket=ENTRIES_PER_BUCKET):
        self.entries_per_bucket = entries_per_bucket
        self.memory = {}
        self.miss_action = ACTION_DROP
        self.single_count = 0
        self.double_count = 0
        self.error_flag = False

    def write(self, table, address, data, inject=0):
        self.memory[(table, address)] = stored_word(table, data, inject)

    def set_miss_action(self, value):
        self.miss_action = value & 3

    def snapshot(self, clear=False):
        values = (self.single_count, self.double_count, self.error_flag, self.miss_action)
        if clear:
            self.single_count = 0
            self.double_count = 0
            self.error_flag = False
        return values

    def process(self, source, group, iif):
        response = self.lookup(source, group, iif)
        if response.double:
            self.double_count = min(self.double_count + 1, COUNTER_LIMIT)
            self.error_flag = True
        elif response.corrected:
            self.single_count = min(self.single_count + 1, COUNTER_LIMIT)
        return response

    def lookup(self, source, group, iif):
        trace = _Trace(self.memory)
        if not group_in_range(group):
            return self._miss(trace)

        source_result = self._walk(trace, SOURCE_FIRST, SOURCE_LEVELS, SOURCE_RESULT, source, 32)
        group_result = self._walk(trace, GROUP_FIRST, GROUP_LEVELS, GROUP_RESULT, group & 0x0FFFFFFF, 28)
        if trace.double:
            return self._error(trace)
        if group_result is None:
            return self._miss(trace)

        winner = None
        if source_result is not None:
            winner = self._probe(trace, source_result.label, group_result.label)
            if trace.double:
                return self._error(trace)

        if winner is not None:
            return self._hit(trace, CLASS_SG, winner.iif, winner.rlp, winner.rpf_punt, iif)
        if group_result.star_valid:
            return self._hit(trace, CLASS_STAR, group_result.star_iif, group_result.star_rlp,
                             group_result.star_rpf_punt, iif)
        return self._miss(trace)

    def _walk(self, trace, first_table, level_tables, result_table, key, key_bits):
        data = trace.read(first_table, key >> (key_bits - 8))
        if data is None:
            return None
        first = FirstLevelWord.unpack(data)
        best = first.result_pointer if first.result_valid else None
        pointer = first.child_pointer if first.child_valid else None

        for level, table in enumerate(level_tables):
            if pointer is None:
                break
            data = trace.read(table, pointer)
            if data is None:
                return None
            node = NodeWord.unpack(data)
            chunk = key >> (key_bits - 12 - 4 * level) & 0xF
            last = level == len(level_tables) - 1
            pointer = None

            # longest internal prefix
            for length in (3, 2, 1, 0):
                position = (1 << length) - 1 + (chunk >> (4 - length))
                if node.internal >> position & 1:
                    best = (node.result_base + popcount_below(node.internal, position)) & 0xFF
                    break

            if node.child >> chunk & 1:
                rank = popcount_below(node.child, chunk)
                if last:
                    best = (node.child_base + rank) & 0xFF
                else:
                    pointer = (node.child_base + rank) & 0xFF

        if best is None:
            return None
        data = trace.read(result_table, best)
        if data is None:
            return None
        return ResultWord.unpack(data)

    def _probe(self, trace, source_label, group_label):
        buckets = []
        for way, table in enumerate(WAYS):
            data = trace.read(table, HASHES[way](source_label, group_label))
            buckets.append(None if data is None else BucketWord.unpack(data, self.entries_per_bucket))
        if trace.double:
            return None
        for bucket in buckets:
            for entry in bucket.entries:
                if entry.matches(source_label, group_label):
                    return entry

        # Both overflow words are read before any compare, so an error in
        # either one beats a hit in the other.
        overflows = []
        for way, table in enumerate(OVERFLOWS):
            if buckets[way].overflow_valid:
                data = trace.read(table, buckets[way].overflow_pointer)
                if data is not None:
                    overflows.append(OverflowWord.unpack(data))
        if trace.double:
            return None
        for overflow in overflows:
            for entry in overflow.entries:
                if entry.matches(source_label, group_label):
                    return entry
        return None

    def _hit(self, trace, hit_class, entry_iif, rlp, rpf_punt, iif):
        if iif == entry_iif:
            action = ACTION_PASS
        else:
            action = ACTION_PUNT if rpf_punt else ACTION_DROP
        return Response(rlp, hit_class, action, trace.corrected, False, trace.reads)

    def _miss(self, trace):
        action = ACTION_PUNT if self.miss_action == 3 else self.miss_action
        return Response(0, CLASS_MISS, action, trace.corrected, False, trace.reads)

    def _error(self, trace):
        return Response(0, CLASS_ERROR, ACTION_PUNT, trace.corrected, True, trace.reads)


# ROUTES

class BuildError(Exception):
    def __init__(self, message, unplaced=()):
        super().__init__(message)
        self.unplaced = list(unplaced)


def format_address(address):
    return ".".join(str(address >> shift & 0xFF) for shift in (24, 16, 8, 0))


@dataclasses.dataclass(frozen=True, order=True)
class Prefix:
    address: int
    length: int

    def contains(self, address):
        return self.length == 0 or (address ^ self.address) >> (32 - self.length) == 0

    def covers(self, other):
        return self.length <= other.length and self.contains(other.address)

    def __str__(self):
        return f"{format_address(self.address)}/{self.length}"


@dataclasses.dataclass(frozen=True)
class Route:
    source: Prefix
    group: Prefix
    iif: int
    rlp: int
    rpf_punt: bool = False


@dataclasses.dataclass(frozen=True)
class StarRoute:
    group: Prefix
    iif: int
    rlp: int
    rpf_punt: bool = False


class PrefixMatcher:
    def __init__(self, prefixes):
        self.by_length = collections.defaultdict(dict)
        for prefix in prefixes:
            self.by_length[prefix.length][self._key(prefix.address, prefix.length)] = prefix
        self.lengths = sorted(self.by_length, reverse=True)

    @staticmethod
    def _key(address, length):
        return address >> (32 - length) if length else 0

    def match(self, address, longest=32):
        for length in self.lengths:
            if length > longest:
                continue
            prefix = self.by_length[length].get(self._key(address, length))
            if prefix is not None:
                return prefix
        return None


class RouteTable:
    """Longest source match, longest group match, then the exact pair.

    With no (S,G) entry for the pair, the (*,G) route of the longest group
    prefix that has one applies, since the builder copies it into every
    longer group prefix's result word.
    """

    def __init__(self, routes, stars=()):
        self.routes = list(routes)
        self.stars = list(stars)
        self.pairs = {}
        for route in self.routes:
            self._check_source(route.source)
            self._check_group(route.group)
            key = (route.source, route.group)
            if key in self.pairs:
                raise BuildError(f"(S,G) route ({route.source}, {route.group}) is given twice")
            self.pairs[key] = route
        self.star_of_group = {}
        for star in self.stars:
            self._check_group(star.group)
            if star.group in self.star_of_group:
                raise BuildError(f"(*,G) route for {star.group} is given twice")
            self.star_of_group[star.group] = star
        self.source_prefixes = sorted({route.source for route in self.routes})
        self.group_prefixes = sorted({route.group for route in self.routes} | set(self.star_of_group))
        self.source_matcher = PrefixMatcher(self.source_prefixes)
        self.group_matcher = PrefixMatcher(self.group_prefixes)
        self.star_matcher = PrefixMatcher(self.star_of_group)

    @staticmethod
    def _check_prefix(prefix, kind):
        if not 0 <= prefix.length <= 32 or prefix.address >> 32:
            raise BuildError(f"{kind} prefix {prefix} is not a valid IPv4 prefix")
        if prefix.length < 32 and prefix.address & ((1 << (32 - prefix.length)) - 1):
            raise BuildError(f"{kind} prefix {prefix} has bits set below its length")

    def _check_source(self, prefix):
        self._check_prefix(prefix, "source")

    def _check_group(self, prefix):
        self._check_prefix(prefix, "group")
        if prefix.length < 4 or not group_in_range(prefix.address):
            raise BuildError(f"group prefix {prefix} is not inside 224.0.0.0/4")

    def star_for(self, group_prefix):
        star_prefix = self.star_matcher.match(group_prefix.address, group_prefix.length)
        return None if star_prefix is None else self.star_of_group[star_prefix]

    def response(self, source, group, iif, miss_action=ACTION_DROP):
        miss = (0, CLASS_MISS, ACTION_PUNT if miss_action == 3 else miss_action)
        if not group_in_range(group):
            return miss
        group_prefix = self.group_matcher.match(group)
        if group_prefix is None:
            return miss
        source_prefix = self.source_matcher.match(source)
        winner = self.pairs.get((source_prefix, group_prefix))
        hit_class = CLASS_SG
        if winner is None:
            winner = self.star_for(group_prefix)
            hit_class = CLASS_STAR
        if winner is None:
            return miss
        if iif == winner.iif:
            action = ACTION_PASS
        else:
            action = ACTION_PUNT if winner.rpf_punt else ACTION_DROP
        return winner.rlp, hit_class, action


# TABLE BUILDER

@dataclasses.dataclass
class TableSet:
    words: dict
    source_result: dict
    group_result: dict
    source_label: dict
    group_label: dict
    placement: dict
    entries_per_bucket: int

    def placement_counts(self):
        counts = collections.Counter(table for table, _, _ in self.placement.values())
        return {TABLE_NAMES[table]: counts[table] for table in WAYS + OVERFLOWS}


def _walker_words(kind, prefixes, key_bits, first_table, level_tables, result_table):
    """Returns the words of one walker and each prefix's result address.

    Prefixes are (key, length, name) in the walker's key space, which for
    the group walker starts below the fixed 224/4.
    """
    level_count = len(level_tables)
    words = {}
    result_of = {}
    next_result = 0

    def allocate_results(count, where):
        nonlocal next_result
        base = next_result
        next_result += count
        if next_result > BANK_WORDS:
            raise BuildError(f"{kind} walker needs more than {BANK_WORDS} result words ({where})")
        return base

    def node_level(length):
        return min((length - 8) // 4 + 1, level_count)

    # first level
    short = {}
    for key, length, name in sorted(prefixes, key=lambda p: (p[1], p[0])):
        if length <= 8:
            short[(length, key >> (key_bits - length) if length else 0)] = name
            result_of[name] = allocate_results(1, f"prefix {name}")
    deep = [p for p in prefixes if p[1] > 8]

    paths = [set() for _ in range(level_count + 1)]
    for key, length, name in deep:
        for level in range(1, node_level(length) + 1):
            paths[level].add(key >> (key_bits - 8 - 4 * (level - 1)))

    node_address = [dict() for _ in range(level_count + 1)]
    node_address[1] = {path: i for i, path in enumerate(sorted(paths[1]))}
    for index in range(BANK_WORDS):
        word = FirstLevelWord()
        for length in range(8, -1, -1):
            name = short.get((length, index >> (8 - length)))
            if name is not None:
                word.result_valid = True
                word.result_pointer = result_of[name]
                break
        if index in node_address[1]:
            word.child_valid = True
            word.child_pointer = node_address[1][index]
        words[(first_table, index)] = word.pack()

    # trie levels
    internal_of = collections.defaultdict(list)
    last_of = collections.defaultdict(list)
    for key, length, name in deep:
        if length == key_bits:
            last_of[key >> 4].append((key & 0xF, name))
            continue
        level = node_level(length)
        path_bits = 8 + 4 * (level - 1)
        relative = length - path_bits
        value = (key >> (key_bits - length)) & ((1 << relative) - 1) if relative else 0
        internal_of[(level, key >> (key_bits - path_bits))].append(((1 << relative) - 1 + value, name))

    for level in range(1, level_count + 1):
        table = level_tables[level - 1]
        last = level == level_count
        ordered = sorted(node_address[level].items(), key=lambda item: item[1])
        next_child = 0
        for path, address in ordered:
            node = NodeWord()
            internal = sorted(internal_of.get((level, path), []))
            for position, name in internal:
                node.internal |= 1 << position
            if last:
                full_length = sorted(last_of.get(path, []))
                for chunk, name in full_length:
                    node.child |= 1 << chunk
            else:
                full_length = []
                children = [c for c in range(16) if (path << 4 | c) in paths[level + 1]]
                for rank, chunk in enumerate(children):
                    node.child |= 1 << chunk
                    node_address[level + 1][path << 4 | chunk] = next_child + rank
                node.child_base = next_child if children else 0
                next_child += len(children)
                if next_child > BANK_WORDS:
                    raise BuildError(f"{kind} walker needs more than {BANK_WORDS} nodes in "
                                     f"{TABLE_NAMES[level_tables[level]]}")

            result_names = [name for _, name in internal + full_length]
            if result_names:
                node.result_base = allocate_results(len(result_names), f"{TABLE_NAMES[table]} node {address}")
                for offset, name in enumerate(result_names):
                    result_of[name] = node.result_base + offset
            # The length-4 results follow the internal ones, and the last
            # level's child base points at the first of them.
            if last and full_length:
                node.child_base = node.result_base + len(internal)
            words[(table, address)] = node.pack()

    return words, result_of


def _assign_labels(kind, prefixes, result_of, labels):
    if labels is None:
        return {prefix: result_of[prefix] for prefix in prefixes}
    missing = [str(p) for p in prefixes if p not in labels]
    if missing:
        raise BuildError(f"{kind} labels missing for {', '.join(missing[:4])}")
    chosen = {prefix: labels[prefix] for prefix in prefixes}
    if len(set(chosen.values())) != len(chosen) or not all(0 <= v < BANK_WORDS for v in chosen.values()):
        raise BuildError(f"{kind} labels must be distinct values from 0 to 255")
    return chosen


class _Flow:
    def __init__(self):
        self.adjacent = []
        self.target = []
        self.capacity = []

    def node(self):
        self.adjacent.append([])
        return len(self.adjacent) - 1

    def edge(self, start, end, capacity):
        for a, b, c in ((start, end, capacity), (end, start, 0)):
            self.adjacent[a].append(len(self.target))
            self.target.append(b)
            self.capacity.append(c)
        return len(self.target) - 2

    def push(self, path):
        for edge in path:
            self.capacity[edge] -= 1
            self.capacity[edge ^ 1] += 1

    def augment(self, start, sink):
        parent = {start: None}
        queue = collections.deque([start])
        while queue:
            node = queue.popleft()
            for edge in self.adjacent[node]:
                target = self.target[edge]
                if self.capacity[edge] > 0 and target not in parent:
                    parent[target] = edge
                    if target == sink:
                        path = []
                        while parent[target] is not None:
                            path.append(parent[target])
                            target = self.target[parent[target] ^ 1]
                        self.push(path)
                        return True
                    queue.append(target)
        return False


def _place_entries(entries, entries_per_bucket):
    """Places entries into the two ways, then into overflow words.

    Placement is a flow problem: every entry has a bucket in each way and an
    overflow group behind each of those buckets. Buckets are filled to the
    maximum first, and only then are overflow edges added, so an overflow
    entry always means that both its buckets were full.
    """
    flow = _Flow()
    sink = flow.node()
    bucket_node = [[flow.node() for _ in range(BANK_WORDS)] for _ in WAYS]
    for way in range(2):
        for bucket in range(BANK_WORDS):
            flow.edge(bucket_node[way][bucket], sink, entries_per_bucket)

    entry_node = []
    entry_edges = []
    for entry in entries:
        node = flow.node()
        entry_node.append(node)
        edges = []
        for way in range(2):
            bucket = HASHES[way](entry.source_label, entry.group_label)
            edges.append((flow.edge(node, bucket_node[way][bucket], 1), way, bucket, False))
        entry_edges.append(edges)

    def place(index):
        for edge, way, bucket, overflow in entry_edges[index]:
            path = [edge]
            node = flow.target[edge]
            while node != sink:
                step = next((e for e in flow.adjacent[node] if flow.capacity[e] > 0 and e & 1 == 0), None)
                if step is None:
                    break
                path.append(step)
                node = flow.target[step]
            if node == sink:
                flow.push(path)
                return True
        return flow.augment(entry_node[index], sink)

    # buckets
    waiting = [i for i in range(len(entries)) if not place(i)]

    # overflow groups
    pool = [flow.node() for _ in WAYS]
    group_node = [{} for _ in WAYS]
    for way in range(2):
        flow.edge(pool[way], sink, 2 * BANK_WORDS)
    unplaced = []
    for index in waiting:
        entry = entries[index]
        options = []
        for way in range(2):
            bucket = HASHES[way](entry.source_label, entry.group_label)
            if bucket not in group_node[way]:
                group_node[way][bucket] = flow.node()
                flow.edge(group_node[way][bucket], pool[way], 2)
            options.append((_group_load(flow, group_node[way][bucket]), way, bucket))
        for _, way, bucket in sorted(options):
            edge = flow.edge(entry_node[index], group_node[way][bucket], 1)
            entry_edges[index].append((edge, way, bucket, True))
        if not place(index):
            unplaced.append(index)
    unplaced = [i for i in unplaced if not place(i)]
    if unplaced:
        first = entries[unplaced[0]]
        raise BuildError(f"{len(unplaced)} of {len(entries)} (S,G) entries do not fit the bucket ways "
                         f"and overflow banks (first: source label {first.source_label}, "
                         f"group label {first.group_label})", unplaced)

    homes = []
    for index in range(len(entries)):
        used = [(way, bucket, overflow) for edge, way, bucket, overflow in entry_edges[index]
                if flow.capacity[edge] == 0]
        homes.append(used[0])
    return homes


def _group_load(flow, node):
    return sum(1 for edge in flow.adjacent[node] if edge & 1 and flow.capacity[edge] > 0)


def build_tables(route_table, source_labels=None, group_labels=None,
                 entries_per_bucket=ENTRIES_PER_BUCKET):
    if not 1 <= entries_per_bucket <= 4:
        raise BuildError("ENTRIES_PER_BUCKET must be 1 to 4")
    words = {}

    # walkers
    source_keys = [(p.address, p.length, p) for p in route_table.source_prefixes]
    source_words, source_result = _walker_words("source", source_keys, 32,
                                                SOURCE_FIRST, SOURCE_LEVELS, SOURCE_RESULT)
    group_keys = [(p.address & 0x0FFFFFFF, p.length - 4, p) for p in route_table.group_prefixes]
    group_words, group_result = _walker_words("group", group_keys, 28,
                                              GROUP_FIRST, GROUP_LEVELS, GROUP_RESULT)
    words.update(source_words)
    words.update(group_words)

    source_label = _assign_labels("source", route_table.source_prefixes, source_result, source_labels)
    group_label = _assign_labels("group", route_table.group_prefixes, group_result, group_labels)
    for prefix, address in source_result.items():
        words[(SOURCE_RESULT, address)] = ResultWord(source_label[prefix]).pack()
    for prefix, address in group_result.items():
        word = ResultWord(group_label[prefix])
        star = route_table.star_for(prefix)
        if star is not None:
            word.star_valid = True
            word.star_iif = star.iif
            word.star_rlp = star.rlp
            word.star_rpf_punt = star.rpf_punt
        words[(GROUP_RESULT, address)] = word.pack()

    # hash table
    entries = []
    for route in route_table.routes:
        if not (0 <= route.iif < 1024 and 0 <= route.rlp < 65536):
            raise BuildError(f"route ({route.source}, {route.group}) has an iif or rlp out of range")
        entries.append(Entry(True, source_label[route.source], group_label[route.group],
                             route.iif, route.rlp, route.rpf_punt))
    try:
        homes = _place_entries(entries, entries_per_bucket)
    except BuildError as error:
        raise BuildError(str(error), [route_table.routes[i] for i in error.unplaced]) from None

    buckets = [collections.defaultdict(list) for _ in WAYS]
    groups = [collections.defaultdict(list) for _ in WAYS]
    for index, (way, bucket, overflow) in enumerate(homes):
        (groups if overflow else buckets)[way][bucket].append(index)

    reachable = [set(), set()]
    for s in source_label.values():
        for g in group_label.values():
            reachable[0].add(hash_way0(s, g))
            reachable[1].add(hash_way1(s, g))

    placement = {}
    routes = route_table.routes
    for way in range(2):
        bucket_words = {b: BucketWord([Entry() for _ in range(entries_per_bucket)]) for b in reachable[way]}
        for bucket, members in buckets[way].items():
            for slot, index in enumerate(members):
                bucket_words[bucket].entries[slot] = entries[index]
                placement[(routes[index].source, routes[index].group)] = (WAYS[way], bucket, slot)

        # Overflow groups of two get a word each, and single entries share
        # a word in pairs, which keeps the bank within 256 words.
        pairs = [[b] for b, m in sorted(groups[way].items()) if len(m) == 2]
        singles = [b for b, m in sorted(groups[way].items()) if len(m) == 1]
        pairs += [singles[i:i + 2] for i in range(0, len(singles), 2)]
        for address, members in enumerate(pairs):
            overflow_word = OverflowWord([])
            for bucket in members:
                bucket_words[bucket].overflow_valid = True
                bucket_words[bucket].overflow_pointer = address
                for index in groups[way][bucket]:
                    placement[(routes[index].source, routes[index].group)] = (
                        OVERFLOWS[way], address, len(overflow_word.entries))
                    overflow_word.entries.append(entries[index])
            words[(OVERFLOWS[way], address)] = overflow_word.pack()
        for bucket, word in bucket_words.items():
            words[(WAYS[way], bucket)] = word.pack()

    return TableSet(words, source_result, group_result, source_label, group_label,
                    placement, entries_per_bucket)


# TABLE CHECKS

def check_tables(data, entries_per_bucket=ENTRIES_PER_BUCKET, unwritten=()):
    """Structural rules of a loaded table image; returns a list of violations.

    The image maps (table, address) to data words. Every word that a lookup
    can reach must be present, except those listed in unwritten.
    """
    problems = []
    allowed = set(unwritten)

    def need(table, address, why):
        if (table, address) not in data and (table, address) not in allowed:
            problems.append(f"{TABLE_NAMES[table]}[{address}] is reachable ({why}) but not written")
            return False
        return (table, address) in data

    for (table, address), word in sorted(data.items()):
        if word >> code_of(table).data_bits:
            problems.append(f"{TABLE_NAMES[table]}[{address}] data is wider than the word")
        if reserved_bits(table, word, entries_per_bucket):
            problems.append(f"{TABLE_NAMES[table]}[{address}] has reserved bits set")

    labels = []
    for first_table, level_tables, result_table in ((SOURCE_FIRST, SOURCE_LEVELS, SOURCE_RESULT),
                                                    (GROUP_FIRST, GROUP_LEVELS, GROUP_RESULT)):
        results = set()
        node_owner = {}
        result_owner = {}
        level_nodes = set()
        for index in range(BANK_WORDS):
            if not need(first_table, index, "first level"):
                continue
            word = FirstLevelWord.unpack(data[(first_table, index)])
            if word.result_valid:
                results.add(word.result_pointer)
            if word.child_valid:
                level_nodes.add(word.child_pointer)
                if node_owner.setdefault((level_tables[0], word.child_pointer), index) != index:
                    problems.append(f"{TABLE_NAMES[level_tables[0]]}[{word.child_pointer}] has two parents")

        for level, table in enumerate(level_tables):
            last = level == len(level_tables) - 1
            next_nodes = set()
            for address in sorted(level_nodes):
                if not need(table, address, "child pointer"):
                    continue
                node = NodeWord.unpack(data[(table, address)])
                if level == 0 and node.internal & 1:
                    problems.append(f"{TABLE_NAMES[table]}[{address}] sets internal bit 0")
                result_words = [node.result_base + offset for offset in range(node.internal.bit_count())]
                if last:
                    result_words += [node.child_base + offset for offset in range(node.child.bit_count())]
                if node.internal and node.result_base + node.internal.bit_count() > BANK_WORDS:
                    problems.append(f"{TABLE_NAMES[table]}[{address}] results wrap")
                if last and node.child and node.child_base + node.child.bit_count() > BANK_WORDS:
                    problems.append(f"{TABLE_NAMES[table]}[{address}] length-4 results wrap")
                for result in result_words:
                    results.add(result)
                    if result_owner.setdefault(result, (table, address)) != (table, address):
                        problems.append(f"{TABLE_NAMES[result_table]}[{result}] is shared by two nodes")
                if not last and node.child:
                    if node.child_base + node.child.bit_count() > BANK_WORDS:
                        problems.append(f"{TABLE_NAMES[table]}[{address}] children wrap")
                    for offset in range(node.child.bit_count()):
                        child = (node.child_base + offset) & 0xFF
                        next_nodes.add(child)
                        child_table = level_tables[level + 1]
                        if node_owner.setdefault((child_table, child), address) != address:
                            problems.append(f"{TABLE_NAMES[child_table]}[{child}] has two parents")
            level_nodes = next_nodes

        side_labels = {}
        for result in sorted(results):
            if need(result_table, result, "result pointer"):
                label = ResultWord.unpack(data[(result_table, result)]).label
                if label in side_labels:
                    problems.append(f"{TABLE_NAMES[result_table]}[{result}] repeats label {label}")
                side_labels[label] = result
        labels.append(set(side_labels))

    # Entries are checked against every written label, because a prefix
    # hidden by longer ones keeps its result word and entries. A side with
    # a result word left out is not checked.
    written_labels = []
    for result in (SOURCE_RESULT, GROUP_RESULT):
        if any(table == result for table, _ in allowed):
            written_labels.append(set(range(BANK_WORDS)))
        else:
            written_labels.append({ResultWord.unpack(word).label for (table, _), word in data.items()
                                   if table == result})
    seen = {}
    for s in sorted(labels[0]):
        for g in sorted(labels[1]):
            for way in range(2):
                need(WAYS[way], HASHES[way](s, g), f"label pair {s}, {g}")

    overflow_parents = [collections.defaultdict(set) for _ in WAYS]
    for way, table in enumerate(WAYS):
        for (bank, address), word in sorted(data.items()):
            if bank != table:
                continue
            bucket = BucketWord.unpack(word, entries_per_bucket)
            for slot, entry in enumerate(bucket.entries):
                if entry.valid:
                    _check_entry(problems, seen, written_labels, entry, (table, address, slot),
                                 HASHES[way](entry.source_label, entry.group_label) == address)
            if bucket.overflow_valid:
                if need(OVERFLOWS[way], bucket.overflow_pointer, f"{TABLE_NAMES[table]}[{address}] pointer"):
                    overflow_parents[way][bucket.overflow_pointer].add(address)

    for way, table in enumerate(OVERFLOWS):
        for (bank, address), word in sorted(data.items()):
            if bank != table:
                continue
            parents = overflow_parents[way].get(address, set())
            for slot, entry in enumerate(OverflowWord.unpack(word).entries):
                if entry.valid:
                    home = HASHES[way](entry.source_label, entry.group_label)
                    reachable = home in parents or (WAYS[way], home) in allowed
                    _check_entry(problems, seen, written_labels, entry, (table, address, slot), reachable)
    return problems


def _check_entry(problems, seen, written_labels, entry, where, reachable):
    name = f"{TABLE_NAMES[where[0]]}[{where[1]}] slot {where[2]}"
    pair = (entry.source_label, entry.group_label)
    if not reachable:
        problems.append(f"{name} holds labels {pair} that never hash to it")
    if entry.source_label not in written_labels[0] or entry.group_label not in written_labels[1]:
        problems.append(f"{name} holds labels {pair} that no result word holds")
    if pair in seen:
        problems.append(f"{name} repeats labels {pair} of {TABLE_NAMES[seen[pair][0]]}[{seen[pair][1]}]")
    seen[pair] = where
