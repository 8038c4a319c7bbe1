"""Checks of the reference model against the specification's tables and examples."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rmsc_model as model  # noqa: E402

# Tables as printed in the specification, sections log2 and exp2

T_PRINTED = [
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253,
    256,
]

E_PRINTED = [
    0, 714, 1435, 2164, 2902, 3647, 4400, 5162, 5932, 6710, 7496, 8292, 9096, 9908,
    10730, 11560, 12400, 13249, 14106, 14974, 15850, 16737, 17633, 18538, 19454,
    20379, 21315, 22260, 23216, 24183, 25160, 26148, 27146, 28155, 29175, 30207,
    31249, 32303, 33369, 34446, 35534, 36635, 37747, 38872, 40009, 41158, 42320,
    43495, 44682, 45882, 47095, 48322, 49562, 50815, 52082, 53363, 54658, 55966,
    57289, 58627, 59979, 61346, 62727, 64124, 65536,
]


def flat_logs(value):
    return [[value] * 128 for _ in range(4)]


def config(short_weight=128, cost_shift=4, sat_log=0xBC0):
    return model.FrameConfig(1, 0, 0, 1, 1, 0, short_weight, cost_shift, sat_log, 0, 0)


# Tables

def test_log_table_matches_specification():
    assert model.T == T_PRINTED


def test_exp_table_matches_specification():
    assert model.E == E_PRINTED


# Worked examples

def test_log2_examples():
    assert model.log2(4095) == 3071
    assert model.log2(1) == 0
    assert model.log2(0) == 0


def test_exp2_examples():
    assert model.exp2(3071) == 4084
    assert model.exp2(4095) == 65359
    assert model.exp2(0) == 1


def test_log2_range():
    results = [model.log2(v) for v in range(65536)]
    assert min(results) == 0
    assert max(results) <= 4095
    assert all(a <= b for a, b in zip(results, results[1:]))


def test_exp2_range():
    results = [model.exp2(u) for u in range(4096)]
    assert results[0] == 1
    assert max(results) < 65536
    assert all(a <= b for a, b in zip(results, results[1:]))


# Tracker

def test_tracker_identity():
    for ratio in range(0, 1025, 7):
        for d in range(-4095, 4096, 13):
            plain = ratio + ((d - ratio) >> 3)
            assert plain == (d + 7 * ratio) >> 3
            assert model.tracker_update(ratio, d) == min(1024, max(0, plain))


def test_tracker_saturation():
    assert model.tracker_update(1024, 3071) == 1024
    assert model.tracker_update(1020, 1100) == 1024
    assert model.tracker_update(0, -3071) == 0
    assert model.tracker_update(3, -30) == 0
    assert model.tracker_update(512, 512) == 512

    # floor, not truncation, for a negative difference
    assert model.tracker_update(512, 505) == 511


# Matching

def test_masking_at_stripe_edges():
    logs = flat_logs(1000)
    assert model.block_cost(logs, logs, 0, 63) == 32767
    assert model.block_cost(logs, logs, 0, 64) == 0
    assert model.block_cost(logs, logs, 0, 127) == 0
    assert model.block_cost(logs, logs, 63, 65) == 32767
    assert model.block_cost(logs, logs, 63, 64) == 0
    assert model.block_cost(logs, logs, 63, 0) == 0
    assert model.block_cost(logs, logs, 31, 0) == 32767
    assert model.block_cost(logs, logs, 32, 0) == 0


def test_ties_go_to_the_smaller_offset():
    logs = flat_logs(1000)
    assert model.match_block(logs, logs, 0) == (64, 0)
    assert model.match_block(logs, logs, 10) == (44, 0)
    assert model.match_block(logs, logs, 40) == (0, 0)
    assert model.match_block(logs, logs, 63) == (0, 0)


def test_hand_computed_costs():
    long_logs = flat_logs(1000)
    short_logs = flat_logs(1010)

    # Columns 20 and 21 match exactly, so block 5 (columns 10 and 11) has a
    # cost of 0 at offset 74 and 40 at offsets 73 and 75.
    for r in range(4):
        short_logs[r][20] = 1000
        short_logs[r][21] = 1000
    assert model.block_cost(long_logs, short_logs, 5, 74) == 0
    assert model.block_cost(long_logs, short_logs, 5, 73) == 40
    assert model.block_cost(long_logs, short_logs, 5, 75) == 40
    assert model.match_block(long_logs, short_logs, 5) == (74, 0)

    # Two equal minima at offsets 70 and 90
    for r in range(4):
        short_logs[r][20] = 1010
        short_logs[r][21] = 1010
        short_logs[r][16] = 1003
        short_logs[r][17] = 1003
        short_logs[r][36] = 997
        short_logs[r][37] = 997
    assert model.block_cost(long_logs, short_logs, 5, 70) == 24
    assert model.block_cost(long_logs, short_logs, 5, 90) == 24
    assert model.match_block(long_logs, short_logs, 5) == (70, 24)


def test_edge_winner_beats_masked_candidates():
    long_logs = flat_logs(2000)
    short_logs = flat_logs(1500)

    # Block 0 can only reach offset 127 at columns 63 and 64, and a perfect
    # match at offset 63 (columns -1 and 0) does not exist.
    for r in range(4):
        short_logs[r][63] = 2000
        short_logs[r][64] = 2000
    assert model.match_block(long_logs, short_logs, 0) == (127, 0)

    # Block 63 at offset 0 uses columns 62 and 63
    short_logs = flat_logs(1500)
    for r in range(4):
        short_logs[r][62] = 2000
        short_logs[r][63] = 2000
    assert model.match_block(long_logs, short_logs, 63) == (0, 0)


# Merge

def test_merge_examples():
    # exp2(2048) = 256 and exp2(2304) = 512. Cost 64 >> 4 gives a penalty of
    # 4, so ws = 124 and wl = 132: (132*256 + 124*512 + 128) >> 8 = 380.
    assert model.merge_white(2048, 2304, 64, config()) == 380

    # A saturated long site takes ws = 255 whatever the cost
    assert model.merge_white(3071, 3071, 32760, config()) == 4084
    assert model.merge_white(3008, 2048, 0, config()) == (1 * model.exp2(3008) + 255 * 256 + 128) >> 8

    # A large penalty leaves the long site alone
    assert model.merge_white(2048, 2304, 4096, config()) == 256


# Stream tags

def test_input_tags():
    assert model.expected_tag(0, 0, 0, 0, 0) == 0x1E
    assert model.expected_tag(0, 0, 0, 1, 0) == 0x06
    assert model.expected_tag(0, 0, 0, 0, 1) == 0x0E
    assert model.expected_tag(1, 0, 0, 0, 0) == 0x03
    assert model.expected_tag(0, 2, 0, 0, 0) == 0x02
    assert model.expected_tag(1, 3, 127, 5, 2) == 0x01


def test_previous_frame_memory():
    assert model.mem16(0) == 500
    assert model.mem16(2) == 597
    assert model.mem16(512) == (256 * 97 + 61 + 500) & 0xFFFF


# Status and interrupt

def flat_band_words():
    words = []
    for r in range(4):
        for exposure in (0, 1):
            for w in range(128):
                tag = model.expected_tag(exposure, r, w, 0, 0)
                words.append(1000 | 1000 << 12 | tag << 24)
    return words


def test_frame_start_set_by_each_frame():
    engine = model.Engine()
    assert engine.final_status() == 0
    engine.run_frame(config(), flat_band_words(), 0)
    assert engine.final_status() == model.FRAME_START
    engine.run_frame(config(), flat_band_words(), 1)
    assert engine.final_status() == model.FRAME_START
    assert engine.frame_count == 2


def test_frame_start_beside_tag_error():
    words = flat_band_words()
    words[5] ^= 1 << 24
    engine = model.Engine()
    engine.run_frame(config(), words, 0)
    assert engine.final_status() == model.FRAME_START | model.TAG_ERROR


def test_frame_start_is_cleared_by_writing_one():
    registers = model.StatusRegisters()
    registers.step(events=model.FRAME_START | model.FRAME_DONE)
    registers.step(clear=model.FRAME_DONE)
    assert registers.read_status() == model.FRAME_START
    registers.step(clear=model.FRAME_START)
    assert registers.read_status() == 0


def test_frame_start_event_wins_over_clear():
    registers = model.StatusRegisters()
    registers.step(events=model.FRAME_START, clear=model.FRAME_START)
    assert registers.read_status() == model.FRAME_START

    # the bit stays set against a clear of the same cycle, and a later clear takes it
    registers.step(events=model.FRAME_START, clear=model.STATUS_BITS)
    assert registers.read_status() == model.FRAME_START
    registers.step(clear=model.FRAME_START)
    assert registers.read_status() == 0


def test_frame_start_enables_irq():
    registers = model.StatusRegisters()
    registers.step(events=model.FRAME_START)
    assert registers.irq == 0
    registers.step(irq_enable=model.FRAME_DONE | model.READ_ERROR | model.TAG_ERROR)
    assert registers.irq == 0
    registers.step(irq_enable=model.FRAME_START)
    assert registers.irq == 1
    registers.step(clear=model.FRAME_START)
    assert registers.irq == 0


def test_status_bits_above_frame_start_read_zero():
    registers = model.StatusRegisters()
    registers.step(events=0xFFFFFFFF, irq_enable=0xFFFFFFFF)
    assert registers.read_status() == 0xF
    assert registers.read_irq_enable() == 0xF
    registers.step(clear=0xFFFFFFF0)
    assert registers.read_status() == 0xF


def test_ahb_reset_clears_frame_start_and_its_enable():
    registers = model.StatusRegisters()
    registers.step(events=model.FRAME_START, irq_enable=model.FRAME_START)
    assert registers.irq == 1
    registers.reset()
    assert registers.read_status() == 0
    assert registers.read_irq_enable() == 0
    assert registers.irq == 0


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
