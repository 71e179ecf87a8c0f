# =============================================================================
# test_model.py : unit tests of the Damietta-GMU reference model
# =============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gmu_model import (BLANK, END, STATUS_FORMAT, STATUS_INJECT_DONE, STATUS_LANE,
                       STATUS_MASK, STATUS_OVERFLOW, STATUS_TAG, Model, bin_of,
                       element, flits_from_columns, fp32_add, fp32_to_bf16,
                       merge_tree, output_flits, pack_flit, peer_flits, replay,
                       select, unpack_flit)

ONE = 0x3F800000
FOUR = 0x40800000
LOW = 0x3A800000


# =============================================================================
# FP32 add
# =============================================================================

@pytest.mark.parametrize('a, b, expected', [
    (0x3F800000, 0x3F800000, 0x40000000),   # 1 + 1
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + half ulp, tie to even
    (0x3F800001, 0x33800000, 0x3F800002),   # odd + half ulp, tie to even
    (0x3F800000, 0x34400000, 0x3F800002),   # 1 + 1.5 ulp
    (0x3F800000, 0xB3000000, 0x3F800000),   # 1 - quarter ulp, tie below 1
    (0x3FFFFFFF, 0x34000000, 0x40000000),   # carry into the exponent
    (0x3F800000, 0xBF7FFFFF, 0x33800000),   # cancellation
    (0x40490FDB, 0xC0490FDB, 0x00000000),   # x + -x
    (0x00000000, 0x80000000, 0x00000000),   # +0 + -0
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x00000001, 0x00000001, 0x00000000),   # subnormal operands
    (0x80000001, 0x80400000, 0x80000000),   # negative subnormal operands
    (0x3F800000, 0x00400000, 0x3F800000),   # subnormal operand dropped
    (0x00800000, 0x00800000, 0x01000000),   # min normal doubled
    (0x00800001, 0x80800000, 0x00000000),   # subnormal result flushed
    (0x80800001, 0x00800000, 0x80000000),   # negative subnormal result flushed
    (0x01000000, 0x80800001, 0x00000000),   # just below min normal
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),   # negative overflow
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # max + half ulp rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # max + less than half ulp
    (0x7F800000, 0x3F800000, 0x7F800000),   # infinity
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),   # negative infinity
    (0x7F800000, 0x7F800000, 0x7F800000),   # equal infinities
    (0x7F800000, 0xFF800000, 0x7FC00000),   # opposite infinities
    (0x7FC00001, 0x3F800000, 0x7FC00000),   # quiet NaN
    (0xFF800001, 0x7F800000, 0x7FC00000),   # signalling NaN and infinity
    (0x3FFFFFFF, 0x33C00000, 0x40000000),   # 1.5 ulp below 2, rounded up to 2
    (0x3FFFFFFF, 0x33000000, 0x3FFFFFFF),   # quarter ulp kept below 2
    (0x00C00000, 0x80800000, 0x00000000),   # 1.5 - 1 at 2^-126 flushed
    (0x80A00000, 0x00800000, 0x80000000),   # negative result flushed
    (0x01000000, 0x80800000, 0x00800000),   # 2^-125 - 2^-126 stays normal
])
def test_fp32_add(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected


# =============================================================================
# Bin and BF16 rounding
# =============================================================================

@pytest.mark.parametrize('bits, expected', [
    (0x00000000, 0),
    (0x00000001, 0),
    (0x28000000, 0),    # 2^-47
    (0x28800000, 1),    # 2^-46
    (0x3F800000, 47),
    (0xBF800000, 47),
    (0x47000000, 62),   # 2^15
    (0x47800000, 63),   # 2^16
    (0x7F7FFFFF, 63),
    (0x7F800000, 63),
    (0xFFC00000, 63),
])
def test_bin(bits, expected):
    assert bin_of(bits) == expected


@pytest.mark.parametrize('bits, expected', [
    (0x3F808000, 0x3F80),   # tie, even below
    (0x3F818000, 0x3F82),   # tie, odd below
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0xBF80FFFF, 0xBF81),
    (0x7F7FFFFF, 0x7F80),   # rounds to infinity
    (0x80000000, 0x8000),
    (0x00018000, 0x0002),   # subnormal tie, odd below
    (0x7F800000, 0x7F80),
    (0xFFC00001, 0x7FC0),
    (0x7F800001, 0x7FC0),
])
def test_bf16_rounding(bits, expected):
    assert fp32_to_bf16(bits) == expected


# =============================================================================
# Merge tree
# =============================================================================

def test_tree_order():
    # Sequential adds would round 1 + 2^-24 + 2^-24 back to 1.
    leaves = [[(8, ONE)], [], [(8, 0x33800000)], [(8, 0x33800000)], [], [], [], []]
    assert merge_tree(leaves) == [(8, 0x3F800001)]


