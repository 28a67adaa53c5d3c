# Salal-QEC reference model

from dataclasses import dataclass, field

ROWS = 16
POSITIONS = 7
DETECTORS = ROWS * POSITIONS
DETECTOR_MASK = (1 << DETECTORS) - 1
WINDOW = 16
QUEUE_LIMIT = 192
COST_MAX = 1023
COST_MASK = 0x3FF
SIDE_BIT = 10

KIND_LOWER = 1
KIND_HIGHER = 2
KIND_TEMPORAL = 3
KIND_MATCHED = 4
KIND_BOUNDARY = 5
KIND_FORCED = 6
NO_PARTNER = 127


def row(detector):
    return detector // POSITIONS


def column(detector):
    position = detector % POSITIONS
    if row(detector) % 2 == 0:
        return 2 * position
    return 2 * position - 1


def next_row_links(detector):
    """Return (lower, higher) detectors of the next row, None where absent."""
    r = row(detector)
    position = detector % POSITIONS
    if r + 1 >= ROWS:
        return None, None
    if r % 2 == 0:
        candidates = (position, position + 1)
    else:
        candidates = (position - 1, position)
    links = []
    for p in candidates:
        links.append((r + 1) * POSITIONS + p if 0 <= p < POSITIONS else None)
    return tuple(links)


def spatial_neighbours(detector):
    result = [d for d in next_row_links(detector) if d is not None]
    if row(detector) > 0:
        for other in range((row(detector) - 1) * POSITIONS, row(detector) * POSITIONS):
            if detector in next_row_links(other):
                result.append(other)
    return sorted(result)


NEIGHBOURS = [spatial_neighbours(d) for d in range(DETECTORS)]


def separation(first, second):
    rows_apart = abs(row(first) - row(second))
    columns_apart = abs(column(first) - column(second))
    return min(15, max(rows_apart, columns_apart))


def make_record(kind, round_number, detector, partner=NO_PARTNER, back=0, side=0):
    return ((kind & 7) << 29 | (round_number & 0xFF) << 21 | (detector & 0x7F) << 14
            | (partner & 0x7F) << 7 | (back & 0xF) << 3 | (side & 1) << 2)


def decode_record(word):
    return {
        "kind": word >> 29 & 7,
        "round": word >> 21 & 0xFF,
        "detector": word >> 14 & 0x7F,
        "partner": word >> 7 & 0x7F,
        "back": word >> 3 & 0xF,
        "side": word >> 2 & 1,
    }


def saturating_add(first, second):
    return min(COST_MAX, first + second)


def bits_of(mask):
    return [d for d in range(DETECTORS) if mask >> d & 1]


@dataclass
class Defect:
    detector: int
    round: object
    step: int = -1
    slot: int = -1
    pointers: list = field(default_factory=list)


class Matcher:
    """Subset cost table over SLOTS open-defect slots."""

    def __init__(self, slots, pair_table, boundary_table):
        self.slots = slots
        self.pair_table = pair_table
        self.boundary_table = boundary_table
        self.cost = [0] * (1 << slots)
        self.occupant = [None] * slots
        self.step = 0
        self.log_reads = 0

    # Hooks that the unit test replaces with broken versions
    def add(self, first, second):
        return saturating_add(first, second)

    def better(self, candidate, best):
        return candidate < best

    def boundary_weight(self, defect):
        return self.boundary_table[defect.detector] & COST_MASK

    def pair_weight(self, newer, older):
        elapsed = min(15, newer.round.number - older.round.number)
        index = elapsed << 4 | separation(newer.detector, older.detector)
        return self.pair_table[index] & COST_MASK

    def full(self):
        return all(o is not None for o in self.occupant)

    def open_defects(self):
        return [o for o in self.occupant if o is not None]

    def arrive(self, defect):
        """Put a defect into the lowest free slot and update every subset that holds it."""
        s = self.occupant.index(None)
        defect.slot = s
        defect.step = self.step
        self.step += 1
        self.occupant[s] = defect

        boundary = self.boundary_weight(defect)
        weights = [0] * self.slots
        for j, other in enumerate(self.occupant):
            if other is not None and j != s:
                weights[j] = self.pair_weight(defect, other)

        pointers = [None] * (1 << self.slots)
        for subset in range(1 << self.slots):
            if not subset >> s & 1:
                continue
            rest = subset & ~(1 << s)
            best = self.add(boundary, self.cost[rest])
            pointer = 0
            for j in range(self.slots):
                if rest >> j & 1:
                    candidate = self.add(weights[j], self.cost[rest & ~(1 << j)])
                    if self.better(candidate, best):
                        best = candidate
                        pointer = j + 1
            self.cost[subset] = best
            pointers[subset] = pointer
        defect.pointers = pointers

    def trace(self, aged):
        """Follow back-pointers from the newest open defect until the aged one is reached.

        Returns the partner of the aged defect, or None for the boundary.
        """
        remaining = {o.slot for o in self.open_defects()}
        while True:
            newest = max((self.occupant[j] for j in remaining), key=lambda o: o.step)
            subset = sum(1 << j for j in remaining)
            pointer = newest.pointers[subset]
            self.log_reads += 1
            remaining.discard(newest.slot)
            partner = None
            if pointer:
                partner = self.occupant[pointer - 1]
                remaining.discard(partner.slot)
            if newest is aged:
                return partner
            if partner is aged:
                return newest

    def age(self, aged):
        partner = self.trace(aged)
        self.occupant[aged.slot] = None
        if partner is not None:
            self.occupant[partner.slot] = None
        return partner

    def clear(self):
        self.occupant = [None] * self.slots


