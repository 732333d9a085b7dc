#!/usr/bin/env python3
import argparse
import sys

# HASH

LFSR_MASK = 0xC000_0018_0000
LFSR_SEED = 0xACE1_5EED_D1CE
HASH_BITS = 48
KEY_BITS = 128


def _lfsr_step(state):
    lsb = state & 1
    state >>= 1
    if lsb:
        state ^= LFSR_MASK
    return state


def _matrix():
    rows = []
    state = LFSR_SEED
    for _ in range(KEY_BITS):
        for _ in range(HASH_BITS):
            state = _lfsr_step(state)
        rows.append(state)
    return rows


Q = _matrix()


def hash48(key):
    value = 0
    for bit in range(KEY_BITS):
        if (key >> bit) & 1:
            value ^= Q[bit]
    return value


def fields(key, level):
    """(bank, partition, offset) of a key at a recursion level."""
    part = (hash48(key) >> (12 * level)) & 0xFFF
    return part & 0x7, (part >> 3) & 0x7, (part >> 6) & 0x3F


# WORDS

SURVIVOR, SPILL, END_OF_PASS, CONFIG_ERROR = 0, 1, 2, 3
SET_LEVEL, SET_THRESHOLD, DRAIN = 0x01, 0x02, 0x03
DEFAULT_THRESHOLD = 48
REGION_SLOTS = 64
BANKS = 8
PARTITIONS = 8


def pack(kind, level, partition, bank, pointer, key):
    return (kind << 168) | (level << 166) | (partition << 163) | (bank << 160) | (pointer << 128) | key


def unpack(word):
    return {"kind": (word >> 168) & 3, "level": (word >> 166) & 3, "partition": (word >> 163) & 7,
            "bank": (word >> 160) & 7, "pointer": (word >> 128) & 0xFFFF_FFFF, "key": word & ((1 << 128) - 1)}


# BANK

class Bank:
    def __init__(self, number):
        self.number = number
        self.keys = [None] * (PARTITIONS * REGION_SLOTS)
        self.pointers = [0] * (PARTITIONS * REGION_SLOTS)
        self.occupancy = [0] * PARTITIONS
        self.evicted = [False] * PARTITIONS

    def probe(self, key, pointer, partition, offset, frozen, threshold):
        """('drop' | 'insert' | 'spill', freeze request) for one row."""
        for step in range(REGION_SLOTS):
            slot = partition * REGION_SLOTS + (offset + step) % REGION_SLOTS
            if self.keys[slot] == key:
                return "drop", False
            if self.keys[slot] is None:
                if frozen:
                    return "spill", False
                self.keys[slot] = key
                self.pointers[slot] = pointer
                self.occupancy[partition] += 1
                return "insert", self.occupancy[partition] > threshold
        return "spill", False

    def entries(self, partition):
        base = partition * REGION_SLOTS
        return [(self.keys[slot], self.pointers[slot]) for slot in range(base, base + REGION_SLOTS) if self.keys[slot] is not None]

    def evict(self, partition):
        """Spill rows of a frozen region, once; the entries stay so that later rows of their keys drop."""
        if self.evicted[partition]:
            return []
        self.evicted[partition] = True
        return self.entries(partition)

    def drain(self, frozen_map):
        """(spill rows of frozen regions not yet evicted, survivors), then every slot is empty."""
        spills, survivors = [], []
        for partition in range(PARTITIONS):
            if (frozen_map >> partition) & 1:
                spills += [(partition, key, pointer) for key, pointer in self.evict(partition)]
            else:
                survivors += [(partition, key, pointer) for key, pointer in self.entries(partition)]
        self.__init__(self.number)
        return spills, survivors


# TOP

