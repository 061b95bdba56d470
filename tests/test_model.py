import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bf_model as model

DEPTH = model.DESKEW_DEPTH
LIMIT = model.SPREAD_LIMIT
RESTART = -model.RESTART_TO_FIRST_BEAT


def starts_over_phases():
    for phase in range(model.BANKS * model.WORD_SAMPLES):
        for base in (0, 4032, 3 * model.RING_SAMPLES):
            yield base + phase


# trim

def test_trim_saturates_high():
    assert model.trim(127, 511, 127) == 127
    assert model.trim(127, 511, 0) == 127
    assert model.trim(1, 256, 126) == 127
    assert model.trim(2, 256, 126) == 127
    assert model.trim(100, 300, 10) == 127
    assert model.trim(127, 256, -1) == 126


def test_trim_saturates_low():
    assert model.trim(-128, 511, -128) == -128
    assert model.trim(-128, 511, 0) == -128
    assert model.trim(-1, 256, -127) == -128
    assert model.trim(-2, 256, -127) == -128
    assert model.trim(-128, 256, 1) == -127
    assert model.trim(0, 0, -128) == -128


def test_trim_rounds_negative_products_half_up():
    assert model.trim(-1, 128, 0) == 0
    assert model.trim(-3, 128, 0) == -1
    assert model.trim(-5, 128, 0) == -2
    assert model.trim(-1, 129, 0) == -1
    assert model.trim(-1, 127, 0) == 0
    assert model.trim(1, 128, 0) == 1
    for sample in range(model.SAMPLE_MIN, model.SAMPLE_MAX + 1):
        for gain in range(0, model.GAIN_MASK + 1, 7):
            wanted = math.floor(sample * gain / model.GAIN_ONE + 0.5)
            assert model.trim(sample, gain, 0) == max(-128, min(127, wanted))


def test_trim_gain_one_and_register_fields():
    for sample in range(model.SAMPLE_MIN, model.SAMPLE_MAX + 1):
        assert model.trim(sample, model.GAIN_ONE, 0) == sample
    assert model.trim_fields(model.TRIM_RESET) == (256, 0)
    assert model.trim_fields(0x00FF01FF) == (511, -1)
    assert model.trim_fields(model.trim_register(511, -128)) == (511, -128)
    assert model.trim_fields(model.trim_register(0, 127)) == (0, 127)


# offset estimator

def test_offset_estimator_steady_state():
    for value in (0, 3, -1, -100, 127, -128):
        word = [value] * model.LANES
        total = sum(word)
        trace = model.estimate_trace([word] * 4000)
        settled = trace[-1]
        assert 256 * total <= settled <= 256 * total + 255
        assert model.estimate_step(settled, word) == settled
        assert abs(settled / model.ESTIMATE_SCALE - value) < 1 / 8

    generator = random.Random(5)
    words = [[generator.randint(-20, 30) for _ in range(model.LANES)] for _ in range(20000)]
    trace = model.estimate_trace(words)
    assert abs(trace[-1] / model.ESTIMATE_SCALE - 5) < 1.5
    assert model.estimate_register(-5) == 0xFFFFFFFB
    assert model.estimate_register(256 * 1016 + 255) == 260351


# training

def skewed_marks(skews, period=60, occurrences=8, first=100):
    return [[first + skew + period * k for k in range(occurrences)] for skew in skews]


def test_training_spread_zero():
    result = model.train(skewed_marks([7] * 8), arm_cycle=50)
    assert result.trained and not result.error
    assert result.spread == 0
    assert result.delays == [0] * 8


def test_training_spread_limit_accepted():
    skews = [0, LIMIT, 3, 10, 24, 1, 17, 5]
    result = model.train(skewed_marks(skews), arm_cycle=50)
    assert result.trained and not result.error
    assert result.spread == DEPTH + 1
    assert max(result.delays) == DEPTH + 1
    assert len(set(model.lane_alignment(skews, result.delays))) == 1


