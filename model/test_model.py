import random

import pytest

from model.scdma_model import (
    CHIP_OF_HADAMARD,
    CODE_OF_HADAMARD,
    RELEASE_1_1,
    Demodulator,
    UninitialisedError,
    code_chips,
    despread,
    fwht,
    frame_end_update,
    lfsr_step,
    pack_word0,
    pack_word1,
    schedule,
    slice_point,
    unpack_word1,
)


def bits(value, width=7):
    return [(value >> b) & 1 for b in range(width)]


def from_bits(values):
    return sum(bit << b for b, bit in enumerate(values))


def interval_samples(chips, sync=1, frame=1):
    # chips[channel][chip] = (ontime_i, ontime_q, late_i, late_q)
    samples = []
    for chip in range(128):
        for channel in range(8):
            ontime_i, ontime_q, late_i, late_q = chips[channel][chip]
            first = chip == 0 and channel == 0
            samples.append((ontime_i, ontime_q, sync if first else 0, frame if first else 0))
            samples.append((late_i, late_q, 0, 0))
    return samples


def random_chips(rng, amplitude=200):
    return [[tuple(rng.randint(-amplitude, amplitude) for _ in range(4)) for _ in range(128)] for _ in range(8)]


# codes and transform

def test_lfsr_period_is_127():
    state = 0x01
    seen = set()
    for step in range(1, 128):
        seen.add(state)
        state = lfsr_step(state)
        if state == 0x01:
            break
    assert step == 127
    assert seen == set(range(1, 128))
    assert lfsr_step(0) == 0


def test_tables_are_permutations():
    assert sorted(CHIP_OF_HADAMARD) == list(range(128))
    assert sorted(CODE_OF_HADAMARD) == list(range(128))


def test_tables_follow_package_recurrences():
    # state bit lists: s' = {s[5:0], s[6]^s[5]}, row' = {w[0], w[6]^w[0], w[5:1]}
    chip_table = {0: 127}
    state = bits(0x01)
    for n in range(127):
        chip_table[from_bits(state)] = n
        state = [state[6] ^ state[5]] + state[0:6]
    assert [chip_table[s] for s in range(128)] == CHIP_OF_HADAMARD

    code_table = {0: 0}
    row = bits(0x40)
    for k in range(1, 128):
        code_table[from_bits(row)] = k
        row = row[1:6] + [row[6] ^ row[0], row[0]]
    assert [code_table[w] for w in range(128)] == CODE_OF_HADAMARD


def test_code_table_matches_hadamard_rows():
    for w in range(128):
        row = [(-1) ** bin(w & CHIP_OF_HADAMARD.index(n)).count("1") for n in range(128)]
        assert row == code_chips(CODE_OF_HADAMARD[w])


def test_codes_are_orthogonal():
    codes = [code_chips(k) for k in range(128)]
    for k in range(128):
        for j in range(128):
            dot = sum(a * b for a, b in zip(codes[k], codes[j]))
            assert dot == (128 if k == j else 0), (k, j)


def test_fwht_with_permutations_equals_direct_correlation():
    rng = random.Random(11)
    codes = [code_chips(k) for k in range(128)]
    for _ in range(20):
        chips = [rng.randint(-1024, 1023) for _ in range(128)]
        transform = despread(chips)
        for w in range(128):
            direct = sum(c * r for c, r in zip(codes[CODE_OF_HADAMARD[w]], chips))
            assert transform[w] == direct


def test_fwht_growth_is_seven_bits():
    assert fwht([-512] * 128)[0] == -65536
    assert fwht([1023] * 128)[0] == 130944


# slicer

