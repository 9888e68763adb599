#!/usr/bin/env python3
# DIRC PID engine reference model

import argparse
import random
import sys

SLOTS = 8
SLOT_NUMBERS = 16
LATENCY = 44
DEPTH = 26
INSERT_DELAY = 10
HYPOTHESES = 4
LANES = 4

# Register addresses
STATUS = 0x0000
COMMAND = 0x0001
OPEN_REFUSED = 0x0004
HIT_REFUSED = 0x0005
CLOSE_REFUSED = 0x0006
DROPPED = 0x0008
TIME_WINDOW = 0x0010
BIN_WINDOW = 0x0014
BIN_SCALE = 0x0018
TABLE_STAGE = 0x0020
TABLE_READ = 0x0021
TABLE = 0x1000
HIST = 0x4000
PORT_STATUS = 0xFFFF

TIME_WINDOW_RESET = 0x7FFF8000
BIN_WINDOW_RESET = 0x3F00
COUNTER_MAX = 0xFFFF
COUNTERS = {OPEN_REFUSED: "open_refused", HIT_REFUSED: "hit_refused",
            CLOSE_REFUSED: "close_refused"}
BIN_MAX = 0xFFFF
WINDOW_MAX = 4095
HITS_MAX = 127


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def hit_word(time, pixel, slot, reserved=0):
    return ((time & 0xFFFF) | (pixel & 0x1FF) << 16 | (slot & 0xF) << 25
            | (reserved & 0x7FFFF) << 29)


def track_word(slot, close=False, direction=(0, 0, 0), cos=(0, 0, 0, 0),
               t0=0, length=0, reserved=0):
    word = (slot & 0xF) | int(close) << 4
    for index, value in enumerate(direction):
        word |= (value & 0xFFF) << (5 + 12 * index)
    for index, value in enumerate(cos):
        word |= (value & 0x3FFF) << (41 + 14 * index)
    word |= (t0 & 0xFFFF) << 97
    word |= (length & 0xFFF) << 113
    word |= (reserved & 0x7) << 125
    return word


def close_word(slot, junk=0):
    # fill the ignored fields of a close marker with junk
    mask = ((1 << 128) - 1) ^ 0x1F
    return (junk & mask) | (slot & 0xF) | 1 << 4


def table_word(photon, tprop, valid=True, reserved=0):
    word = 0
    for index, value in enumerate(photon):
        word |= (value & 0xFFF) << (12 * index)
    word |= (tprop & 0xFFFF) << 36
    word |= int(valid) << 52
    word |= (reserved & 0x7FF) << 53
    return word


def decode_hit(word):
    return {"time": field(word, 0, 16), "pixel": field(word, 16, 9),
            "slot": field(word, 25, 4)}


def decode_track(word):
    return {
        "slot": field(word, 0, 4),
        "close": bool(field(word, 4, 1)),
        "direction": [signed(field(word, 5 + 12 * i, 12), 12) for i in range(3)],
        "cos": [signed(field(word, 41 + 14 * h, 14), 14) for h in range(HYPOTHESES)],
        "t0": field(word, 97, 16),
        "length": field(word, 113, 12),
    }


def decode_table(word):
    return {
        "photon": [signed(field(word, 12 * i, 12), 12) for i in range(3)],
        "tprop": field(word, 36, 16),
        "valid": bool(field(word, 52, 1)),
    }


def decode_pid(word):
    return {
        "counts": [field(word, 12 * h, 12) for h in range(HYPOTHESES)],
        "best": field(word, 48, 2),
        "slot": field(word, 50, 4),
        "forced": field(word, 54, 1),
        "reopen": field(word, 55, 1),
        "dropped": field(word, 56, 1),
        "hits": field(word, 57, 7),
    }


def cherenkov_cos(photon, direction):
    total = sum(p * d for p, d in zip(photon, direction))
    return max(-8192, min(8191, total >> 9))


