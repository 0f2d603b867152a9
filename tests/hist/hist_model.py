# ----------------------------------------------------------------------------
# hist_model.py : golden model of the schedule, mappers and engines
# ----------------------------------------------------------------------------

TAG = 1
MARKER = 2

# ----------------------------------------------------------------------------
# Stimulus lines
# ----------------------------------------------------------------------------

# Every line holds 25 hex fields. Field 0 is the kind:
#   0 cycle:   rst ready clock_ok gap, then per beam valid type payload fault locked
#              (rst bit 0 resets the scheduler and the model, bit 1 inverts
#              it for hist_side alone)
#   1 window:  beam start mode low high seed_bad
#   2 sched:   shots_per_sum shot_period
#   3 corrupt: beam bank bin mask
#   9 end
FIELDS = 25


def line(kind, *values):
    fields = [kind] + list(values)
    fields += [0] * (FIELDS - len(fields))
    return " ".join("%x" % v for v in fields)


def parity_word(count):
    low = bin(count & 0xFF).count("1") & 1
    high = bin((count >> 8) & 0xFF).count("1") & 1
    return count | (low << 16) | (high << 17)


def parity_bad(word):
    return word != parity_word(word & 0xFFFF)


# ----------------------------------------------------------------------------
# Sum scheduler
# ----------------------------------------------------------------------------

class Scheduler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shot_count = 0
        self.aligned = False
        self.last = [None] * 8
        self.timer = 0
        self.next_start = 0
        self.sum_valid = False
        self.sum_start = 0
        self.sum_shots = 12
        self.ticks = 0

    def step(self, markers, shots_per_sum, shot_period):
        """markers: list of (beam, shot) taken this cycle, locked beams only."""
        move = None
        align = None
        same = False
        for beam, shot in sorted(markers):
            last = self.last[beam]
            consecutive = last is not None and shot == (last + 1) & 0xFFF
            distance = (shot - self.shot_count) & 0xFFF
            if move is None and (distance == 1 or (consecutive and 2 <= distance <= 2047)):
                move = distance
            if align is None and consecutive:
                align = shot
            if distance == 0:
                same = True
        # a period below 16 is taken as 16, as by the receivers
        coast = self.aligned and move is None and self.timer + 1 >= max(shot_period, 16)
        advance = self.aligned and (move is not None or coast)
        count_next = (self.shot_count + (move if move is not None else 1)) & 0xFFFFFF
        clamped = max(shots_per_sum, 12)

        if not self.aligned:
            if align is not None:
                self.shot_count = align
                self.aligned = True
                self.next_start = align + 1
            self.timer = 0
        else:
            if advance:
                if ((count_next - self.next_start) & 0xFFFFFF) < (1 << 23):
                    self.sum_valid = True
                    self.sum_start = count_next
                    self.sum_shots = clamped
                    self.next_start = (count_next + clamped) & 0xFFFFFF
                self.shot_count = count_next
                self.timer = 0
                self.ticks += 1
            elif same:
                self.timer = 0
            else:
                self.timer += 1

        for beam, shot in markers:
            self.last[beam] = shot


# ----------------------------------------------------------------------------
# One beam, mapper and engine
# ----------------------------------------------------------------------------