def test_training_spread_over_limit_error():
    skews = [0, LIMIT + 1, 3, 10, 24, 1, 17, 5]
    result = model.train(skewed_marks(skews), arm_cycle=50)
    assert result.error and not result.trained
    assert result.spread == DEPTH + 2
    assert result.delays == [0] * 8


def test_training_one_pattern_period_out():
    skews = [0] + [LIMIT] * 7
    arm = 10 - model.ARM_WAIT_CYCLES

    short = 2 * LIMIT
    result = model.train(skewed_marks(skews, period=short, first=0), arm)
    alignment = model.lane_alignment(skews, result.delays)
    assert result.trained
    assert max(alignment) - min(alignment) == short

    period = model.MIN_PATTERN_PERIOD
    result = model.train(skewed_marks(skews, period=period, first=0), arm)
    assert result.error and result.spread == LIMIT + 1

    for late in range(LIMIT + 1):
        lanes = [0, late, late, 0, late, 0, late, late]
        for phase in range(period):
            result = model.train(skewed_marks(lanes, period=period, first=0), phase)
            alignment = model.lane_alignment(lanes, result.delays)
            assert result.error or len(set(alignment)) == 1


# read schedule

def test_read_schedule_every_phase_and_start_bank():
    seen = set()
    for start in starts_over_phases():
        first_word, phase = divmod(start, model.WORD_SAMPLES)
        seen.add((phase, model.word_bank(first_word)))
        slots = model.read_schedule(start)
        assert model.schedule_problems(start, slots) == []

        for slot, words in enumerate(slots):
            assert model.slot_addresses(start, slot) == {model.word_bank(w): model.word_address(w) for w in words}

        for beat in range(model.BEATS):
            words = model.beat_words(start, beat)
            read_in = {word: slot for slot, slot_words in enumerate(slots) for word in slot_words}
            older = [word for word in words if read_in[word] == beat]
            current = [word for word in words if read_in[word] == beat + 1]
            if phase:
                assert older == [words[0]] and model.word_bank(words[0]) == model.word_bank(words[-1])
                assert len(current) == model.BANKS
            else:
                assert older == [] and len(current) == model.BANKS

        block = model.Block(0, start, model.RESTART_LAG, 0, 0)
        restart = block.read_edge - (start + model.RESTART_LAG) // model.SAMPLES_PER_CYCLE
        model.run_ring([block], restart)
        assert block.problems == []
        for beat, samples in enumerate(block.beats):
            assert samples == list(range(start + 64 * beat, start + 64 * beat + 64))
    assert len(seen) == 4 * model.BANKS


def test_single_word_read_last_fails_latency_check():
    def single_last(start):
        if start % model.WORD_SAMPLES == 0:
            return model.read_schedule(start)
        first_word = start // model.WORD_SAMPLES
        slots = [list(range(first_word + 16 * read, first_word + 16 * read + 16)) for read in range(model.BEATS)]
        return slots + [[first_word + 64]]

    for start in starts_over_phases():
        problems = model.schedule_problems(start, single_last(start))
        if start % model.WORD_SAMPLES:
            late = [p for p in problems if p.startswith("beat 0 ") and "takes 6 cycles" in p]
            assert len(late) == model.BANKS - 1
        else:
            assert problems == []


# lag window

def test_lag_window_brute_force():
    low, high, valid = model.lag_window()
    assert (low, high) == (128, 4035)
    assert low <= model.SAFE_LAG_MIN and model.SAFE_LAG_MAX <= high
    assert low <= model.REGULATED_LAG_MIN and model.REGULATED_LAG_MAX <= high

    for phase, good in valid.items():
        assert good == list(range(good[0], good[-1] + 1, model.SAMPLES_PER_CYCLE))

    assert model.lag_problems(1, 127) != []
    assert any("unwritten" in p for p in model.lag_problems(1, 95))
    assert model.lag_problems(1, 159) == []
    assert any("same address" in p for p in model.lag_problems(28, 4036))
    assert model.lag_problems(28, 4004) == []
    assert model.lag_problems(29, 4035) == []