@dataclass
class Round:
    index: int
    number: int
    syn_round: int
    plane: int
    local: dict = field(default_factory=dict)
    residual: list = field(default_factory=list)
    results: dict = field(default_factory=dict)
    arrived: int = 0
    finalized: bool = False
    aged: bool = False


class SalalModel:
    """Records, counters and status of one salal block for a stream of beats."""

    matcher_class = Matcher

    def __init__(self, pair_table, boundary_table, slots=5):
        self.pair_table = list(pair_table)
        self.boundary_table = list(boundary_table)
        self.slots = slots
        self.reset()

    def reset(self):
        self.matcher = self.matcher_class(self.slots, self.pair_table, self.boundary_table)
        self.records = []
        self.rounds_accepted = 0
        self.esc_count = 0
        self.esc = False
        self.round_gap = False
        self.held = []
        self.history = []
        self.forced = 0
        self.early_aged = 0
        self._new_experiment()

    def _new_experiment(self):
        self.previous = 0
        self.previous_syn_round = None
        self.expect_reference = True
        self.experiment = []
        self.matcher.clear()

    # Register side effects
    def _escalate(self):
        self.esc_count = (self.esc_count + 1) & 0xFFFFFFFF
        self.esc = True

    def clear_status(self, value):
        if value & 1:
            self.esc = False
        if value & 2:
            self.round_gap = False

    def status(self):
        return int(self.esc) | int(self.round_gap) << 1 | int(not self.held) << 3

    def counters(self):
        return {"ROUNDS": self.rounds_accepted & 0xFFFFFFFF,
                "RECORDS": len(self.records) & 0xFFFFFFFF,
                "ESC_COUNT": self.esc_count}

    # Syndrome link
    def beat(self, bits, syn_round, first_reference=False):
        bits &= DETECTOR_MASK
        syn_round &= 0xFF
        if self.previous_syn_round is not None and syn_round != (self.previous_syn_round + 1) & 0xFF:
            self.round_gap = True
        self.previous_syn_round = syn_round

        if self.expect_reference and first_reference and not self.experiment:
            self.previous = bits
            self.expect_reference = False
            return
        self.expect_reference = False

        plane = bits ^ self.previous
        self.previous = bits
        new_round = Round(index=self.rounds_accepted, number=len(self.experiment),
                          syn_round=syn_round, plane=plane)
        self.rounds_accepted += 1
        self.experiment.append(new_round)
        self.held.append(new_round)
        self.history.append(new_round)

        if new_round.number >= 2:
            self._finalize(self.experiment[new_round.number - 2])

    def flush(self):
        count = len(self.experiment)
        for number in (count - 2, count - 1):
            if number >= 0 and not self.experiment[number].finalized:
                self._finalize(self.experiment[number])
        for held_round in list(self.held):
            if held_round.finalized:
                self._age_round(held_round)
        self._new_experiment()

    # Local rule engine
    def _plane(self, number):
        if 0 <= number < len(self.experiment):
            return self.experiment[number].plane
        return 0

    def _count(self, detector, number):
        total = 0
        plane = self._plane(number)
        for other in NEIGHBOURS[detector]:
            total += plane >> other & 1
        total += self._plane(number - 1) >> detector & 1
        total += self._plane(number + 1) >> detector & 1
        return total

    def _only_neighbour(self, detector, number):
        plane = self._plane(number)
        for other in NEIGHBOURS[detector]:
            if plane >> other & 1:
                return other, number
        if self._plane(number - 1) >> detector & 1:
            return detector, number - 1
        return detector, number + 1

    def local_pairs(self, number):
        """Local records {detector: record} and residual detectors of one round."""
        target = self.experiment[number]
        records = {}
        residual = []
        for detector in bits_of(target.plane):
            partner = None
            if self._count(detector, number) == 1:
                other, other_number = self._only_neighbour(detector, number)
                if self._count(other, other_number) == 1:
                    partner = (other, other_number)
            if partner is None:
                residual.append(detector)
                continue
            other, other_number = partner
            if other_number == number - 1:
                records[detector] = make_record(KIND_TEMPORAL, target.syn_round, detector, detector, back=1)
            elif other_number == number and row(other) > row(detector):
                lower, higher = next_row_links(detector)
                kind = KIND_LOWER if other == lower else KIND_HIGHER
                records[detector] = make_record(kind, target.syn_round, detector, other)
        return records, residual

    def _finalize(self, target):
        target.local, residual = self.local_pairs(target.number)
        target.finalized = True

        # Marker first, then the round's residual defects in detector order
        for held_round in list(self.held):
            if held_round.finalized and held_round.number <= target.number - WINDOW:
                self._age_round(held_round)

        for detector in residual:
            while self._queue_use() >= QUEUE_LIMIT:
                oldest = next(r for r in self.held if not r.aged)
                self._age_round(oldest)
                self.early_aged += 1
                self._escalate()
            defect = Defect(detector=detector, round=target)
            target.residual.append(defect)
            target.arrived += 1
            if self.matcher.full():
                entry = self.boundary_table[detector]
                target.results[detector] = make_record(KIND_FORCED, target.syn_round, detector,
                                                       side=entry >> SIDE_BIT & 1)
                self.forced += 1
                self._escalate()
            else:
                self.matcher.arrive(defect)

    def _queue_use(self):
        return sum(r.arrived for r in self.held if not r.aged)

    # Aging and commit
    def _age_round(self, target):
        while True:
            open_defects = [o for o in self.matcher.open_defects() if o.round is target]
            if not open_defects:
                break
            aged = min(open_defects, key=lambda o: o.step)
            partner = self.matcher.age(aged)
            if partner is None:
                entry = self.boundary_table[aged.detector]
                target.results[aged.detector] = make_record(
                    KIND_BOUNDARY, target.syn_round, aged.detector, side=entry >> SIDE_BIT & 1)
            else:
                owner = partner.round
                owner.results[partner.detector] = make_record(
                    KIND_MATCHED, owner.syn_round, partner.detector, aged.detector,
                    back=owner.number - target.number)
        target.aged = True
        self._emit(target)

    def _emit(self, target):
        assert self.held[0] is target
        self.held.pop(0)
        merged = dict(target.local)
        for detector, word in target.results.items():
            assert detector not in merged
            merged[detector] = word
        for detector in sorted(merged):
            self.records.append((target.index, merged[detector]))



