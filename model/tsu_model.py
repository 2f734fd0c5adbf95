"""Oleaster-TSU reference model"""

from dataclasses import dataclass, field

RESERVED_KEY = 0xFFFFFFFF
INNER_KEYS = 15
LEAF_PAIRS = 8
MAX_HEIGHT = 8
MAX_BATCH = 256
MASK32 = 0xFFFFFFFF
QUIET_CYCLES = 1024

ADDR_CONTROL = 0x0000
ADDR_ROOT = 0x0004
ADDR_HEIGHT = 0x0008
ADDR_BATCH_SIZE = 0x000C
ADDR_STATUS = 0x0010
ADDR_ERRORS = 0x0014
ADDR_VERSION = 0x0018
COUNT_MAX = 0xFFFF

# Releases that the register model knows, and the first one with VERSION
RELEASES = ((1, 3), (1, 4))
VERSION_FROM = (1, 4)


def _check_word(name, value, bits=32):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value:#x} does not fit in {bits} bits")


# Node images

def pack_inner(keys, child_base):
    if len(keys) > INNER_KEYS:
        raise ValueError(f"an inner node holds {INNER_KEYS} keys, not {len(keys)}")
    _check_word("child base", child_base)
    full = list(keys) + [RESERVED_KEY] * (INNER_KEYS - len(keys))
    for earlier, later in zip(full, full[1:]):
        if later < earlier:
            raise ValueError("inner node keys must ascend")
    node = child_base << 480
    for i, key in enumerate(full):
        _check_word("key", key)
        node |= key << (32 * i)
    return node


def pack_leaf(pairs):
    if len(pairs) > LEAF_PAIRS:
        raise ValueError(f"a leaf holds {LEAF_PAIRS} pairs, not {len(pairs)}")
    full = list(pairs) + [(RESERVED_KEY, 0)] * (LEAF_PAIRS - len(pairs))
    node = 0
    for j, (key, value) in enumerate(full):
        _check_word("key", key)
        _check_word("value", value)
        node |= key << (64 * j)
        node |= value << (64 * j + 32)
    return node


def inner_keys(node):
    return [(node >> (32 * i)) & MASK32 for i in range(INNER_KEYS)]


def inner_child_base(node):
    return (node >> 480) & MASK32


def leaf_pairs(node):
    return [((node >> (64 * j)) & MASK32, (node >> (64 * j + 32)) & MASK32)
            for j in range(LEAF_PAIRS)]


@dataclass
class TreeImage:
    """Nodes by index, and the indices whose reads return an error response."""
    nodes: dict = field(default_factory=dict)
    errors: set = field(default_factory=set)

    def node(self, index):
        if index not in self.nodes:
            raise ValueError(f"node {index:#x} is not in the image")
        return self.nodes[index]


# Search rule

@dataclass(frozen=True)
class Result:
    tag: int
    value: int
    found: int
    error: int

    def record(self):
        return result_record(self.tag, self.value, self.found, self.error)


def child_index(node, key):
    keys = inner_keys(node)
    for earlier, later in zip(keys, keys[1:]):
        if later < earlier:
            raise ValueError("inner node keys must ascend")
    return sum(1 for k in keys if k <= key)


def search_path(image, root, height, key):
    """Return the nodes read for one query, and the result without its tag."""
    _check_word("key", key)
    _check_word("root", root)
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} is outside 1 to {MAX_HEIGHT}")

    # Skip the walk for the reserved key
    if key == RESERVED_KEY:
        return [], (0, 0, 0)

    path = []
    index = root
    for level in range(1, height + 1):
        path.append(index)
        if index in image.errors:
            return path, (0, 0, 1)
        node = image.node(index)
        if level < height:
            index = (inner_child_base(node) + child_index(node, key)) & MASK32
            continue
        for leaf_key, value in leaf_pairs(node):
            if leaf_key == key:
                return path, (value, 1, 0)
        return path, (0, 0, 0)
    raise AssertionError("unreachable")


def search(image, root, height, key, tag=0):
    _check_word("tag", tag, 16)
    _, (value, found, error) = search_path(image, root, height, key)
    return Result(tag, value, found, error)


# Records

