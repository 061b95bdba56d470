from collections import defaultdict
from dataclasses import dataclass, field
from itertools import count as count_from

# samples and ports
SAMPLE_MIN = -128
SAMPLE_MAX = 127
PORTS = 8
LANES = 8
I_PORTS = 4
SAMPLES_PER_CYCLE = 32

# trim
GAIN_ONE = 256
GAIN_MASK = 0x1FF
OFFSET_MIN = -128
OFFSET_MAX = 127
TRIM_ROUND = 128
TRIM_SHIFT = 8
TRIM_RESET = 0x100

# offset estimator
ESTIMATE_LEAK_SHIFT = 8
ESTIMATE_BITS = 24
ESTIMATE_SCALE = 2048

# elastic buffer
SYNC_STAGES = 2
EB_START_FILL = 6
SLIP_FILL_LOW = 4
SLIP_FILL_HIGH = 8

# training
DESKEW_DEPTH = 30
SPREAD_LIMIT = DESKEW_DEPTH + 1
ARM_WAIT_CYCLES = 8
CONFIRM_WAIT_CYCLES = 8
MIN_PATTERN_PERIOD = 2 * SPREAD_LIMIT + 1
SPREAD_REGISTER_MAX = 63

# ring
BANKS = 16
BANK_DEPTH = 64
WORD_SAMPLES = 4
WORDS_PER_CYCLE = 8
RING_WORDS = BANKS * BANK_DEPTH
RING_SAMPLES = RING_WORDS * WORD_SAMPLES

# blocks
BLOCK_SAMPLES = 256
BEAT_SAMPLES = 64
BEATS = 4
READ_SLOTS = BEATS + 1
BLOCK_STEP = 192

# lag regulation
RESTART_LAG = 2080
LAG_LOW_THRESHOLD = 192
LAG_HIGH_THRESHOLD = 3968
LAG_ADJUST = 32
NOMINAL_INTERVAL = 6
LONG_INTERVAL = 7
SHORT_INTERVAL = 5
SAFE_LAG_MIN = 132
SAFE_LAG_MAX = 4032
REGULATED_LAG_MIN = 160
REGULATED_LAG_MAX = 4000
LAG_BITS = 13
INTERVAL_COUNT_MAX = 0xFFFF

# core edges, relative to the block's read slot 0 (A) or first beat (B)
# ring cycle c is sampled at R + c and written one edge later; each edge less of write latency
# moves the safe lag window down by 32 samples
WRITE_LATENCY = 1
READ_LATENCY = 1
ADDRESS_TO_OUTPUT = 5
KEPT_WORD_LATENCY = ADDRESS_TO_OUTPUT + 1
FIRST_READ_AFTER_RESTART = 65
FIRST_BEAT_AFTER_READ = READ_LATENCY + ADDRESS_TO_OUTPUT
RESTART_TO_FIRST_BEAT = FIRST_READ_AFTER_RESTART + FIRST_BEAT_AFTER_READ
LAST_COMMAND_BEFORE_BEAT = 5

assert RESTART_TO_FIRST_BEAT == 71
assert RESTART_LAG == FIRST_READ_AFTER_RESTART * SAMPLES_PER_CYCLE
assert RESTART_LAG == (REGULATED_LAG_MIN + REGULATED_LAG_MAX) // 2