def test_tree_halves():
    # (1 + 2^-24) and (2^-24 + 2^-24) are formed first, then joined.
    leaves = [[(4, ONE)], [(4, 0x33800000)], [], [], [(4, 0x33800000)], [(4, 0x33800000)], [], []]
    assert merge_tree(leaves) == [(4, 0x3F800001)]


def test_tree_merges_in_index_order():
    leaves = [[(0, ONE), (8, ONE)], [(4, FOUR)], [], [(8, 0xBF800000)], [], [], [], [(12, LOW)]]
    assert merge_tree(leaves) == [(0, ONE), (4, FOUR), (8, 0x00000000), (12, LOW)]


def test_tree_keeps_repeated_index():
    # peer 0 repeats index 4, which meets peer 1's index 4 only once
    leaves = [[(4, ONE), (4, ONE)], [(4, ONE)], [], [], [], [], [], []]
    assert merge_tree(leaves) == [(4, 0x40000000), (4, ONE)]


# =============================================================================
# Threshold and exact k
# =============================================================================

def crowded_lanes():
    lanes = [[(0, FOUR)] * 5 + [(0, ONE)] * 75]
    for _ in range(3):
        lanes.append([(0, ONE)] * 75 + [(0, LOW)] * 20)
    return lanes


def test_crowded_bin_k100():
    sent = select(crowded_lanes(), 100)
    assert sum(map(sum, sent)) == 100
    assert sent[0] == [True] * 25 + [False] * 55
    for lane in (1, 2, 3):
        assert sent[lane] == [True] * 25 + [False] * 70


def test_crowded_bin_cut_inside_a_position():
    sent = select(crowded_lanes(), 102)
    assert [lane[25] for lane in sent] == [True, True, False, False]
    assert sum(map(sum, sent)) == 102


def test_k_above_count_and_zero():
    lanes = crowded_lanes()
    assert sum(map(sum, select(lanes, 400))) == 365
    assert sum(map(sum, select(lanes, 2047))) == 365
    assert sum(map(sum, select(lanes, 0))) == 0


def test_smaller_value_first_k1():
    # 0.001 is in bin 37 and 0.0077 in bin 39
    lanes = [[(0, 0x3A830000), (4, 0x3BFC0000)], [], [], []]
    sent = select(lanes, 1)
    assert sent == [[False, True], [], [], []]
    flits = output_flits(lanes, sent, 0)
    ends = (1 << (64 + 49)) | (1 << (128 + 49)) | (1 << (192 + 49))
    assert flits == [ends, (1 << 49) | (1 << 48) | (4 << 16) | 0x3BFC]


# =============================================================================
# Output flits
# =============================================================================

def test_output_last_on_unsent_final_element():
    lanes = [[(0, FOUR), (4, LOW)], [(1, FOUR)], [(2, LOW)], []]
    sent = select(lanes, 2)
    flits = output_flits(lanes, sent, 17)
    first = pack_flit(1, [element(0, 0x4080), element(1, 0x4080, last=True), END, END])
    second = pack_flit(1, [END, BLANK, BLANK, BLANK])
    assert flits == [first, second]


def test_output_skips_empty_position():
    lanes = [[(0, LOW), (4, LOW), (8, FOUR)], [], [], []]
    flits = output_flits(lanes, select(lanes, 1), 0)
    assert flits == [pack_flit(0, [BLANK, END, END, END]),
                     pack_flit(0, [element(8, 0x4080, last=True), BLANK, BLANK, BLANK])]


# =============================================================================
# Ingress, commit and injection
# =============================================================================

def one_chunk(model, peers, base=0):
    for peer in peers:
        for flit in peer_flits(peer, [[(base + lane, 0x3F80)] for lane in range(4)]):
            assert model.flit(flit) >= 0


def test_chunk_numbers_and_apply():
    model = Model(8, 4, 0xFF)
    one_chunk(model, range(8))
    one_chunk(model, [0, 1])
    assert model.commit(8, 4, 0xFF) == 2
    assert model.flit(peer_flits(0, [[(16, 0x3F80)], [], [], []])[0]) == 2
    assert model.flit(peer_flits(2, [[(16, 0x3F80)], [], [], []])[0]) == 1


def test_enabled_peer_starts_at_apply():
    model = Model(8, 4, 0x01)
    one_chunk(model, [0])
    one_chunk(model, [0])
    assert model.commit(8, 4, 0x03) == 2
    assert model.flit(peer_flits(1, [[], [], [], []])[0]) == 2
    assert model.status == 0