def query_record(key, tag, valid=1):
    _check_word("key", key)
    _check_word("tag", tag, 16)
    return key | (tag << 32) | ((valid & 1) << 48)


def parse_query(record):
    return record & MASK32, (record >> 32) & 0xFFFF, (record >> 48) & 1


def result_record(tag, value, found, error):
    if error and (found or value):
        raise ValueError("an error result has found 0 and value 0")
    if not found and value:
        raise ValueError("a result that is not found has value 0")
    return value | (tag << 32) | (found << 48) | (error << 49)


def parse_result(record):
    if record >> 50:
        raise ValueError("result bits [63:50] must be 0")
    return Result((record >> 32) & 0xFFFF, record & MASK32, (record >> 48) & 1,
                  (record >> 49) & 1)


# Batching on the query stream

@dataclass
class Beat:
    data: int
    keep: int = 0xFFFFFFFF
    last: int = 0


def beat_queries(beat):
    """Present records with valid 1 in one beat, as (key, tag) pairs."""
    queries = []
    for r in range(4):
        group = (beat.keep >> (8 * r)) & 0xFF
        key, tag, valid = parse_query((beat.data >> (64 * r)) & ((1 << 64) - 1))
        if group == 0xFF and valid:
            queries.append((key, tag))
    return queries


def split_batches(beats, batch_size):
    """Group beats into batches of batch_size / 4 beats or fewer on tlast."""
    if batch_size % 4 or not 4 <= batch_size <= MAX_BATCH:
        raise ValueError(f"batch size {batch_size} is not a multiple of 4 from 4 to 256")
    batches = []
    current = []
    count = 0
    for beat in beats:
        current.extend(beat_queries(beat))
        count += 1
        if beat.last or count == batch_size // 4:
            batches.append(current)
            current = []
            count = 0
    if count:
        batches.append(current)
    return batches


def answer(image, beats, root, height, batch_size):
    """Results of a stream under one configuration, in query order."""
    results = []
    for batch in split_batches(beats, batch_size):
        results.extend(search(image, root, height, key, tag) for key, tag in batch)
    return results


# Register block

def stored_height(value):
    return min(max(value & 0xF, 1), MAX_HEIGHT)


def stored_batch_size(value):
    return min(max(value & 0x1FC, 4), MAX_BATCH)


@dataclass
class Config:
    enable: int = 0
    root: int = 0
    height: int = 1
    batch_size: int = MAX_BATCH


def version_word(release):
    """VERSION as a release reads it: MAJOR in [15:8] and MINOR in [7:0], or 0 before 1.4."""
    if release not in RELEASES:
        raise ValueError(f"release {release!r} is not one of {RELEASES}")
    if release < VERSION_FROM:
        return 0
    major, minor = release
    return (major << 8) | minor