class Beam:
    def __init__(self, number, band=(2830, True)):
        self.number = number
        self.records = []
        self.band = band
        self.science = [[]]
        self.reset()

    # events of the science tap, a list per stretch between core resets
    def tap(self, *event):
        self.science[-1].append(event)

    def reset(self):
        self.bad_sums = 0
        self.open = False
        self.after_reset = True
        self.flags = 0
        self.counting_bank = 1
        self.counting = False
        self.ram = [[0] * 4096, [0] * 4096]
        self.last_update = {}
        self.bank_flags = [0, 0]

    # close the open sum and keep its record
    def close(self, flags):
        flags |= (self.shots != self.target) << 8
        flags |= self.bank_flags[self.counting_bank]
        good = (flags & 0x9FE) == 0
        flags |= good
        status = [
            (self.first_shot << 8) | self.shots,
            (self.number << 28) | (self.mode << 27) | self.start,
            flags,
            self.in_window,
            self.out_window,
        ]
        self.tap("close")
        bins = list(self.ram[self.counting_bank])
        self.records.append((status, bins, (self.high << 12) | self.low))
        if not good:
            self.bad_sums += 1
        # the readout clears the bank before it is counted again
        self.ram[self.counting_bank] = [0] * 4096
        self.open = False
        self.counting = False

    def begin(self, sched, shot, registers):
        self.counting_bank ^= 1
        self.counting = True
        self.bank_flags[self.counting_bank] = 0
        self.open = True
        self.first_shot = sched.sum_start
        self.target = sched.sum_shots
        self.shots = 1
        self.last_shot = shot
        self.tag_count = 0
        self.start, self.mode, self.low, self.high, seed_bad = registers
        self.flags = (0x80 if self.after_reset else 0) | (seed_bad << 11)
        self.after_reset = False
        self.in_window = 0
        self.out_window = 0
        self.tap("open", self.first_shot, self.start, self.mode, *self.band)
        self.tap("marker", shot)

    def update(self, cycle, bin_number):
        bank = self.counting_bank
        key = (bank, bin_number)
        word = self.ram[bank][bin_number]
        forwarded = key in self.last_update and cycle - self.last_update[key] <= 3
        if not forwarded and parity_bad(word):
            self.bank_flags[bank] |= 1 << 4
        count = word & 0xFFFF
        if count == 0xFFFF:
            self.bank_flags[bank] |= 1 << 9
        else:
            count += 1
        self.ram[bank][bin_number] = parity_word(count)
        self.last_update[key] = cycle

    def map(self, cycle, time):
        distance = time - self.start
        if distance < 0:
            inside = False
        elif self.mode:
            inside = distance < 32768
            bin_number = distance >> 3
        else:
            inside = distance < 655360
            bin_number = distance // 160
        if inside:
            self.in_window = min(self.in_window + 1, 0xFFFFFFFF)
            self.update(cycle, bin_number)
        else:
            self.out_window = min(self.out_window + 1, 0xFFFFFFFF)

    def step(self, cycle, sched, word, locked, clock_ok, gap, registers):
        valid, kind, payload, fault = word
        live = locked and clock_ok
        is_marker = valid and kind == MARKER
        is_tag = valid and kind == TAG
        shot = payload >> 12
        tags = payload & 0xFFF

        opens = (is_marker and live and sched.sum_valid
                 and shot == sched.sum_start & 0xFFF
                 and not (self.open and self.first_shot == sched.sum_start))

        flags = self.flags
        if self.open and gap:
            flags |= 1 << 6

        if self.open and not live:
            flags |= 1 << 1
            if not clock_ok:
                flags |= 1 << 6
            self.close(flags)
            return

        if self.open and is_marker:
            if fault:
                flags |= 1 << 1
            if shot != (self.last_shot + 1) & 0xFFF:
                flags |= 1 << 2
            if tags != self.tag_count:
                flags |= 1 << 3
            if opens:
                self.close(flags)
            else:
                self.tap("marker", shot)
                self.flags = flags
                self.shots = min(self.shots + 1, 255)
                self.last_shot = shot
                self.tag_count = 0
        elif self.open and is_tag and live:
            if fault:
                flags |= 1 << 1
            self.flags = flags
            self.tag_count = (self.tag_count + 1) & 0xFFF
            self.tap("tag", payload)
            self.map(cycle, payload)
        elif self.open:
            self.flags = flags

        if opens:
            self.begin(sched, shot, registers)


# ----------------------------------------------------------------------------
# Whole side
# ----------------------------------------------------------------------------

# A sum copies the window registers as they stand this many cycles after
# its opening MARKER (Interface, section 4).
WINDOW_DELAY = 3


def window_history(rows):
    """Window registers of each beam in every cycle, as the cycle lines see them."""
    windows = [(0, 0, 0, 0xFFF, 0)] * 4
    history = []
    for fields in rows:
        if fields[0] == 1:
            windows = list(windows)
            windows[fields[1]] = tuple(fields[2:7])
        elif fields[0] == 0:
            history.append(windows)
        elif fields[0] == 9:
            break
    history.append(windows)
    return history


def run(lines, side=0, window_delay=WINDOW_DELAY, band=(2830, True)):
    sched = Scheduler()
    beams = [Beam(4 * side + b, band) for b in range(4)]
    in_reset = False
    rows = [[int(v, 16) for v in text.split()] for text in lines]
    history = window_history(rows)
    shots_per_sum, shot_period = 100, 4500
    cycle = 0
    for fields in rows:
        kind = fields[0]
        if kind == 1:
            continue
        if kind == 2:
            shots_per_sum, shot_period = fields[1], fields[2]
            continue
        if kind == 3:
            beam, bank, bin_number, mask = fields[1:5]
            beams[beam].ram[bank][bin_number] ^= mask
            continue
        if kind == 9:
            break
        rst, _ready, clock_ok, gap = fields[1:5]
        if rst & 1:
            sched.reset()
            for beam in beams:
                if not in_reset:
                    beam.science.append([])
                beam.reset()
            in_reset = True
            cycle += 1
            continue
        in_reset = False
        words = []
        markers = []
        for b in range(4):
            valid, kind_b, payload, fault, locked = fields[5 + 5 * b:10 + 5 * b]
            words.append(((valid, kind_b, payload, fault), locked))
            if valid and kind_b == MARKER and locked:
                markers.append((b, payload >> 12))
        sched.step(markers, shots_per_sum, shot_period)
        for b in range(4):
            word, locked = words[b]
            windows = history[min(cycle + window_delay, len(history) - 1)]
            beams[b].step(cycle, sched, word, locked, clock_ok, gap, windows[b])
        cycle += 1
    return beams, sched