class Dedup:
    """The block after a reset of both domains, taking accepted words one at a time in acceptance order.

    words holds every word written toward the fabric port, and the first taken of them have left
    it. A freeze reaches every bank at once here, which is one of the orders that the interface
    allows. A reset empties every word not yet taken, as if all of them had reached the FIFO,
    which is the most that it can lose.
    """

    def __init__(self):
        self._reset_state()
        self.aborted = False
        self.words = []
        self.taken = 0

    def _reset_state(self):
        self.banks = [Bank(number) for number in range(BANKS)]
        self.level = 0
        self.threshold = DEFAULT_THRESHOLD
        self.frozen = 0
        self.pass_open = False

    # FABRIC PORT

    def _marker_waiting(self):
        return any(unpack(word)["kind"] == END_OF_PASS for word in self.words[self.taken:])

    def lanes_open(self):
        """Both lanes stay closed while a marker has been written and not yet taken."""
        return not self._marker_waiting()

    def take(self, count=None):
        """The fabric takes count words, or all that are waiting; returns them."""
        end = len(self.words) if count is None else min(len(self.words), self.taken + count)
        words = self.words[self.taken:end]
        self.taken = end
        return words

    def _lose(self, keep=0):
        start = min(len(self.words), self.taken + keep)
        lost = self.words[start:]
        del self.words[start:]
        return lost

    # RESETS

    def reset_fabric(self):
        """A fabric reset alone. The marker of a drained pass that was not yet taken is written again,
        flagged and at its level; without one, the marker of the pass now open (or the next) is flagged."""
        markers = [word for word in self._lose() if unpack(word)["kind"] == END_OF_PASS]
        for word in markers:
            self.words.append(word | (1 << 128))
        if not markers:
            self.aborted = True

    def reset_core(self, held=False):
        """A core reset alone. A word held in the fabric output register still leaves, every other word not
        taken is lost, and after the clearing sweep one marker, flagged and at level 0, is written."""
        self._lose(keep=1 if held else 0)
        self._reset_state()
        self._emit(END_OF_PASS, 0, 0, 0, 1, 0)
        self.aborted = False

    def reset_both(self):
        """Both domains reset together: every word not taken is lost, and no marker follows or is flagged."""
        self._lose()
        self._reset_state()
        self.aborted = False

    def _emit(self, kind, level, partition, bank, pointer, key):
        self.words.append(pack(kind, level, partition, bank, pointer, key))

    def _freeze(self, partition):
        if (self.frozen >> partition) & 1:
            return
        self.frozen |= 1 << partition
        for bank in self.banks:
            for key, pointer in bank.evict(partition):
                self._emit(SPILL, self.level, partition, bank.number, pointer, key)

    def row(self, key, pointer):
        if not self.pass_open:
            self.pass_open = True
        bank, partition, offset = fields(key, self.level)
        frozen = bool((self.frozen >> partition) & 1)
        outcome, request = self.banks[bank].probe(key, pointer, partition, offset, frozen, self.threshold)
        if outcome == "spill":
            self._emit(SPILL, self.level, partition, bank, pointer, key)
        if request:
            self._freeze(partition)
        return outcome

    def packet(self, key, pointer):
        opcode = key & 0xFF
        argument = (key >> 8) & 0xFF
        if opcode == SET_LEVEL and not self.pass_open:
            self.level = argument & 3
        elif opcode == SET_THRESHOLD:
            self.threshold = argument & 0x7F
        elif opcode == DRAIN:
            self.drain()
        else:
            self._emit(CONFIG_ERROR, self.level, 0, 0, pointer, key)

    def drain(self):
        for bank in self.banks:
            spills, survivors = bank.drain(self.frozen)
            for partition, key, pointer in spills:
                self._emit(SPILL, self.level, partition, bank.number, pointer, key)
            for partition, key, pointer in survivors:
                self._emit(SURVIVOR, self.level, partition, bank.number, pointer, key)
        self._emit(END_OF_PASS, self.level, 0, 0, int(self.aborted), 0)
        self.aborted = False
        self.frozen = 0
        self.pass_open = False

    def accept(self, cfg, key, pointer):
        """A word accepted behind a drain is processed after its marker has been taken, so the
        marker is taken here if the caller has not done so."""
        if self._marker_waiting():
            self.taken = max(index for index, word in enumerate(self.words) if unpack(word)["kind"] == END_OF_PASS) + 1
        if cfg:
            self.packet(key, pointer)
        else:
            self.row(key, pointer)