class Registers:
    """Register stores, the commit crossing, and STATUS and ERRORS as copied from the core.

    release picks the register map: 0x0018 reads 0 in release 1.3 and VERSION from 1.4.
    rdata is reg_rdata outside a read's acknowledge. A read loads it, a write leaves it,
    and a register reset clears it.
    """

    def __init__(self, release=(1, 3)):
        self.version = version_word(release)
        self.release = release
        self.core = Config()
        self.stray = 0
        self.errors = 0
        self.busy = 0
        self.config_lost = 0
        self.in_core_reset = False
        self.reg_reset()

        # Begin with the copy handshake already running
        self.drop_copy = False

    def reg_reset(self):
        self.enable = 0
        self.root = 0
        self.height = 1
        self.batch_size = MAX_BATCH
        self.pending = None
        self.status_copy = 0
        self.errors_copy = 0
        self.drop_copy = True
        self.rdata = 0

    def start_core_reset(self):
        self.core = Config()
        self.config_lost = 1
        self.stray = 0
        self.errors = 0
        self.busy = 0
        self.in_core_reset = True

    def end_core_reset(self):
        self.in_core_reset = False

    def core_reset(self):
        self.start_core_reset()
        self.end_core_reset()

    def write(self, addr, data):
        _check_word("address", addr, 16)
        _check_word("data", data)
        if addr == ADDR_CONTROL:
            self.enable = data & 1
            if data & 2 and self.pending is None:
                self.pending = Config(self.enable, self.root, self.height, self.batch_size)
        elif addr == ADDR_ROOT:
            self.root = data
        elif addr == ADDR_HEIGHT:
            self.height = stored_height(data)
        elif addr == ADDR_BATCH_SIZE:
            self.batch_size = stored_batch_size(data)

    def read(self, addr):
        _check_word("address", addr, 16)
        self.rdata = self._value(addr)
        return self.rdata

    def _value(self, addr):
        if addr == ADDR_CONTROL:
            return self.enable | (int(self.pending is not None) << 1)
        if addr == ADDR_ROOT:
            return self.root
        if addr == ADDR_HEIGHT:
            return self.height
        if addr == ADDR_BATCH_SIZE:
            return self.batch_size
        if addr == ADDR_STATUS:
            return self.status_copy
        if addr == ADDR_ERRORS:
            return self.errors_copy
        if addr == ADDR_VERSION:
            return self.version
        return 0

    def take_commit(self):
        """Apply a pending commit in the core, as the crossing does.

        A commit that the core has not taken before a core reset is applied when the reset
        ends, so call this only while the core runs. One that it has taken is lost with the
        rest of the core's configuration.
        """
        self._check_core_running()
        if self.pending is None:
            return False
        self.core = self.pending
        self.pending = None
        self.config_lost = 0
        return True

    def take_copy(self):
        """Complete one STATUS and ERRORS handshake from the core, and return whether it loaded.

        No copy is sent while the core is in reset, and the register side keeps the words
        that it had. The first handshake acknowledged after a register reset is dropped,
        because its word can have been taken before or during that reset. A handshake whose
        request a core reset clears before the register side acknowledges it counts for
        nothing, so make no call for it.
        """
        if self.in_core_reset:
            return False

        # Drop the first word after a register reset
        if self.drop_copy:
            self.drop_copy = False
            return False

        self.status_copy = self.busy | (self.config_lost << 1) | (self.stray << 16)
        self.errors_copy = self.errors
        return True

    def _check_core_running(self):
        if self.in_core_reset:
            raise ValueError("no transfer completes while the core is in reset")

    def count_stray(self, beats=1):
        self._check_core_running()
        self.stray = min(self.stray + beats, COUNT_MAX)

    def count_result_beat(self, data, keep):
        """Count the error records of one result beat in the cycle in which it is taken."""
        self._check_core_running()
        _check_word("result beat", data, 128)
        if keep not in (0x00FF, 0xFFFF):
            raise ValueError(f"result tkeep {keep:#06x} is neither 0x00FF nor 0xFFFF")

        # Record 1 is a result only in a beat of two
        records = [data & ((1 << 64) - 1)]
        if keep == 0xFFFF:
            records.append(data >> 64)
        errors = sum(parse_result(record).error for record in records)
        self.errors = min(self.errors + errors, COUNT_MAX)
        return errors


# Status copy after a register reset

CLK_PERIOD = 1000
CLK_REG_PERIOD = 10000
CLOCK_RATIO_MAX = 20
REG_RELEASE_EDGES = 2
REG_FIRST_ACK_EDGES = 3
CORE_START_EDGES = 68
COPY_LOAD_EDGES = 9
COPY_EARLY_EDGES = 3


@dataclass(frozen=True)
class CopyLoad:
    """Where the new STATUS and ERRORS copy is loaded after a register reset, in clk_reg edges.

    The copy is loaded at edge, and no later than latest, which is one edge later where the
    core's point falls on a clk_reg edge. A read whose reg_ack rises at an edge of zero_reads
    returns 0, and a read whose reg_ack rises after latest returns the new copy.
    """
    edge: int
    latest: int
    zero_reads: range


def _edge_after(time, count, period, phase):
    """Return the count-th clock edge strictly after time, and whether time is on an edge."""
    passed, remainder = divmod(time - phase, period)
    return passed + count, remainder == 0