# command timing

def test_command_in_decision_cycle_moves_next_block():
    plain = model.sequence_blocks(8)
    for index in (0, 3, 6):
        decision = plain[index].sob_edge - model.LAST_COMMAND_BEFORE_BEAT
        for advance, step in ((True, 193), (False, 191)):
            blocks = model.sequence_blocks(8, [(decision, advance)])
            assert blocks[index + 1].start - blocks[index].start == step
            assert blocks[index].start == plain[index].start
        opening = plain[index].sob_edge - 10
        blocks = model.sequence_blocks(8, [(opening, True)])
        assert blocks[index + 1].start - blocks[index].start == 193


def test_command_after_decision_cycle_moves_block_after():
    plain = model.sequence_blocks(8)
    for index in (0, 3, 5):
        edge = plain[index].sob_edge - model.LAST_COMMAND_BEFORE_BEAT + 1
        blocks = model.sequence_blocks(8, [(edge, True)])
        assert blocks[index + 1].start - blocks[index].start == 192
        assert blocks[index + 2].start - blocks[index + 1].start == 193


def test_lag_rule_thresholds():
    assert model.next_interval(191, 0) == (7, 223)
    assert model.next_interval(193, 1) == (6, 192)
    assert model.next_interval(3968, 0) == (6, 3968)
    assert model.next_interval(3967, -2) == (5, 3937)
    assert model.next_interval(2080, 7) == (6, 2073)


def one_sided_run(advance, count):
    blocks = model.sequence_blocks(count, [(edge, advance) for edge in range(RESTART + 1, 8 * count)])
    model.run_ring(blocks)
    return blocks


def check_one_sided_run(blocks, advance):
    sign = 1 if advance else -1
    closes = [RESTART] + [block.decision_edge for block in blocks]
    for block in blocks[1:]:
        assert block.net == sign * (closes[block.index] - closes[block.index - 1])
    sent = blocks[-2].decision_edge - RESTART
    assert blocks[-1].start == model.BLOCK_STEP * (len(blocks) - 1) + sign * sent

    lags = [model.lag_register(block.lag) for block in blocks]
    assert model.REGULATED_LAG_MIN <= min(lags) and max(lags) <= model.REGULATED_LAG_MAX
    for block in blocks:
        assert block.lag == model.lag_from_edges(block.start, block.read_edge, RESTART)
        assert block.problems == []

    adjusted = [block for block in blocks[1:] if blocks[block.index - 1].interval != model.NOMINAL_INTERVAL]
    first, last = adjusted[0], adjusted[-1]
    long, short = model.interval_counts(blocks[first.index:last.index])
    net = sum(block.net for block in blocks[first.index + 1:last.index + 1])
    assert last.lag - first.lag == -net + model.LAG_ADJUST * (long - short)
    assert abs(last.lag - first.lag) <= 7
    return long, short, net


def test_long_advance_run_gives_long_intervals():
    blocks = one_sided_run(True, 700)
    long, short, net = check_one_sided_run(blocks, True)
    assert short == 0 and long > 0
    assert long > 10 and abs(net - model.LAG_ADJUST * long) <= 7
    assert min(block.lag for block in blocks) >= model.LAG_LOW_THRESHOLD


def test_long_retard_run_gives_short_intervals():
    blocks = one_sided_run(False, 700)
    long, short, net = check_one_sided_run(blocks, False)
    assert long == 0 and short > 0
    assert short > 10 and abs(-net - model.LAG_ADJUST * short) <= 7
    assert max(block.lag for block in blocks) <= model.LAG_HIGH_THRESHOLD