# WHICH RESET

def reset_kinds(core_low, fabric_low, core_edges, test_mode=False):
    """The resets that the marker rules see, in time order, from the low time (fall, rise) of each
    pin in ns (None for a pin that stays high) and the rising edges of clk_core around them.

    Each item is "core" or "fabric" for a reset of one domain alone, or "both" for a reset of both
    domains together. In functional mode a reset counts from the fall of its pin until the second
    core edge after the pin rises, and two resets whose counted times overlap are together. In test
    mode a reset counts only at the core edges at which its pin is low, and two resets are together
    when both pins are low at one such edge.
    """
    def counted(low):
        if low is None:
            return None
        fall, rise = low
        if test_mode:
            edges = [edge for edge in core_edges if fall < edge < rise]
            return (edges[0], edges[-1]) if edges else None
        later = [edge for edge in core_edges if edge > rise]
        return (fall, later[1] if len(later) > 1 else float("inf"))

    core = counted(core_low)
    fabric = counted(fabric_low)
    if core is not None and fabric is not None:
        if test_mode:
            core_edges_low = {edge for edge in core_edges if core_low[0] < edge < core_low[1]}
            fabric_edges_low = {edge for edge in core_edges if fabric_low[0] < edge < fabric_low[1]}
            if core_edges_low & fabric_edges_low:
                return ["both"]
        elif core[0] <= fabric[1] and fabric[0] <= core[1]:
            return ["both"]
    seen = [(span[0], name) for name, span in (("core", core), ("fabric", fabric)) if span is not None]
    return [name for _, name in sorted(seen)]


# ALLOWED OUTCOMES

def expected_pass(rows, level, threshold):
    """Per key of one pass, what the port may show.

    rows is the pass's rows in acceptance order as (lane, key, pointer), with one threshold for the
    whole pass. A partition freezes exactly when some bank receives more distinct keys in its region
    than the threshold, whatever the order between the lanes, so the outcome of every key follows.
    Returns {key: (outcome, allowed pointers, least spill rows, most spill rows)}.
    """
    distinct = {}
    per_key = {}
    for lane, key, pointer in rows:
        bank, partition, _ = fields(key, level)
        entry = per_key.setdefault(key, {"first": {}, "pointers": [], "place": (bank, partition)})
        entry["first"].setdefault(lane, pointer)
        entry["pointers"].append(pointer)
        distinct.setdefault((bank, partition), set()).add(key)
    frozen = {partition for (bank, partition), keys in distinct.items() if threshold < REGION_SLOTS and len(keys) > threshold}
    result = {}
    for key, entry in per_key.items():
        bank, partition = entry["place"]
        first = set(entry["first"].values())
        if partition in frozen:
            result[key] = ("spill", set(entry["pointers"]), 1, len(entry["pointers"]))
        elif len(distinct[(bank, partition)]) <= REGION_SLOTS:
            result[key] = ("survivor", first, 0, 0)
        else:
            result[key] = ("either", set(entry["pointers"]), 0, len(entry["pointers"]))
    return result


def check_pass(rows, words, level, threshold, aborted=False):
    """Faults of one observed pass (words up to and including its marker), as text."""
    faults = []
    expected = expected_pass(rows, level, threshold)
    seen = {}
    used = set()
    marker = [word for word in map(unpack, words) if word["kind"] == END_OF_PASS]
    if len(marker) != 1 or unpack(words[-1])["kind"] != END_OF_PASS:
        faults.append("the pass does not end with exactly one end-of-pass marker")
    for word in map(unpack, words):
        if word["kind"] not in (SURVIVOR, SPILL):
            continue
        key = word["key"]
        if key not in expected:
            faults.append(f"key {key:032x} was not accepted in this pass")
            continue
        bank, partition, _ = fields(key, level)
        if (word["bank"], word["partition"], word["level"]) != (bank, partition, level):
            faults.append(f"key {key:032x}: fields {word['bank']} {word['partition']} {word['level']}")
        if word["pointer"] in used:
            faults.append(f"pointer {word['pointer']:08x} leaves twice")
        used.add(word["pointer"])
        seen.setdefault(key, []).append(word)
    for key, (outcome, pointers, least, most) in expected.items():
        got = seen.get(key, [])
        survivors = [word for word in got if word["kind"] == SURVIVOR]
        spills = [word for word in got if word["kind"] == SPILL]
        if survivors and spills:
            faults.append(f"key {key:032x} leaves as a survivor and as a spill row")
        if len(survivors) > 1:
            faults.append(f"key {key:032x} survives {len(survivors)} times")
        if any(word["pointer"] not in pointers for word in survivors + spills):
            faults.append(f"key {key:032x} carries a pointer that the rule does not allow")
        if outcome == "survivor" and (spills or (not survivors and not aborted)):
            faults.append(f"key {key:032x} must survive once")
        if outcome == "spill" and (survivors or len(spills) > most or (len(spills) < least and not aborted)):
            faults.append(f"key {key:032x} must leave as {least} to {most} spill rows, not {len(spills)}")
    return faults