class RegisterPort:
    """Table accesses of the register port across decoder resets: TBL_ADDR, its selection and the two tables."""

    TBL_ADDR = 0x06
    TBL_DATA = 0x07

    def __init__(self, pair_table, boundary_table):
        self.tables = [list(pair_table), list(boundary_table)]
        self.decoder_reset()

    def decoder_reset(self):
        self.tbl_addr = 0
        self.selected = False

    def _entry(self):
        return self.tbl_addr >> 8 & 1, self.tbl_addr & 0xFF

    def _step(self):
        self.tbl_addr = self.tbl_addr & 0x100 | (self.tbl_addr + 1) & 0xFF

    def carry_out(self, write, address, data=0):
        """One request carried out; returns cfg_rdata. Only the table registers are modelled."""
        if address == self.TBL_ADDR:
            if write:
                self.tbl_addr = data & 0x1FF
                self.selected = True
                return 0
            return self.tbl_addr
        if address != self.TBL_DATA:
            return 0
        table, index = self._entry()
        stored = self.tables[table][index]
        if write and self.selected:
            self.tables[table][index] = data & (0xFFFFFFFF if table == 0 else 0xFFFF)
            stored = None
        self._step()
        return 0 if stored is None else stored

    def across_reset(self, write, address, data=0, taken=False, reached_sram=False):
        """A request that meets a decoder reset: taken before it, or carried out after it. Returns cfg_rdata."""
        if taken:
            if write and address == self.TBL_DATA and reached_sram and self.selected:
                table, index = self._entry()
                self.tables[table][index] = data & (0xFFFFFFFF if table == 0 else 0xFFFF)
            self.decoder_reset()
            return 0
        self.decoder_reset()
        return self.carry_out(write, address, data)