def test_input_checks():
    model = Model(8, 4, 0x7F)
    assert model.flit(pack_flit(9, [END] * 4)) == -1
    assert model.flit(pack_flit(7, [END] * 4)) == 0
    assert model.status == STATUS_TAG | STATUS_MASK

    columns = [[element(0, 0x3F80, last=True), element(4, 0x3F80)],
               [BLANK, element(1, 0x3F80, last=True)],
               [element(3, 0x3F80), END],
               [END, BLANK]]
    for flit in flits_from_columns(0, columns):
        assert model.flit(flit) == 0
    assert model.status == STATUS_TAG | STATUS_MASK | STATUS_FORMAT | STATUS_LANE
    assert [model.leaf(0, lane, 0) for lane in range(4)] == [[(0, ONE)], [(1, ONE)], [], []]


def test_lane_error_with_last_ends_list():
    model = Model(8, 4, 0x01)
    model.flit(pack_flit(0, [element(0, 0x3F80), END, END, END]))
    model.flit(pack_flit(0, [element(6, 0x3F80, last=True), BLANK, BLANK, BLANK]))
    assert model.status == STATUS_LANE
    assert model.peer_chunk[0] == 1
    assert model.leaf(0, 0, 0) == [(0, ONE)]


def test_overflow_truncates():
    model = Model(16, 4, 0x03)
    for peer, indices in ((0, (0, 8, 16)), (1, (4, 12))):
        for flit in peer_flits(peer, [[(index, 0x3F80) for index in indices], [], [], []]):
            model.flit(flit)
    outputs = model.results()
    assert model.status == STATUS_OVERFLOW
    assert [unpack_flit(flit)[1][0] for _, flit in outputs] == [
        element(0, 0x3F80), element(4, 0x3F80), element(8, 0x3F80),
        element(12, 0x3F80, last=True)]


@pytest.mark.parametrize('kind, parity, leaf', [
    (0, 0x04, [(5, ONE)]),
    (1, 0x00, [(1, ONE), (5, ONE)]),
    (2, 0x04, [(1, ONE)]),
])
def test_injection(kind, parity, leaf):
    model = Model(8, 4, 0xFF)
    one_chunk(model, range(8))
    assert model.commit(8, 4, 0xFF, 0x80 | kind << 2 | 1, 2) == 1
    one_chunk(model, [0, 1, 3, 4, 5, 6, 7], base=16)
    for flit in peer_flits(2, [[], [(1, 0x3F80), (5, 0x3F80)], [], []]):
        model.flit(flit)
    assert model.status == STATUS_INJECT_DONE
    assert model.parity == parity
    assert model.leaf(1, 1, 2) == leaf


def test_injection_hits_owed_word():
    # Peer 0 still owes chunk 1 when the commit is taken, so the apply chunk
    # is 2 and the owed word is the next one of peer 0 in lane 0.
    model = Model(8, 4, 0xFF)
    one_chunk(model, range(8))
    one_chunk(model, range(1, 8), base=16)
    assert model.commit(8, 4, 0xFF, 0x80 | 0 << 2 | 0, 0) == 2
    assert model.flit(peer_flits(0, [[(16, 0x3F80)], [], [], []])[0]) == 1
    assert model.status == STATUS_INJECT_DONE
    assert model.parity == 0x01
    assert model.leaf(1, 0, 0) == []

    one_chunk(model, range(8), base=32)
    assert model.leaf(2, 0, 0) == [(32, ONE)]
    assert model.parity == 0x01


def test_injection_kind_none():
    model = Model(8, 4, 0xFF)
    one_chunk(model, range(8))
    assert model.commit(8, 4, 0xFF, 0x80 | 3 << 2 | 1, 2) == 1
    one_chunk(model, range(8), base=16)
    assert model.commit(8, 4, 0xFF) == 2
    one_chunk(model, range(8), base=32)
    assert model.status == 0
    assert model.parity == 0
    assert model.leaf(1, 1, 2) == [(17, ONE)]
    assert model.leaf(2, 1, 0) == [(33, ONE)]


def test_armed_injection_refuses_commit():
    model = Model(8, 4, 0xFF)
    model.commit(8, 4, 0xFF, 0x80 | 2 << 2 | 1, 2)
    with pytest.raises(ValueError):
        model.commit(8, 4, 0xFF)


def test_case_chunk_numbers_wrap():
    from gen_cases import Case
    case = Case('wrap_test', 4, 4, 0x01)
    for chunk in range(1030):
        case.send_chunk({0: [[(chunk << 4, 0x3F80)], [], [], []]})
    assert case.commit(4, 4, 0x01) == 1030
    records = [line.split() for line in case.lines if line[0] in 'FC']
    assert records[-2][:3] == ['F', '0', '5']
    assert records[-1][:2] == ['C', '6']
    assert [line for line in replay(case.lines) if line.startswith('O 5 ')]