# SELF TEST

REFERENCE = {"Q[0]": (Q[0], 0x5D45_4620_9181), "Q[1]": (Q[1], 0x8171_5908_F76A), "Q[127]": (Q[127], 0xDF7C_88DF_DC10),
             "hash": (hash48(0x0123456789ABCDEF0123456789ABCDEF), 0xE304_76FF_C6CA)}


def self_test():
    faults = [f"{name} is {got:012x}, the specification gives {want:012x}" for name, (got, want) in REFERENCE.items() if got != want]
    model = Dedup()
    model.accept(False, 1, 10)
    model.accept(False, 1, 11)
    model.accept(True, DRAIN, 0)
    if [unpack(word)["kind"] for word in model.words] != [SURVIVOR, END_OF_PASS]:
        faults.append("a duplicate row did not drop")
    if check_pass([(0, 1, 10), (1, 1, 11)], model.words, 0, DEFAULT_THRESHOLD):
        faults.append("check_pass rejects the model's own pass")
    faults += _barrier_test() + _reset_test() + _reset_kind_test()
    return faults


def _kinds(words):
    """(kind, level, aborted flag) of each word; the flag is 0 for words other than markers."""
    fields = [unpack(word) for word in words]
    return [(word["kind"], word["level"], word["pointer"] & 1 if word["kind"] == END_OF_PASS else 0) for word in fields]


def _barrier_test():
    faults = []

    # A row beside a drain belongs to the next pass, and so does a level packet
    model = Dedup()
    model.accept(False, 1, 10)
    model.accept(True, DRAIN, 0)
    if model.lanes_open():
        faults.append("the lanes open before the marker is taken")
    model.accept(False, 1, 11)
    model.accept(True, DRAIN, 0)
    model.accept(True, SET_LEVEL | (2 << 8), 0)
    model.accept(False, 1, 12)
    model.accept(True, DRAIN, 0)
    survivors = [unpack(word)["pointer"] for word in model.words if unpack(word)["kind"] == SURVIVOR]
    if survivors != [10, 11, 12]:
        faults.append(f"a row beside a drain is not decided in the next pass: survivors {survivors}")
    if _kinds(model.words)[-1] != (END_OF_PASS, 2, 0):
        faults.append("a level set beside a drain does not hold for the next pass")
    model.take()
    if not model.lanes_open():
        faults.append("the lanes stay closed after the marker is taken")
    return faults