@pytest.mark.parametrize("modulation, levels", [(1, (2, 2)), (2, (4, 2)), (3, (4, 4)), (4, (8, 4)), (5, (8, 8))])
def test_slicer_on_every_constellation_point(modulation, levels):
    levels_i, levels_q = levels
    q_bits = {2: 1, 4: 2, 8: 3}[levels_q]
    for index_i in range(levels_i):
        for index_q in range(levels_q):
            level_i = 2 * index_i - (levels_i - 1)
            level_q = 2 * index_q - (levels_q - 1)
            expected = ((index_i << q_bits) | index_q, level_i, level_q)
            assert slice_point(modulation, 256 * level_i, 256 * level_q) == expected
            # region edges on both sides
            low_i = (index_i - levels_i // 2) * 512
            low_q = (index_q - levels_q // 2) * 512
            assert slice_point(modulation, low_i, low_q) == expected
            assert slice_point(modulation, low_i + 511, low_q + 511) == expected

    # far points clamp to the corners
    corner = ((levels_i - 1) << q_bits) | (levels_q - 1)
    assert slice_point(modulation, 32767, 32767) == (corner, levels_i - 1, levels_q - 1)
    assert slice_point(modulation, -32768, -32768) == (0, 1 - levels_i, 1 - levels_q)


# frame-end update

def test_frame_end_update_by_hand():
    # acc_p 40960: freq 0 + 10 = 10, theta 160 + 10 = 170, c_q' = 0 - (170 * 16384 >> 15) = -85, timing -2560 >> 8 = -10
    assert frame_end_update(pack_word0(16384, 0, 0, 0), pack_word1(40960, -2560, 5)) == 0x4000_FFAB_000A_FFF6

    # acc_p -768: freq -1 (floor of -0.1875), theta -3 - 1 = -4, c_i' = 16384 + floor(-4000 / 32768) = 16383,
    # c_q' = 1000 - (-65536 >> 15) = 1002
    assert frame_end_update(pack_word0(16384, 1000, 0, 0), pack_word1(-768, 0, 1)) == 0x3FFF_03EA_FFFF_0000

    # acc_p 0x7fffff: freq 2047, theta saturates to 32767, c_i' saturates, c_q' = 32767 - 32766 = 1
    assert frame_end_update(pack_word0(32767, 32767, 0, 0), pack_word1(0x7FFFFF, 0, 0)) == 0x7FFF_0001_07FF_0000

    # frequency wraps modulo 2^16: 32767 + 2047 = -30722, theta 32767 - 30722 = 2045
    word = frame_end_update(pack_word0(0, 16384, 32767, 0), pack_word1(0x7FFFFF, -0x800000, 0))
    assert word == pack_word0(1022, 16384, -30722, -32768)


def test_frame_end_update_through_the_demodulator():
    demodulator = Demodulator()
    rng = random.Random(3)
    stream = [
        ("host", ("frame_length", 1)),
        ("host", ("map_fill", 0x0000)),
        ("host", ("commit",)),
        ("host", ("state_fill", 0, pack_word0(16384, 0, 0, 0))),
        ("samples", interval_samples(random_chips(rng))),
        ("host", ("state_write", 1, 9, pack_word1(40960, -2560, 5))),
        ("host", ("state_read", 0, 9)),
        ("samples", interval_samples(random_chips(rng))),
        ("host", ("state_read", 0, 9)),
        ("host", ("state_read", 1, 9)),
        ("host", ("state_read", 0, 10)),
    ]
    result = demodulator.run(stream)
    assert result.reads == [0x4000_0000_0000_0000, 0x4000_FFAB_000A_FFF6, 0, 0x4000_0000_0000_0000]
    assert [entry["frame_end"] for entry in result.intervals] == [True, True]
    assert result.words == []


# accumulators

def qpsk_level(y):
    return 1 if y >= 0 else -1


def test_accumulator_of_one_modem_owning_many_codes():
    rng = random.Random(7)
    owner = 5
    chips = random_chips(rng)
    stream = [
        ("host", ("frame_length", 0)),
        ("host", ("map_fill", 0x0000)),
    ]
    stream += [("host", ("map_write", slot, 0x0100 | owner)) for slot in range(64)]
    stream += [
        ("host", ("commit",)),
        ("host", ("state_write", 0, owner, pack_word0(16384, 0, 0, 0))),
        ("samples", interval_samples(chips)),
        ("host", ("state_read", 1, owner)),
    ]
    result = Demodulator().run(stream)

    codes = [code_chips(k) for k in range(128)]
    ontime_i = [chips[0][c][0] for c in range(128)]
    ontime_q = [chips[0][c][1] for c in range(128)]
    late_i = [chips[0][c][2] for c in range(128)]
    late_q = [chips[0][c][3] for c in range(128)]
    diff_i = [(late_i[c - 1] if c else 0) - late_i[c] for c in range(128)]
    diff_q = [(late_q[c - 1] if c else 0) - late_q[c] for c in range(128)]

    acc_phase = 0
    acc_timing = 0
    expected_words = []
    for w in range(128):
        k = CODE_OF_HADAMARD[w]
        y_i = sum(a * b for a, b in zip(codes[k], ontime_i))
        y_q = sum(a * b for a, b in zip(codes[k], ontime_q))
        d_i = sum(a * b for a, b in zip(codes[k], diff_i))
        d_q = sum(a * b for a, b in zip(codes[k], diff_q))
        level_i = qpsk_level(y_i)
        level_q = qpsk_level(y_q)
        acc_phase += y_q * level_i - y_i * level_q
        acc_timing += d_i * level_i + d_q * level_q
        expected_words.append((0, (k << 6) | (int(level_i > 0) << 1) | int(level_q > 0)))

    assert result.words == expected_words
    assert unpack_word1(result.reads[0]) == unpack_word1(pack_word1(acc_phase, acc_timing, 128))


def test_accumulators_are_cleared_at_a_frame_start_when_the_frame_is_open():
    rng = random.Random(5)
    stream = [
        ("host", ("frame_length", 4)),
        ("host", ("map_fill", 0x0500 | 77)),
        ("host", ("commit",)),
        ("host", ("state_fill", 0, pack_word0(16384, 0, 0, 0))),
        ("samples", interval_samples(random_chips(rng))),
        ("host", ("state_read", 1, 77)),
        ("samples", interval_samples(random_chips(rng))),
        ("host", ("state_read", 1, 77)),
    ]
    result = Demodulator().run(stream)
    assert result.reads[0] & 0xFFFF == 1024
    assert result.reads[1] & 0xFFFF == 1024
    assert [entry["number"] for entry in result.intervals] == [0, 0]


# hop, maps and registers

def test_hop_sequence_and_logical_codes():
    rng = random.Random(9)
    stream = [
        ("host", ("hop_seed", 0x15)),
        ("host", ("map_fill", 0x0100)),
        ("host", ("commit",)),
        ("host", ("state_fill", 0, pack_word0(16384, 0, 0, 0))),
        ("samples", interval_samples(random_chips(rng))),
        ("samples", interval_samples(random_chips(rng), sync=1, frame=0)),
        ("samples", interval_samples(random_chips(rng), sync=0, frame=0)),
    ]
    result = Demodulator().run(stream)
    assert [entry["hop"] for entry in result.intervals] == [0x15, lfsr_step(0x15), lfsr_step(lfsr_step(0x15))]
    assert [entry["number"] for entry in result.intervals] == [0, 1, 2]
    first = [word for serial, word in result.words if serial == 0][:3]
    assert [(word >> 6) & 0x7F for word in first] == [(CODE_OF_HADAMARD[w] - 0x15) & 0x7F for w in range(3)]


def test_map_writes_are_refused_while_a_commit_is_pending():
    stream = [
        ("host", ("map_write", 3, 0x0111)),
        ("host", ("register_read", 0x06)),
        ("host", ("commit",)),
        ("host", ("map_write", 4, 0x0222)),
        ("host", ("register_read", 0x02)),
        ("host", ("register_read", 0x06)),
        ("host", ("register_write", 0x02, 0x0008)),
        ("host", ("register_read", 0x02)),
        ("host", ("map_read", 0, 3)),
        ("host", ("register_read", 0x02)),
    ]
    result = Demodulator().run(stream)
    assert result.reads == [4, 0x0009, 4, 0x0001, 0x0111, 0x0005]


def test_uninitialised_map_entry_raises():
    rng = random.Random(1)
    with pytest.raises(UninitialisedError):
        Demodulator().run([("samples", interval_samples(random_chips(rng)))])


def test_capture_waits_for_frame_and_abandons_a_partial_interval():
    rng = random.Random(2)
    chips = random_chips(rng)
    setup = [
        ("host", ("map_fill", 0x0300)),
        ("host", ("commit",)),
        ("host", ("state_fill", 0, pack_word0(16384, 0, 0, 0))),
    ]
    early = interval_samples(random_chips(rng), sync=1, frame=0)
    partial = interval_samples(random_chips(rng))[:700]
    result = Demodulator().run(setup + [("samples", early + partial + interval_samples(chips))])
    reference = Demodulator().run(setup + [("samples", interval_samples(chips))])
    assert len(result.intervals) == 1
    assert result.intervals[0]["frame_start"]
    assert result.words == reference.words


def test_schedule_meets_the_latency_bound():
    for pipes in (1, 2):
        figures = schedule(pipes)
        assert figures["latency_cycles"] < figures["bound_cycles"] == 2662
        assert figures["interval_cycles"] <= 3328
        assert figures["decision_spacing"] == 2
    assert 2150 < schedule(2)["latency_cycles"] < 2300


def test_writes_while_an_access_is_busy_are_ignored():
    stream = [
        ("host", ("register_write", 0x08, 0x1234)),
        ("host", ("busy_write", 0x08, 0x5678)),
        ("host", ("busy_write", 0x05, 0x0001)),
        ("host", ("busy_write", 0x03, 0x0020)),
        ("host", ("register_read", 0x08)),
        ("host", ("register_read", 0x02)),
        ("host", ("register_read", 0x03)),
    ]
    assert Demodulator().run(stream).reads == [0x1234, 0x0008, 0x0020]


# capture overflow flag, release 1.1

def overflow_setup():
    return [
        ("host", ("map_fill", 0x0300)),
        ("host", ("commit",)),
        ("host", ("state_fill", 0, pack_word0(16384, 0, 0, 0))),
    ]


def status_read():
    return ("host", ("register_read", 0x02))


def status_write(value):
    return ("host", ("register_write", 0x02, value))


def test_release_1_0_has_no_overflow_flag():
    stream = [status_write(0x0040), status_read()]
    assert Demodulator().run(stream).reads == [0]
    with pytest.raises(ValueError):
        Demodulator().run([("lost", [(0, 0, 0, 0)])])


def test_lost_sample_abandons_its_interval_at_the_next_adc_sync():
    rng = random.Random(21)
    first = interval_samples(random_chips(rng))
    second = interval_samples(random_chips(rng), sync=1, frame=0)
    third = interval_samples(random_chips(rng), sync=1, frame=0)
    stream = overflow_setup() + [
        ("samples", first),
        status_read(),
        ("samples", second[:900]),
        ("lost", second[900:901]),
        ("samples", second[901:]),
        status_read(),
        ("samples", third),
        status_read(),
    ]
    result = Demodulator(RELEASE_1_1).run(stream)
    reference = Demodulator(RELEASE_1_1).run(overflow_setup() + [("samples", first + third)])
    assert result.reads == [0, 0x40, 0x40]
    assert [entry["number"] for entry in result.intervals] == [0, 1]
    assert result.words == reference.words


def test_lost_sample_without_adc_sync_shifts_the_stream():
    rng = random.Random(22)
    samples = interval_samples(random_chips(rng))
    for _ in range(2):
        samples += interval_samples(random_chips(rng), sync=0, frame=0)
    lost = [2048 + 37, 2048 + 1500]
    stream = overflow_setup()
    start = 0
    for index in lost:
        stream += [("samples", samples[start:index]), ("lost", samples[index:index + 1])]
        start = index + 1
    stream += [("samples", samples[start:]), status_read()]
    kept = [sample for index, sample in enumerate(samples) if index not in lost]
    result = Demodulator(RELEASE_1_1).run(stream)
    reference = Demodulator(RELEASE_1_1).run(overflow_setup() + [("samples", kept)])
    assert result.reads == [0x40]
    assert len(result.intervals) == 2
    assert result.words == reference.words


def test_overflow_clears_only_on_a_write_of_one_to_bit_6():
    stream = [
        ("lost", [(0, 0, 0, 0)]),
        ("host", ("register_write", 0x07, 0x0003)),
        status_read(),
        status_write(0x0008),
        status_read(),
        status_write(0x0000),
        status_read(),
        ("host", ("register_write", 0x07, 0x0003)),
        status_write(0x0040),
        status_read(),
        ("lost", [(0, 0, 0, 0)]),
        status_write(0x0048),
        status_read(),
    ]
    result = Demodulator(RELEASE_1_1).run(stream)
    assert result.reads == [0x48, 0x40, 0x40, 0x08, 0x00]


def test_loss_after_a_clear_sets_the_flag_again():
    stream = [
        ("lost", [(0, 0, 0, 0)]),
        status_write(0x0040),
        ("lost", [(5, -5, 0, 0)]),
        status_read(),
    ]
    assert Demodulator(RELEASE_1_1).run(stream).reads == [0x40]


@pytest.mark.parametrize("reset", ["config_reset", "datapath_reset", "capture_reset"])
def test_each_reset_clears_overflow(reset):
    rng = random.Random(23)
    stream = overflow_setup() + [
        ("samples", interval_samples(random_chips(rng))[:300]),
        ("lost", [(1, 1, 0, 0)]),
        status_read(),
        ("host", (reset,)),
        status_read(),
        ("lost", [(2, 2, 0, 0)]),
        status_read(),
    ]
    reads = Demodulator(RELEASE_1_1).run(stream).reads
    assert [value & 0x40 for value in reads] == [0x40, 0x00, 0x40]


def test_no_loss_while_capture_is_held_in_reset():
    stream = [
        ("host", ("register_write", 0x01, 0x0002)),
        ("lost", [(0, 0, 1, 1)]),
        ("host", ("register_write", 0x01, 0x0000)),
        status_read(),
        ("host", ("register_write", 0x01, 0x0001)),
        ("lost", [(0, 0, 1, 1)]),
        ("host", ("register_write", 0x01, 0x0000)),
        status_read(),
    ]
    assert Demodulator(RELEASE_1_1).run(stream).reads == [0x00, 0x00]


def test_lost_sample_leaves_the_rest_of_the_frame_one_hop_step_behind():
    rng = random.Random(24)
    setup = overflow_setup() + [("host", ("frame_length", 4)), ("host", ("hop_seed", 0x15)), ("host", ("commit",))]
    first = [interval_samples(random_chips(rng), sync=1, frame=int(k == 0)) for k in range(4)]
    second = interval_samples(random_chips(rng))
    coefficient = ("host", ("state_read", 0, 0))
    accumulator = ("host", ("state_read", 1, 0))
    stream = setup + [("samples", first[0]), ("samples", first[1][:900]), ("lost", first[1][900:901]),
                      ("samples", first[1][901:])]
    stream += [("samples", first[2]), ("samples", first[3]), coefficient, accumulator, ("samples", second),
               accumulator]
    result = Demodulator(RELEASE_1_1).run(stream)

    hops = [0x15]
    for _ in range(3):
        hops.append(lfsr_step(hops[-1]))
    entries = [(entry["number"], entry["hop"], entry["frame_end"]) for entry in result.intervals]
    assert entries == [(0, hops[0], False), (1, hops[1], False), (2, hops[2], False), (0, hops[0], False)]

    # no frame-end update, and the next frame starts from cleared accumulators
    restore = ("host", ("state_write", 0, 0, pack_word0(16384, 0, 0, 0)))
    intact = setup + [("samples", samples) for samples in first] + [restore, ("samples", second), accumulator]
    assert result.reads[0] == pack_word0(16384, 0, 0, 0)
    assert result.reads[1] != 0
    assert result.reads[2] == Demodulator(RELEASE_1_1).run(intact).reads[0]


@pytest.mark.parametrize("index", [0, 900])
def test_lost_sample_in_a_first_interval_misses_the_frame_start(index):
    rng = random.Random(25)
    setup = overflow_setup() + [("host", ("frame_length", 2))]
    frames = [[interval_samples(random_chips(rng), sync=1, frame=int(k == 0)) for k in range(2)] for _ in range(3)]
    next_frame = [("host", ("map_fill", 0x0200)), ("host", ("hop_seed", 0x09)), ("host", ("commit",))]
    stream = setup + [("samples", frames[0][0])] + next_frame + [("samples", frames[0][1])]
    stream += [("samples", frames[1][0][:index]), ("lost", frames[1][0][index:index + 1]),
               ("samples", frames[1][0][index + 1:]), ("samples", frames[1][1]), status_read()]
    stream += [("samples", frames[2][0]), ("samples", frames[2][1]), status_read()]
    result = Demodulator(RELEASE_1_1).run(stream)

    # the commit written for frame 1 waits for frame 2
    entries = [(entry["number"], entry["frame_start"], entry["frame_end"]) for entry in result.intervals]
    assert entries == [(0, True, False), (1, False, True), (2, False, False), (0, True, False), (1, False, True)]
    assert [entry["hop"] for entry in result.intervals][-2:] == [0x09, lfsr_step(0x09)]
    assert result.reads == [0x41, 0x40]