def saturate(value, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# trim arithmetic

def trim(sample, gain, offset):
    product = sample * gain
    return saturate(((product + TRIM_ROUND) >> TRIM_SHIFT) + offset)


def trim_fields(register):
    return register & GAIN_MASK, signed(register >> 16, 8)


def trim_register(gain, offset):
    if not 0 <= gain <= GAIN_MASK or not OFFSET_MIN <= offset <= OFFSET_MAX:
        raise ValueError(f"trim gain {gain} or offset {offset} out of range")
    return gain | ((offset & 0xFF) << 16)


def trim_word(word, settings):
    return [trim(sample, gain, offset) for sample, (gain, offset) in zip(word, settings)]


# offset estimator

def estimate_step(estimate, word):
    return estimate + sum(word) - (estimate >> ESTIMATE_LEAK_SHIFT)


def estimate_trace(words, estimate=0):
    trace = []
    for word in words:
        estimate = estimate_step(estimate, word)
        trace.append(estimate)
    return trace


def estimate_register(estimate):
    if not -(1 << (ESTIMATE_BITS - 1)) <= estimate < 1 << (ESTIMATE_BITS - 1):
        raise OverflowError(f"offset estimate {estimate} exceeds {ESTIMATE_BITS} bits")
    return estimate & 0xFFFFFFFF


# elastic buffer

def synchronized_fills(port_edges, start_edge, end_edge):
    """Synchronized fill seen after each core edge from start_edge to end_edge.

    port_edges are the times of the rising port_clk edges in core periods, core edge n at time n. The
    write pointer counts port edges, and the reader sees the count of edges that came at least
    SYNC_STAGES - 1 periods before its own edge. The read pointer is loaded at start_edge for a fill of
    EB_START_FILL and advances every edge after it.
    """
    ordered = sorted(port_edges)

    def seen(edge):
        return sum(1 for time in ordered if time < edge - (SYNC_STAGES - 1))

    read_pointer = seen(start_edge) - EB_START_FILL
    fills = []
    for edge in range(start_edge, end_edge + 1):
        fills.append(seen(edge) - read_pointer)
        read_pointer += 1
    return fills


def is_slip(fill):
    return not SLIP_FILL_LOW <= fill <= SLIP_FILL_HIGH


# training

@dataclass
class TrainingResult:
    first_marks: list
    spread: int | None
    delays: list
    trained: bool
    error: bool
    confirm_cycle: int | None
    reason: str

    @property
    def spread_register(self):
        return None if self.spread is None else min(self.spread, SPREAD_REGISTER_MAX)


def train(marks, arm_cycle, depth=DESKEW_DEPTH):
    """Training outcome from the cycles at which each lane's lane_mark arrives with zero delay.

    marks holds one iterable of mark cycles per lane (lane_valid and lane_up high), arm_cycle is the
    cycle in which the arm takes effect. The first mark at or after arm_cycle + ARM_WAIT_CYCLES is
    recorded in each lane.
    """
    limit = depth + 1
    lanes = [sorted(lane) for lane in marks]
    start = arm_cycle + ARM_WAIT_CYCLES
    first = [next((cycle for cycle in lane if cycle >= start), None) for lane in lanes]
    zero = [0] * len(lanes)
    if None in first:
        return TrainingResult(first, None, zero, False, False, None, "a lane has no mark")

    latest = max(first)
    spread = latest - min(first)
    if spread > limit:
        return TrainingResult(first, spread, zero, False, True, None, f"spread {spread} above {limit}")

    delays = [latest - cycle for cycle in first]
    confirm_start = latest + CONFIRM_WAIT_CYCLES
    delayed = [{cycle + delay for cycle in lane} for lane, delay in zip(lanes, delays)]
    upcoming = [min((cycle for cycle in lane if cycle >= confirm_start), default=None) for lane in delayed]
    if None in upcoming:
        return TrainingResult(first, spread, delays, False, True, None, "no confirming mark")
    confirm = min(upcoming)
    if not all(confirm in lane for lane in delayed):
        return TrainingResult(first, spread, delays, False, True, None, f"marks apart at cycle {confirm}")
    return TrainingResult(first, spread, delays, True, False, confirm, "trained")


def lane_alignment(skews, delays):
    return [skew + delay for skew, delay in zip(skews, delays)]


# ring addressing and read schedule

def word_bank(word):
    return word % BANKS


def word_address(word):
    return (word // BANKS) % BANK_DEPTH


def cycle_words(ring_cycle):
    first = ring_cycle * WORDS_PER_CYCLE
    return range(first, first + WORDS_PER_CYCLE)


def read_schedule(start):
    """Words read in slots 0 to 4 of a block: the single first word, then four 16-word reads."""
    first_word, phase = divmod(start, WORD_SAMPLES)
    slots = [[first_word] if phase else []]
    aligned = -(-start // WORD_SAMPLES)
    for read in range(BEATS):
        base = aligned + BANKS * read
        slots.append(list(range(base, base + BANKS)))
    return slots


def slot_addresses(start, slot):
    """Bank and address of each read of a slot, by the sequencer's address rule."""
    if slot == 0:
        if start % WORD_SAMPLES == 0:
            return {}
        word = start // WORD_SAMPLES
        return {word_bank(word): word_address(word)}
    base = -(-start // WORD_SAMPLES) + BANKS * (slot - 1)
    row, first_bank = divmod(base, BANKS)
    return {bank: (row + (1 if bank < first_bank else 0)) % BANK_DEPTH for bank in range(BANKS)}


def beat_words(start, beat):
    first = (start + BEAT_SAMPLES * beat) // WORD_SAMPLES
    last = (start + BEAT_SAMPLES * beat + BEAT_SAMPLES - 1) // WORD_SAMPLES
    return list(range(first, last + 1))


def schedule_problems(start, slots):
    """Bank conflicts and latency faults of a read schedule for a block starting at start.

    slots[r] lists the words whose addresses are registered at edge A + r, and beat b is loaded into the
    output register at edge A + FIRST_BEAT_AFTER_READ + b. A word may take ADDRESS_TO_OUTPUT cycles from
    its address register to the output register, and KEPT_WORD_LATENCY only where another word of its
    beat is in the same bank.
    """
    problems = []
    read_at = {}
    for slot, words in enumerate(slots):
        banks = [word_bank(word) for word in words]
        if len(set(banks)) != len(banks):
            problems.append(f"slot {slot} reads one bank twice")
        for word in words:
            read_at[word] = slot

    for beat in range(BEATS):
        words = beat_words(start, beat)
        missing = [word for word in words if word not in read_at]
        if missing:
            problems.append(f"beat {beat} words {missing} never read")
            continue
        expected = FIRST_BEAT_AFTER_READ + beat
        banks = [word_bank(word) for word in words]
        for word in words:
            latency = expected - read_at[word]
            shared = banks.count(word_bank(word)) > 1
            allowed = KEPT_WORD_LATENCY if shared else ADDRESS_TO_OUTPUT
            if latency > allowed:
                problems.append(f"beat {beat} word {word} takes {latency} cycles")
            if latency < ADDRESS_TO_OUTPUT:
                problems.append(f"beat {beat} word {word} is read too late")
    return problems


# sequencer

@dataclass
class Block:
    index: int
    start: int
    lag: int
    net: int
    sob_edge: int
    interval: int | None = None
    beats: list | None = None
    problems: list = field(default_factory=list)

    @property
    def read_edge(self):
        return self.sob_edge - FIRST_BEAT_AFTER_READ

    @property
    def decision_edge(self):
        return self.sob_edge - LAST_COMMAND_BEFORE_BEAT


def next_interval(lag, net):
    pending = lag - net
    if pending < LAG_LOW_THRESHOLD:
        return LONG_INTERVAL, pending + LAG_ADJUST
    if pending > LAG_HIGH_THRESHOLD:
        return SHORT_INTERVAL, pending - LAG_ADJUST
    return NOMINAL_INTERVAL, pending


def iterate_blocks(commands=(), restart_edge=-RESTART_TO_FIRST_BEAT):
    """Blocks after a restart, endlessly, with edges counted from the first block's first beat (B0 = 0).

    commands are (edge, advance) pairs, one per edge at most, for tr_valid sampled at that edge. A command
    sampled from the restart edge on and up to B - 5 of block n moves block n + 1; commands sampled before
    the restart edge are ignored.
    """
    schedule = {}
    for edge, advance in commands:
        if edge in schedule:
            raise ValueError(f"two commands at edge {edge}")
        schedule[edge] = 1 if advance else -1
    ordered = sorted(schedule)

    position = 0
    while position < len(ordered) and ordered[position] < restart_edge:
        position += 1

    start, lag, net, sob = 0, RESTART_LAG, 0, 0
    for index in count_from():
        block = Block(index, start, lag, net, sob)
        net = 0
        while position < len(ordered) and ordered[position] <= block.decision_edge:
            net += schedule[ordered[position]]
            position += 1
        interval, lag = next_interval(block.lag, net)
        block.interval = interval
        yield block
        start += BLOCK_STEP + net
        sob += interval


def sequence_blocks(count, commands=(), restart_edge=-RESTART_TO_FIRST_BEAT):
    blocks = []
    for block in iterate_blocks(commands, restart_edge):
        if len(blocks) == count:
            break
        blocks.append(block)
    return blocks


def lag_register(lag):
    if not 0 <= lag < 1 << LAG_BITS:
        raise OverflowError(f"lag {lag} exceeds {LAG_BITS} bits")
    return lag


def lag_from_edges(start, read_edge, restart_edge):
    """Samples written before the SRAM edge of read slot 0, less the start."""
    return SAMPLES_PER_CYCLE * (read_edge - restart_edge) - start


def interval_counts(blocks):
    counts = {LONG_INTERVAL: 0, SHORT_INTERVAL: 0}
    for block in blocks:
        if block.interval in counts:
            counts[block.interval] = min(counts[block.interval] + 1, INTERVAL_COUNT_MAX)
    return counts[LONG_INTERVAL], counts[SHORT_INTERVAL]


# ring model

@dataclass
class ReadRecord:
    block: int
    slot: int
    edge: int
    bank: int
    address: int
    word: int
    seen: int | None
    collision: bool

    @property
    def problem(self):
        if self.collision:
            return "write to the same address at the same edge"
        if self.seen is None or self.seen < self.word:
            return "unwritten"
        if self.seen > self.word:
            return "overwritten"
        return None


def ring_reads(blocks, restart_edge=-RESTART_TO_FIRST_BEAT, schedule=read_schedule, write_latency=WRITE_LATENCY):
    """Simulate the ring writes and every block's SRAM reads, edge by edge.

    Ring cycle c is sampled at restart_edge + c and written at the edge after. Read slot r of a block is
    registered at edge A + r and performed by the SRAM at the edge after. A read returns the word held
    before the writes of its edge. Blocks may overlap in time; reads do not change the banks.
    """
    reads_at = defaultdict(list)
    for position, block in enumerate(blocks):
        for slot, words in enumerate(schedule(block.start)):
            edge = block.read_edge + slot + READ_LATENCY
            reads_at[edge].extend((position, slot, word) for word in words)
    if not reads_at:
        return []

    first_write = restart_edge + write_latency
    memory = [[None] * BANK_DEPTH for _ in range(BANKS)]
    records = []
    for edge in range(min(first_write, min(reads_at)), max(reads_at) + 1):
        writes = {}
        if edge >= first_write:
            for word in cycle_words(edge - first_write):
                writes[(word_bank(word), word_address(word))] = word

        for position, slot, word in reads_at.get(edge, ()):
            bank, address = word_bank(word), word_address(word)
            seen = memory[bank][address]
            records.append(ReadRecord(position, slot, edge, bank, address, word, seen, (bank, address) in writes))

        for (bank, address), word in writes.items():
            memory[bank][address] = word
    return records


def assemble_beats(start, slot_data):
    """Beats from the bank registers of slots 0 to 4, as the rotation stages build them.

    slot_data[r] maps each bank to the word it returned in slot r. For a start that is not a multiple of
    four, beat b takes its word 0 from the kept register (bank w0 mod 16 of slot b, one cycle older) and
    words 1 to 16 from banks w0 + 1 to w0 + 16 of slot b + 1. Returns ring sample numbers.
    """
    first_word, phase = divmod(start, WORD_SAMPLES)
    beats = []
    for beat in range(BEATS):
        current = slot_data[beat + 1]
        if phase:
            words = [slot_data[beat].get(word_bank(first_word))]
            words += [current.get(word_bank(first_word + i)) for i in range(1, BANKS + 1)]
        else:
            words = [current.get(word_bank(first_word + i)) for i in range(BANKS)]
        samples = [None if word is None else word * WORD_SAMPLES + position
                   for word in words for position in range(WORD_SAMPLES)]
        beats.append(samples[phase:phase + BEAT_SAMPLES])
    return beats


def run_ring(blocks, restart_edge=-RESTART_TO_FIRST_BEAT, schedule=read_schedule, write_latency=WRITE_LATENCY):
    """Fill each block's beats (ring sample numbers) and problems from a ring simulation."""
    records = ring_reads(blocks, restart_edge, schedule, write_latency)
    slot_data = defaultdict(lambda: [dict() for _ in range(READ_SLOTS)])
    for record in records:
        slot_data[record.block][record.slot][record.bank] = record.seen
        if record.problem:
            blocks[record.block].problems.append(
                f"slot {record.slot} bank {record.bank} address {record.address} word {record.word}: "
                f"{record.problem}")
    for position, block in enumerate(blocks):
        block.beats = assemble_beats(block.start, slot_data[position])
        for beat, samples in enumerate(block.beats):
            wanted = list(range(block.start + BEAT_SAMPLES * beat, block.start + BEAT_SAMPLES * (beat + 1)))
            if samples != wanted:
                block.problems.append(f"beat {beat} carries the wrong samples")
    return blocks


def lag_problems(start, lag, schedule=read_schedule):
    """Ring problems of one block read at the given start and lag, with the ring running since restart."""
    if (start + lag) % SAMPLES_PER_CYCLE:
        raise ValueError("start plus lag must be a whole number of ring cycles")
    block = Block(0, start, lag, 0, 0)
    restart_edge = block.read_edge - (start + lag) // SAMPLES_PER_CYCLE
    return run_ring([block], restart_edge, schedule)[0].problems


def lag_window(phases=range(BANKS * WORD_SAMPLES), base=2 * RING_SAMPLES, lags=range(0, 4400),
               schedule=read_schedule, write_latency=WRITE_LATENCY):
    """Brute-force safe lag window over start phases (S mod 64 covers S mod 4 and every start bank).

    For each phase every lag in range with a whole number of ring cycles is simulated in one ring run.
    Returns (low, high, valid) where [low, high] is the widest interval around RESTART_LAG in which every
    phase reads correctly and valid maps each phase to its list of good lags.
    """
    valid = {}
    for phase in phases:
        start = base + phase
        candidates = [lag for lag in lags if (start + lag) % SAMPLES_PER_CYCLE == 0]
        restart_edge = 0
        blocks = [Block(position, start, lag, 0,
                        restart_edge + (start + lag) // SAMPLES_PER_CYCLE + FIRST_BEAT_AFTER_READ)
                  for position, lag in enumerate(candidates)]
        good = [block.lag for block in run_ring(blocks, restart_edge, schedule, write_latency) if not block.problems]
        valid[phase] = good

    bad = set()
    for phase in phases:
        good = set(valid[phase])
        bad.update(lag for lag in lags if (base + phase + lag) % SAMPLES_PER_CYCLE == 0 and lag not in good)
    low = max((lag for lag in bad if lag < RESTART_LAG), default=lags[0] - 1) + 1
    high = min((lag for lag in bad if lag > RESTART_LAG), default=lags[-1] + 1) - 1
    return low, high, valid


# samples of the ring

def complex_sample(in_phase, quadrature):
    return ((in_phase & 0xFF) << 8) | (quadrature & 0xFF)


def fft_data(beat):
    value = 0
    for position, sample in enumerate(beat):
        value |= sample << (16 * position)
    return value


def ring_sample_value(sample, lane_word):
    """Complex value of ring sample n, with lane_word(lane, ring_cycle) the trimmed word of that lane."""
    ring_cycle, within = divmod(sample, SAMPLES_PER_CYCLE)
    port, lane = divmod(within, LANES)
    return complex_sample(lane_word(port, ring_cycle)[lane], lane_word(I_PORTS + port, ring_cycle)[lane])


# block former

@dataclass
class BlockFormerResult:
    training: TrainingResult
    blocks: list
    estimates: list
    ring_cycles: int


def pattern_marks(words, pattern):
    return [index for index, word in enumerate(words) if list(word) == list(pattern)]


def run_block_former(ports, skews, trims, pattern, arm_cycle, restart_cycle, commands=(), block_limit=None):
    """Blocks that the block former emits for given port streams.

    ports[k][t] is the word (eight signed samples) of port k in port cycle t, skews[k] the core cycle at
    which that word leaves the elastic buffer, less t. trims[k] holds the eight (gain, offset) pairs of
    partition k, pattern the eight samples of the alignment pattern, arm_cycle the cycle in which the arm
    takes effect, and restart_cycle the core cycle whose deskewed words form ring cycle 0. commands are
    (edge, advance) pairs with edges counted from the first block's first beat. Each block carries its
    start, lag, net command count, fft_sob edge, interval to the next block, four beats of 16-bit complex
    samples (None where a word was not readable) and any ring problems. Blocks stop where the streams end.
    """
    marks = [[t + skew for t in pattern_marks(words, pattern)] for words, skew in zip(ports, skews)]
    training = train(marks, arm_cycle)
    estimates = [estimate_trace(words)[-1] if words else 0 for words in ports]
    if not training.trained:
        return BlockFormerResult(training, [], estimates, 0)

    lead = [restart_cycle - skew - delay for skew, delay in zip(skews, training.delays)]
    if min(lead) < 0:
        raise ValueError("restart before the first word of a port")
    ring_cycles = min(len(words) - first for words, first in zip(ports, lead))

    def lane_word(port, ring_cycle):
        return trim_word(ports[port][lead[port] + ring_cycle], trims[port])

    blocks = []
    for block in iterate_blocks(commands):
        if block.start + BLOCK_SAMPLES > ring_cycles * SAMPLES_PER_CYCLE:
            break
        if block_limit is not None and len(blocks) == block_limit:
            break
        blocks.append(block)
    run_ring(blocks)

    for block in blocks:
        block.beats = [[None if sample is None else ring_sample_value(sample, lane_word) for sample in beat]
                       for beat in block.beats]
    return BlockFormerResult(training, blocks, estimates, ring_cycles)


def output_trace(blocks):
    """fft_valid, fft_sob and the beat loaded into the output register at each edge."""
    trace = {}
    for block in blocks:
        for beat in range(BEATS):
            trace[block.sob_edge + beat] = (True, beat == 0, block.beats[beat] if block.beats else None)
    return trace