def _reset_test():
    faults = []

    # The marker of a drained pass is written again after a fabric reset, and only it is flagged
    model = Dedup()
    model.accept(True, SET_LEVEL | (2 << 8), 0)
    model.accept(False, 5, 20)
    model.accept(True, DRAIN, 0)
    model.reset_fabric()
    model.accept(False, 6, 21)
    model.accept(True, DRAIN, 0)
    if _kinds(model.words) != [(END_OF_PASS, 2, 1), (SURVIVOR, 2, 0), (END_OF_PASS, 2, 0)]:
        faults.append(f"fabric reset after a drain: {_kinds(model.words)}")

    # A row behind a drain means that the marker was taken, so a later fabric reset flags the next marker
    model = Dedup()
    model.accept(False, 5, 20)
    model.accept(True, DRAIN, 0)
    model.accept(False, 6, 21)
    model.reset_fabric()
    model.accept(True, DRAIN, 0)
    if _kinds(model.words) != [(SURVIVOR, 0, 0), (END_OF_PASS, 0, 0), (SURVIVOR, 0, 0), (END_OF_PASS, 0, 1)]:
        faults.append(f"fabric reset after a taken marker: {_kinds(model.words)}")

    # A fabric reset inside a pass flags its marker
    model = Dedup()
    model.accept(False, 5, 20)
    model.reset_fabric()
    model.accept(True, DRAIN, 0)
    model.accept(True, DRAIN, 0)
    if [kind[2] for kind in _kinds(model.words) if kind[0] == END_OF_PASS] != [1, 0]:
        faults.append("a fabric reset inside a pass does not flag exactly its marker")

    # A core reset alone writes a flagged marker at level 0 and closes the lanes until it is taken
    model = Dedup()
    model.accept(True, SET_LEVEL | (3 << 8), 0)
    model.accept(False, 5, 20)
    model.accept(True, DRAIN, 0)
    model.take(1)
    model.reset_core(held=True)
    if _kinds(model.words[model.taken:]) != [(END_OF_PASS, 3, 0), (END_OF_PASS, 0, 1)] or model.lanes_open():
        faults.append(f"core reset alone: {_kinds(model.words[model.taken:])}")
    model.accept(False, 5, 21)
    model.accept(True, DRAIN, 0)
    if _kinds(model.words)[-1] != (END_OF_PASS, 0, 0):
        faults.append("the pass after the marker of a core reset is flagged or keeps the old level")

    # Both domains together write no marker and flag nothing
    model = Dedup()
    model.accept(False, 5, 20)
    model.accept(True, DRAIN, 0)
    model.reset_both()
    model.accept(False, 6, 21)
    model.accept(True, DRAIN, 0)
    if _kinds(model.words) != [(SURVIVOR, 0, 0), (END_OF_PASS, 0, 0)]:
        faults.append(f"reset of both domains: {_kinds(model.words)}")
    return faults


def _reset_kind_test():
    faults = []
    period = 1.111
    edges = [period * (index + 0.5) for index in range(20)]
    core_low = (edges[2] + 0.1, edges[7] + 0.4)
    cases = [
        # A fabric pulse between two core edges of a core reset, holding a fabric edge
        (True, (edges[2] + 0.1, edges[2] + 0.5), ["core"]),
        (True, (edges[4] + 0.3, edges[4] + 0.7), ["core"]),
        # The same pulse across one core edge
        (True, (edges[4] + 0.3, edges[5] + 0.5), ["both"]),
        # In functional mode the pulse counts until the second core edge after it
        (False, (edges[4] + 0.3, edges[4] + 0.7), ["both"]),
        # A fabric reset that begins within two core edges after the core pin rises
        (False, (edges[8] + 0.2, edges[12]), ["both"]),
        (False, (edges[9] + 0.2, edges[12]), ["core", "fabric"]),
        (True, (edges[7] + 0.5, edges[12]), ["core", "fabric"]),
    ]
    for test_mode, fabric_low, want in cases:
        got = reset_kinds(core_low, fabric_low, edges, test_mode)
        if got != want:
            faults.append(f"resets {core_low} and {fabric_low} in {'test' if test_mode else 'functional'} mode: {got}, not {want}")
    if reset_kinds(None, (edges[4] + 0.3, edges[4] + 0.7), edges, True) != []:
        faults.append("a fabric pulse between two core edges in test mode is seen by the core domain")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", help="print the hash and the fields of a key (hex)")
    arguments = parser.parse_args()
    if arguments.key:
        key = int(arguments.key, 16)
        print(f"hash {hash48(key):012x}")
        for level in range(4):
            print("level %d bank %d partition %d offset %d" % (level, *fields(key, level)))
        return 0
    faults = self_test()
    for fault in faults:
        print(fault)
    print("model self test " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