def expected_time(t0, tprop, length):
    return (t0 + ((tprop * length) >> 8)) & 0xFFFF


def window_bounds(register):
    return signed(register, 16), signed(register >> 16, 16)


def lane_increments(table, track, time, time_windows, scale):
    """Increments (hypothesis, bin) of one lane, in hypothesis order."""
    entry = decode_table(table)
    if not entry["valid"]:
        return []
    cos = cherenkov_cos(entry["photon"], track["direction"])
    arrival = expected_time(track["t0"], entry["tprop"], track["length"])
    dt = signed(time - arrival, 16)
    found = []
    for h in range(HYPOTHESES):
        low, high = window_bounds(time_windows[h])
        if not low <= dt <= high:
            continue
        index = ((cos - track["cos"][h]) >> scale) + 32
        if 0 <= index <= 63:
            found.append((h, index))
    return found


class Bank:
    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.queue = []
        self.peak = 0
        self.stats = {"created": 0, "merged": 0, "dropped": 0, "merge_full": 0,
                      "drop_leaving": 0, "merge_not_leaving": 0, "max_count": 0}

    def step(self, arrivals):
        """One cycle of the queue rule. Returns the retired entry and the dropped slots."""
        retired = self.queue.pop(0) if self.queue else None
        dropped = []
        for slot, index in arrivals:
            word = index >> 1
            entry = None
            for candidate in self.queue:
                if candidate[0] == slot and candidate[1] == word:
                    entry = candidate
                    break
            leaving = retired is not None and retired[0] == slot and retired[1] == word
            if entry is not None:
                if len(self.queue) >= self.depth:
                    self.stats["merge_full"] += 1
                if leaving:
                    self.stats["merge_not_leaving"] += 1
                entry[2][index & 1] += 1
                self.stats["merged"] += 1
                self.stats["max_count"] = max(self.stats["max_count"], entry[2][index & 1])
                if entry[2][index & 1] > 4 * self.depth:
                    raise ModelError("queue count exceeds 4 x D")
            elif len(self.queue) < self.depth:
                counts = [0, 0]
                counts[index & 1] = 1
                self.queue.append([slot, word, counts])
                self.stats["created"] += 1
            else:
                if leaving:
                    self.stats["drop_leaving"] += 1
                self.stats["dropped"] += 1
                dropped.append(slot)
        self.peak = max(self.peak, len(self.queue))
        return retired, dropped