def test_random_command_bursts_keep_ring_safe():
    generator = random.Random(11)
    commands, edge, direction = [], RESTART + 1, True
    while edge < 6000:
        if generator.random() < 0.01:
            direction = not direction
        if generator.random() < 0.8:
            commands.append((edge, direction))
        edge += 1
    blocks = model.sequence_blocks(900, commands)
    model.run_ring(blocks)
    assert all(block.problems == [] for block in blocks)
    assert all(model.REGULATED_LAG_MIN <= block.lag <= model.REGULATED_LAG_MAX for block in blocks)
    assert {block.interval for block in blocks} <= {5, 6, 7}


# restart and output timing

def test_restart_timing_and_output_trace():
    blocks = model.sequence_blocks(5)
    first = blocks[0]
    assert first.sob_edge - RESTART == 71
    assert first.read_edge - RESTART == model.FIRST_READ_AFTER_RESTART
    assert model.lag_from_edges(first.start, first.read_edge, RESTART) == 2080
    model.run_ring(blocks)
    trace = model.output_trace(blocks)
    valid = [edge for edge in range(0, 30) if edge in trace]
    assert valid == [e for b in range(5) for e in range(6 * b, 6 * b + 4)]
    assert [edge for edge in valid if trace[edge][1]] == [0, 6, 12, 18, 24]


# block former from port streams

def test_block_former_end_to_end():
    generator = random.Random(3)
    length, period = 420, 60
    pattern = [127, -128, 127, -128, 126, -127, 126, -127]
    ports = []
    for _ in range(model.PORTS):
        words = [[generator.randint(-100, 100) for _ in range(model.LANES)] for _ in range(length)]
        for index in range(5, 200, period):
            words[index] = list(pattern)
        ports.append(words)
    skews = [generator.randint(3, 20) for _ in range(model.PORTS)]
    trims = [[(generator.randint(0, 511), generator.randint(-128, 127)) for _ in range(model.LANES)]
             for _ in range(model.PORTS)]

    training = model.train([[t + s for t in model.pattern_marks(w, pattern)] for w, s in zip(ports, skews)], 0)
    restart = training.confirm_cycle + 4
    commands = [(-5, True), (3, False), (7, True), (8, True), (40, False), (41, False), (42, False)]
    result = model.run_block_former(ports, skews, trims, pattern, 0, restart, commands)

    assert result.training.trained
    assert result.training.spread == max(skews) - min(skews)
    assert len(result.blocks) > 40
    late = max(skews)
    for block in result.blocks:
        assert block.problems == []
        for beat in range(model.BEATS):
            for position in range(model.BEAT_SAMPLES):
                sample = block.start + 64 * beat + position
                ring_cycle, within = divmod(sample, 32)
                port, lane = divmod(within, 8)
                index = restart + ring_cycle - late
                in_phase = model.trim(ports[port][index][lane], *trims[port][lane])
                quadrature = model.trim(ports[port + 4][index][lane], *trims[port + 4][lane])
                assert block.beats[beat][position] == ((in_phase & 0xFF) << 8) | (quadrature & 0xFF)
    for earlier, later in zip(result.blocks, result.blocks[1:]):
        if later.net == 0:
            assert earlier.beats[3] == later.beats[0]
    assert [block.start for block in result.blocks[:5]] == [0, 193, 385, 577, 770]
    assert result.blocks[9].start - result.blocks[8].start == 192 - 3


# elastic buffer

def test_elastic_buffer_fill_under_wander():
    generator = random.Random(9)
    phase, edges = 0.4, []
    for cycle in range(400):
        phase = min(0.95, max(0.0, phase + generator.uniform(-0.05, 0.05)))
        edges.append(cycle + phase)
    fills = model.synchronized_fills(edges, 20, 390)
    assert not any(model.is_slip(fill) for fill in fills)
    assert min(fills) >= model.EB_START_FILL - 1 and max(fills) <= model.EB_START_FILL + 1

    stopped = [time for time in edges if not 100 <= time < 103]
    assert any(model.is_slip(fill) for fill in model.synchronized_fills(stopped, 20, 390))