def copy_load_edge(reg_release, core_release=None, acked_before_core_reset=False,
                   reg_period=CLK_REG_PERIOD, core_period=CLK_PERIOD, reg_phase=0, core_phase=0):
    """Return the CopyLoad of STATUS and ERRORS after a register reset.

    Times are integer picoseconds, and edge n of a clock is at its phase plus n periods.
    reg_release is the register reset's edge R, counted in clk_reg edges. core_release is the
    time of the core reset's edge R, for a core reset released after the register reset
    began, or None without one. Set acked_before_core_reset when that core reset began during
    the dropped handshake, after the register side had acknowledged it.
    """
    for name, value in (("register release edge", reg_release), ("clk_reg period", reg_period),
                        ("clk period", core_period), ("clk_reg phase", reg_phase),
                        ("clk phase", core_phase)):
        if not isinstance(value, int):
            raise ValueError(f"{name} {value!r} is not a whole number")
    if core_release is not None and not isinstance(core_release, int):
        raise ValueError(f"core release {core_release!r} is not a whole number of picoseconds")
    if reg_period <= 0 or core_period <= 0:
        raise ValueError("clock periods must be positive")
    if reg_period > CLOCK_RATIO_MAX * core_period:
        raise ValueError(f"clk_reg period {reg_period} ps is over {CLOCK_RATIO_MAX} clk periods")

    # Count from the register side's release
    first_ack = reg_release + REG_FIRST_ACK_EDGES
    reg_edge = reg_release + REG_RELEASE_EDGES + COPY_LOAD_EDGES
    if core_release is None:
        if acked_before_core_reset:
            raise ValueError("a dropped handshake cut by a core reset needs the core's release")
        return CopyLoad(reg_edge, reg_edge, range(first_ack, reg_edge + 1))

    # Find the core's first handshake
    if (core_release - core_phase) % core_period:
        raise ValueError(f"core release at {core_release} ps is not on a clk edge")
    core_start = core_release + CORE_START_EDGES * core_period
    reg_start = reg_phase + (reg_release + REG_RELEASE_EDGES) * reg_period

    # Keep the register side's count when its release is the later point
    if core_start < reg_start:
        if acked_before_core_reset:
            raise ValueError("an acknowledged dropped handshake puts the core's point after "
                             "the register side's release")
        return CopyLoad(reg_edge, reg_edge, range(first_ack, reg_edge + 1))

    # Count from the core's point, one edge later at most where it meets a clk_reg edge
    count = COPY_EARLY_EDGES if acked_before_core_reset else COPY_LOAD_EDGES
    edge, coincident = _edge_after(core_start, count, reg_period, reg_phase)
    latest = edge + 1 if coincident else edge
    return CopyLoad(edge, latest, range(first_ack, edge + 1))


def core_copy_load_edge(core_release, reg_period=CLK_REG_PERIOD, core_period=CLK_PERIOD, reg_phase=0,
                        core_phase=0):
    """Return the CopyLoad of STATUS and ERRORS after a core reset alone.

    core_release is the time of the core reset's edge R in integer picoseconds. Nothing is
    dropped, so the first copy after the reset is loaded at the third clk_reg edge after edge
    R + 68 of clk, and one edge later at most where that edge meets a clk_reg edge. Reads up to
    the load return the last copy from before the reset, so zero_reads is empty.
    """
    for name, value in (("core release", core_release), ("clk_reg period", reg_period),
                        ("clk period", core_period), ("clk_reg phase", reg_phase),
                        ("clk phase", core_phase)):
        if not isinstance(value, int):
            raise ValueError(f"{name} {value!r} is not a whole number")
    if reg_period <= 0 or core_period <= 0:
        raise ValueError("clock periods must be positive")
    if reg_period > CLOCK_RATIO_MAX * core_period:
        raise ValueError(f"clk_reg period {reg_period} ps is over {CLOCK_RATIO_MAX} clk periods")
    if (core_release - core_phase) % core_period:
        raise ValueError(f"core release at {core_release} ps is not on a clk edge")

    core_start = core_release + CORE_START_EDGES * core_period
    edge, coincident = _edge_after(core_start, COPY_EARLY_EDGES, reg_period, reg_phase)
    return CopyLoad(edge, edge + 1 if coincident else edge, range(0))