class Engine:
    """Cycle model of the core. Register values of None are unknown to the model."""

    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.tables = [dict() for _ in range(LANES)]
        self.cycle = 0
        self.peak = [0] * HYPOTHESES
        self.stats = {}
        self.reset()

    # Core reset
    def reset(self, ignore=0):
        self.time_window = [TIME_WINDOW_RESET] * HYPOTHESES
        self.bin_window = [BIN_WINDOW_RESET] * HYPOTHESES
        self.bin_scale = 0
        self.stage = 0
        self.table_read = 0
        self.refused = False
        self.open_refused = 0
        self.hit_refused = 0
        self.close_refused = 0
        self.dropped = [0] * HYPOTHESES
        self.events = dict.fromkeys(list(COUNTERS) + [DROPPED + h for h in range(HYPOTHESES)], 0)
        self.state = ["free"] * SLOT_NUMBERS
        self.context = [None] * SLOT_NUMBERS
        self.hits = [0] * SLOT_NUMBERS
        self.flags = [dict(forced=0, reopen=0, dropped=0) for _ in range(SLOT_NUMBERS)]
        self.hist = [dict() for _ in range(HYPOTHESES)]
        self.window_count = [[0] * SLOT_NUMBERS for _ in range(HYPOTHESES)]
        self.banks = [Bank() for _ in range(HYPOTHESES)]
        self.pending = {}
        self.pid_due = {}
        self.command = None
        self.ignore = ignore

    def idle(self):
        return all(s == "free" for s in self.state) and self.command is None

    def quiet(self):
        return (not self.pending and not self.pid_due and self.command is None
                and all(not bank.queue for bank in self.banks))

    def table(self, lane, pixel):
        word = self.tables[lane].get(pixel)
        if word is None:
            raise ModelError("table %d word %d is used before it is loaded" % (lane, pixel))
        return word

    # Increments of one accepted hit
    def increments(self, slot, hit):
        per_bank = [[] for _ in range(HYPOTHESES)]
        for lane in range(LANES):
            word = self.table(lane, hit["pixel"])
            for h, index in lane_increments(word, self.context[slot], hit["time"],
                                            self.time_window, self.bin_scale & 7):
                per_bank[h].append((slot, index))
        return per_bank

    def retire(self, h, entry):
        slot, word, counts = entry
        bins = self.hist[h].setdefault((slot, word), [0, 0])
        first = field(self.bin_window[h], 0, 6)
        last = field(self.bin_window[h], 8, 6)
        for half in range(2):
            old = bins[half]
            bins[half] = min(BIN_MAX, old + counts[half])
            if first <= 2 * word + half <= last:
                total = self.window_count[h][slot] + bins[half] - old
                self.window_count[h][slot] = min(WINDOW_MAX, total)

    def pid_word(self, slot):
        for h in range(HYPOTHESES):
            if any(e[0] == slot for e in self.banks[h].queue):
                raise ModelError("slot %d read out before its increments retired" % slot)
        for arrivals in self.pending.values():
            if any(s == slot for bank in arrivals for s, _ in bank):
                raise ModelError("slot %d read out before its increments arrived" % slot)
        counts = [self.window_count[h][slot] for h in range(HYPOTHESES)]
        best = counts.index(max(counts))
        flags = self.flags[slot]
        word = 0
        for h in range(HYPOTHESES):
            word |= counts[h] << (12 * h)
        word |= best << 48 | slot << 50 | flags["forced"] << 54
        word |= flags["reopen"] << 55 | flags["dropped"] << 56 | self.hits[slot] << 57
        return word

    def count(self, name):
        for addr, counter in COUNTERS.items():
            if counter == name:
                self.events[addr] += 1
        value = getattr(self, name)
        if value is not None:
            setattr(self, name, min(COUNTER_MAX, value + 1))

    # Counter registers by address, None where the model does not know the count
    def counter(self, addr):
        if addr in COUNTERS:
            return getattr(self, COUNTERS[addr])
        return self.dropped[addr - DROPPED]

    def set_counter(self, addr, value):
        if addr in COUNTERS:
            setattr(self, COUNTERS[addr], value)
        else:
            self.dropped[addr - DROPPED] = value

    def subtract(self, addr, data):
        """Release 1.3 counter write: subtract data[15:0], floored at zero."""
        amount = data & 0xFFFF
        value = self.counter(addr)
        if value is None:
            # only a full subtraction empties a count that the model does not know
            self.set_counter(addr, 0 if amount == COUNTER_MAX else None)
        else:
            self.set_counter(addr, max(0, value - amount))

    def step(self, hit=None, track=None, command=None):
        """Advance one core cycle. Returns the PID words of the cycle as (word, slot, forced)."""
        t = self.cycle
        if self.ignore:
            self.ignore -= 1
            hit = None
            track = None
        start = list(self.state)
        after = list(self.state)
        out = []

        # Retire and insert in every bank
        arrivals = self.pending.pop(t, None) or [[] for _ in range(HYPOTHESES)]
        for h, bank in enumerate(self.banks):
            retired, dropped = bank.step(arrivals[h])
            self.peak[h] = max(self.peak[h], bank.peak)
            if retired is not None:
                self.retire(h, retired)
            for slot in dropped:
                self.events[DROPPED + h] += 1
                if self.dropped[h] is not None:
                    self.dropped[h] = min(COUNTER_MAX, self.dropped[h] + 1)
                self.flags[slot]["dropped"] = 1

        # PID word of a closing slot
        due = self.pid_due.pop(t, None)
        if due is not None:
            slot, forced = due
            out.append((self.pid_word(slot), slot, forced))
            after[slot] = "free"

        # Track bus
        bus_close = False
        if track is not None:
            desc = decode_track(track)
            s = desc["slot"]
            if desc["close"]:
                bus_close = True
                if start[s] == "open":
                    after[s] = "closing"
                    self.pid_due[t + LATENCY] = (s, False)
                else:
                    self.count("close_refused")
            elif s < self.slots and start[s] == "free":
                after[s] = "open"
                self.context[s] = desc
                self.hits[s] = 0
                self.flags[s] = dict(forced=0, reopen=0, dropped=0)
                for h in range(HYPOTHESES):
                    self.window_count[h][s] = 0
                    for key in [k for k in self.hist[h] if k[0] == s]:
                        del self.hist[h][key]
            else:
                self.count("open_refused")
                if s < self.slots and start[s] == "open":
                    self.flags[s]["reopen"] = 1

        # Close-slot command, held while a close is on the bus
        if command is not None:
            if self.command is not None:
                self.refused = True
                self.close_refused = None
            else:
                self.command = command
        if self.command is not None and not bus_close:
            s = self.command
            self.command = None
            if s < self.slots and start[s] == "open":
                after[s] = "closing"
                self.flags[s]["forced"] = 1
                if t + LATENCY in self.pid_due:
                    raise ModelError("two PID words in one cycle")
                self.pid_due[t + LATENCY] = (s, True)
            else:
                self.count("close_refused")

        # Hit
        if hit is not None:
            fields = decode_hit(hit)
            s = fields["slot"]
            if s < self.slots and start[s] == "open":
                self.hits[s] = min(HITS_MAX, self.hits[s] + 1)
                per_bank = self.increments(s, fields)
                slot_arrivals = self.pending.setdefault(
                    t + INSERT_DELAY, [[] for _ in range(HYPOTHESES)])
                for h in range(HYPOTHESES):
                    slot_arrivals[h].extend(per_bank[h])
            else:
                self.count("hit_refused")

        self.state = after
        self.cycle += 1
        return out

    # Register port, judged with the engine as it stands between segments
    def reg_read(self, addr):
        idle = self.idle()
        if addr == STATUS:
            if self.refused is None:
                return None
            return int(idle) | int(self.refused) << 1 | int(self.command is not None) << 2
        if addr in COUNTERS or DROPPED <= addr < DROPPED + HYPOTHESES:
            return self.counter(addr)
        if TIME_WINDOW <= addr < TIME_WINDOW + HYPOTHESES:
            return self.time_window[addr - TIME_WINDOW]
        if BIN_WINDOW <= addr < BIN_WINDOW + HYPOTHESES:
            value = self.bin_window[addr - BIN_WINDOW]
            return None if value is None else value & 0x3F3F
        if addr == BIN_SCALE:
            return None if self.bin_scale is None else self.bin_scale & 7
        if addr == TABLE_STAGE:
            return self.stage
        if addr == TABLE_READ:
            return self.table_read
        if TABLE <= addr < TABLE + LANES * 512:
            if not idle:
                self.refused = True
                self.table_read = None
                return 0
            word = self.tables[(addr - TABLE) >> 9].get((addr - TABLE) & 511)
            if word is None:
                self.table_read = None
                return None
            self.table_read = word >> 32
            return word & 0xFFFFFFFF
        if HIST <= addr < HIST + HYPOTHESES * 512:
            offset = addr - HIST
            h, slot, word = offset >> 9, (offset >> 5) & 15, offset & 31
            if slot >= self.slots:
                return 0
            if not idle:
                self.refused = True
                return 0
            bins = self.hist[h].get((slot, word), [0, 0])
            return bins[0] | bins[1] << 16
        return 0

    def reg_write(self, addr, data):
        """Returns False for a refused write."""
        idle = self.idle()
        if addr == STATUS:
            if data & 2:
                self.refused = False
            return True
        if addr == COMMAND:
            raise ModelError("commands are issued inside a segment")
        if addr in COUNTERS or DROPPED <= addr < DROPPED + HYPOTHESES:
            self.subtract(addr, data)
        elif addr == TABLE_STAGE:
            self.stage = data & 0xFFFFFFFF
        elif (TIME_WINDOW <= addr < TIME_WINDOW + HYPOTHESES
              or BIN_WINDOW <= addr < BIN_WINDOW + HYPOTHESES
              or addr == BIN_SCALE
              or TABLE <= addr < TABLE + LANES * 512):
            if not idle:
                self.refused = True
                return False
            if addr < BIN_WINDOW:
                self.time_window[addr - TIME_WINDOW] = data & 0xFFFFFFFF
            elif addr < BIN_SCALE:
                self.bin_window[addr - BIN_WINDOW] = data & 0x3F3F
            elif addr == BIN_SCALE:
                self.bin_scale = data & 7
            else:
                offset = addr - TABLE
                if self.stage is None:
                    self.tables[offset >> 9][offset & 511] = None
                else:
                    self.tables[offset >> 9][offset & 511] = (data & 0xFFFFFFFF) << 32 | self.stage
        return True


# Depth check at the rated load
def rated_patterns(rng, cycles, count):
    """Per-cycle arrival counts with at most 32 in any 32 consecutive cycles and 4 per cycle."""
    yield [4] * 8 + [0] * 24 + [4] * 8 + [0] * 24
    yield ([4] * 8 + [0] * 24) * (cycles // 32)
    yield ([1] * 32) * (cycles // 32)
    yield ([0] * 24 + [4] * 8) * (cycles // 32)
    for width in range(1, 9):
        yield ([4] * width + [0] * (32 - width) + [0] * 0) * (cycles // 32)
    for _ in range(count):
        style = rng.randrange(3)
        pattern = []
        for t in range(cycles):
            window = sum(pattern[max(0, t - 31):t])
            room = min(4, 32 - window)
            if style == 0:
                pick = room
            elif style == 1:
                pick = rng.choice([0, room, room, rng.randint(0, room)])
            else:
                pick = rng.randint(0, room)
            pattern.append(pick)
        yield pattern


def depth_check(seed=1, cycles=256, count=4000):
    rng = random.Random(seed)
    peak = 0
    dropped = 0
    patterns = 0
    for pattern in rated_patterns(rng, cycles, count):
        for t in range(len(pattern)):
            if sum(pattern[max(0, t - 31):t + 1]) > 32 or pattern[t] > 4:
                raise ModelError("pattern breaks the rated load")
        bank = Bank()
        key = 0
        for arrivals in pattern + [0] * (DEPTH + 2):
            batch = []
            for _ in range(arrivals):
                # distinct words: no credit for coalescing
                batch.append((key >> 5 & 7, (key & 31) << 1))
                key = (key + 1) % 256
            bank.step(batch)
        peak = max(peak, bank.peak)
        dropped += bank.stats["dropped"]
        patterns += 1
    return patterns, peak, dropped


def main():
    parser = argparse.ArgumentParser(description="DIRC PID engine reference model")
    parser.add_argument("--depth-check", action="store_true",
                        help="simulate burst patterns at the rated load")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4000)
    args = parser.parse_args()
    if not args.depth_check:
        parser.print_help()
        return 0
    print("depth check: D = %d, %d random patterns" % (DEPTH, args.patterns))
    patterns, peak, dropped = depth_check(args.seed, count=args.patterns)
    print("patterns simulated: %d" % patterns)
    print("peak occupancy: %d" % peak)
    print("dropped increments: %d" % dropped)
    if dropped:
        print("FAIL: increments dropped at the rated load")
        return 1
    print("PASS: no drop at the rated load, %d entries of headroom" % (DEPTH - peak))
    return 0


if __name__ == "__main__":
    sys.exit(main())