class Intake:
    """Batches of the query stream as the core takes them, with commits applied between beats.

    A batch takes the configuration in force when its first beat is taken. No beat is taken
    while ENABLE is 0 in the core. A commit with ENABLE 0 closes an open batch as if the beat
    taken last had carried tlast, and all queries taken are answered. A beat offered later
    starts a new batch once a commit with ENABLE 1 has been applied. Apply a commit after the
    beat taken in its cycle.
    """

    def __init__(self, config=None):
        self.config = config or Config()
        self.batches = []
        self.open = False
        self.beats = 0

    def ready(self):
        return bool(self.config.enable)

    def apply(self, config):
        self.config = config
        if not config.enable:
            self.open = False

    def take(self, beat):
        if not self.ready():
            raise ValueError("no beat is taken while ENABLE is 0 in the core")
        if not self.open:
            self.batches.append((self.config, []))
            self.open = True
            self.beats = 0
        config, queries = self.batches[-1]
        queries.extend(beat_queries(beat))
        self.beats += 1
        if beat.last or self.beats == config.batch_size // 4:
            self.open = False

    def closed(self):
        """(configuration, queries) of each batch that has been closed."""
        return self.batches[:-1] if self.open else list(self.batches)

    def answer(self, image):
        """Results of the closed batches, in query order."""
        return [search(image, config.root, config.height, key, tag)
                for config, queries in self.closed() for key, tag in queries]


# Quiet interval after a core reset

def quiet_interval(beats, quiet=QUIET_CYCLES):
    """Split the read-data beats after a core reset into dropped and taken ones.

    Cycle 0 is the first cycle after the internal core reset is released, and beats holds
    the cycles of the read-data beats. Beats are dropped until quiet cycles in a row have
    passed without one, and the count restarts at each dropped beat. Returns the first cycle
    in which a read may be issued and the cycles of the dropped beats.
    """
    end = quiet
    dropped = []
    for beat in sorted(beats):
        if beat < 0:
            raise ValueError(f"beat in cycle {beat} is before the release")
        if beat >= end:
            break
        dropped.append(beat)
        end = beat + 1 + quiet
    return end, dropped


# Tree builder

def build_tree(pairs, height, root, fanout=16, leaf_fill=LEAF_PAIRS, next_free=None):
    """Lay out a B+tree over sorted distinct (key, value) pairs.

    Levels are filled left to right with at most fanout children per inner node
    and leaf_fill pairs per leaf. The root goes at index root and the levels below
    follow it in consecutive indices, wrapping at 2^32 like the child rule.
    """
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} is outside 1 to {MAX_HEIGHT}")
    if not 1 <= fanout <= INNER_KEYS + 1 or not 1 <= leaf_fill <= LEAF_PAIRS:
        raise ValueError("fanout must be 1 to 16 and leaf_fill 1 to 8")
    keys = [k for k, _ in pairs]
    if keys != sorted(set(keys)) or RESERVED_KEY in keys:
        raise ValueError("keys must be distinct, ascending and not reserved")

    # Split pairs into leaves, then group nodes level by level
    levels = [[pairs[i:i + leaf_fill] for i in range(0, len(pairs), leaf_fill)]]
    while len(levels) < height:
        below = levels[-1]
        levels.append([list(range(i, min(i + fanout, len(below))))
                       for i in range(0, len(below), fanout)])
    if len(levels[-1]) != 1:
        raise ValueError(f"{len(pairs)} pairs need more than {height} levels")
    levels.reverse()

    # Number the nodes from the root down
    image = TreeImage()
    first = [root]
    for level in levels[1:]:
        first.append((first[-1] + len(levels[len(first) - 1])) & MASK32)
    lowest = [None] * len(levels)
    for depth in range(len(levels) - 1, -1, -1):
        lows = []
        for n, content in enumerate(levels[depth]):
            index = (first[depth] + n) & MASK32
            if depth == len(levels) - 1:
                image.nodes[index] = pack_leaf(content)
                lows.append(content[0][0])
                continue
            children = content
            separators = [lowest[depth + 1][c] for c in children[1:]]
            base = (first[depth + 1] + children[0]) & MASK32
            image.nodes[index] = pack_inner(separators, base)
            lows.append(lowest[depth + 1][children[0]])
        lowest[depth] = lows
    if next_free is not None:
        next_free.append((first[-1] + len(levels[-1])) & MASK32)
    return image
