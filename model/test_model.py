#!/usr/bin/env python3
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sawfly_model import (ATAN, EXP_CORRECTION, LOG_CORRECTION, SUM_MAX, SUM_MIN, WEIGHT, Candidate, Config,
                          alpha_term, alphas, bank_word, cordic_rotate, cordic_vector, delta_phi,
                          effective_regions, event_met, exp2_fixed, in_window, isqrt, link_words, log2_fixed,
                          met_sums, met_word, region_stats, unpack_met, weight_index, weight_of, weighted_pt,
                          wrap_angle)

# Accuracy the twelve-stage CORDIC reaches. The residual angle after the last
# micro-rotation is up to atan(2^-11), so a projection can be off by about
# wpt/2048. The vectoring pass has no guard bits, so small vectors lose
# accuracy (magnitude below 4096 counts, angle below 2048).
ROTATE_COUNTS = 2
ROTATE_PER_COUNT = 1 / 2048
MAGNITUDE_RELATIVE = 0.001
MAGNITUDE_COUNTS = 2
MAGNITUDE_COUNTS_SMALL = 7
MAGNITUDE_FULL_ACCURACY = 4096
ANGLE_UNITS = 1
ANGLE_FULL_ACCURACY = 2048


def empty_event():
    return [[Candidate() for _ in range(16)] for _ in range(8)]


def leading(pt, eta, phi):
    return Candidate(pt, eta, phi, charged=True, pileup=False, occupied=True)


def pileup(pt, eta, phi):
    return Candidate(pt, eta, phi, charged=True, pileup=True, occupied=True)


def neutral(pt, eta, phi):
    return Candidate(pt, eta, phi, charged=False, pileup=False, occupied=True)


# TABLES
def test_tables():
    assert len(LOG_CORRECTION) == 64 and len(EXP_CORRECTION) == 64
    assert LOG_CORRECTION[:4] == [3, 10, 17, 23]
    assert EXP_CORRECTION[:4] == [2, 7, 12, 16]
    assert all(0 <= value <= 88 for value in LOG_CORRECTION + EXP_CORRECTION)
    assert max(LOG_CORRECTION) == 88 and max(EXP_CORRECTION) == 88
    assert ATAN == [46080, 27203, 14373, 7296, 3662, 1833, 917, 458, 229, 115, 57, 29]
    assert len(WEIGHT) == 256
    assert WEIGHT[0] == 0 and WEIGHT[1] == 51 and WEIGHT[16] == 175 and WEIGHT[255] == 256
    assert all(WEIGHT[i] <= WEIGHT[i + 1] for i in range(255))


def test_log2():
    assert log2_fixed(0) == 0
    assert log2_fixed(1) == 3
    assert log2_fixed(2) == 1027
    assert log2_fixed(7) == 2873
    assert log2_fixed(526) == 9254
    assert log2_fixed(8403) == 13348
    assert log2_fixed(65535) == 16385
    assert log2_fixed(65535) < 1 << 15
    assert log2_fixed((1 << 44) - 1) < 1 << 16
    for x in range(1, 65536):
        assert abs(log2_fixed(x) - 1024 * math.log2(x)) < 5, x


def test_exp2():
    assert exp2_fixed(3042) == 7
    assert exp2_fixed(10240) == 1022
    for t in range(10240, 40001):
        exact = 2 ** (t / 1024)
        assert abs(exp2_fixed(t) - exact) / exact < 0.003, t
    assert max(exp2_fixed(t) for t in range(2900, 40001)) < 1 << 40


# ALPHA
def test_window_bounds():
    assert not in_window(525)
    assert in_window(526)
    assert in_window(8403)
    assert not in_window(8404)

    # 525, 526, 8403 and 8404 are not sums of two squares, so the nearest
    # reachable distances stand in for them in a whole event.
    for d, (deta, dphi), inside in ((522, (21, 9), False), (529, (23, 0), True),
                                    (8402, (91, 11), True), (8405, (82, 41), False)):
        assert deta * deta + dphi * dphi == d
        regions = empty_event()
        regions[3][8] = neutral(100, 0, 0)
        regions[3][0] = leading(100, deta, dphi)
        alpha = alphas(regions)[3][8]
        assert (alpha != 0) == inside, d

    for deta in range(-200, 201):
        for dphi in range(-200, 201):
            clipped = min(abs(deta), 92) ** 2 + min(abs(dphi), 92) ** 2
            assert in_window(clipped) == in_window(deta * deta + dphi * dphi)


def test_alpha_range_ends():
    regions = empty_event()
    regions[2][8] = neutral(50, 100, 0)
    regions[2][0] = leading(1, 191, 11)
    assert alphas(regions)[2][8] == 2873

    regions = empty_event()
    regions[1][8] = neutral(50, 0, 0)
    for r in (0, 1, 2):
        for slot in range(8):
            regions[r][slot] = leading(65535, 23, 0)
    assert alphas(regions)[1][8] == 44580
    assert 24 * alpha_term(65535, 529) < 1 << 44
    assert 24 * alpha_term(65535, 526) < 1 << 44


def test_empty_sum():
    regions = empty_event()
    regions[4][8] = neutral(300, 0, 0)
    assert alphas(regions)[4][8] == 0

    regions[4][0] = pileup(300, 23, 0)
    regions[4][1] = leading(0, 23, 0)
    regions[4][9] = Candidate(300, 23, 0, charged=True, pileup=False, occupied=True)
    regions[4][2] = Candidate(300, 23, 0, charged=True, pileup=False, occupied=False)
    regions[6][0] = leading(300, 23, 0)
    assert alphas(regions)[4][8] == 0

    regions[4][3] = leading(300, 0, 0)
    assert alphas(regions)[4][3] == 0


def test_phi_seam():
    assert delta_phi(715, -715) == -10
    assert delta_phi(-715, 715) == 10
    assert delta_phi(719, -720) == -1
    assert delta_phi(-720, 719) == 1
    assert delta_phi(0, -720) == -720

    term = log2_fixed(alpha_term(400, 629))
    regions = empty_event()
    regions[0][8] = neutral(200, 0, -715)
    regions[7][0] = leading(400, 23, 715)
    assert alphas(regions)[0][8] == term

    regions = empty_event()
    regions[7][8] = neutral(200, 0, 715)
    regions[0][0] = leading(400, 23, -715)
    assert alphas(regions)[7][8] == term

    regions = empty_event()
    regions[0][8] = neutral(200, 0, -715)
    regions[6][0] = leading(400, 23, 715)
    assert alphas(regions)[0][8] == 0


# FLAG FILTER
def flag_event():
    regions = empty_event()
    regions[3][0] = leading(2000, 0, 0)
    regions[3][1] = pileup(400, 23, 0)
    regions[3][2] = pileup(400, 0, -40)
    regions[3][8] = neutral(500, 30, 30)
    return regions


def misflagged(regions):
    regions = [row[:] for row in regions]
    regions[3][9] = Candidate(3000, 10, 0, charged=True, pileup=False, occupied=True)
    regions[3][12] = Candidate(400, -23, 0, charged=True, pileup=True, occupied=True)
    regions[3][4] = Candidate(3000, 0, 23, charged=False, pileup=False, occupied=True)
    regions[3][5] = Candidate(1000, 40, 0, charged=False, pileup=True, occupied=True)
    regions[4][6] = Candidate(5000, 23, 0, charged=False, pileup=False, occupied=True)
    return regions


def test_flag_filter_effective_regions():
    regions = misflagged(flag_event())
    effective = effective_regions(regions)
    for r, slot in ((3, 9), (3, 12), (3, 4), (3, 5), (4, 6)):
        assert regions[r][slot].occupied and not effective[r][slot].occupied, (r, slot)
    for r, slot in ((3, 0), (3, 1), (3, 2), (3, 8)):
        assert effective[r][slot] == regions[r][slot], (r, slot)


def test_flag_filter_neighbours():
    clean = flag_event()
    dirty = misflagged(clean)
    clean_alphas = alphas(clean)
    dirty_alphas = alphas(dirty)
    assert clean_alphas[3][1] != 0 and clean_alphas[3][8] != 0
    for r, slot in ((3, 9), (3, 12), (3, 4), (3, 5), (4, 6)):
        assert dirty_alphas[r][slot] == 0, (r, slot)
        dirty_alphas[r][slot] = clean_alphas[r][slot]
    assert dirty_alphas == clean_alphas

    # Alone beside a probe, neither kind gives it an alpha.
    for slot, candidate in ((9, Candidate(3000, 23, 0, charged=True, pileup=False, occupied=True)),
                            (4, Candidate(3000, 23, 0, charged=False, pileup=False, occupied=True))):
        regions = empty_event()
        regions[3][8] = neutral(500, 0, 0)
        regions[3][slot] = candidate
        assert alphas(regions)[3][8] == 0, slot


def test_flag_filter_statistics():
    clean = flag_event()
    dirty = misflagged(clean)
    clean_alphas = alphas(clean)
    assert region_stats(clean_alphas[3], clean[3], Config()) == region_stats(alphas(dirty)[3], dirty[3], Config())

    # A charged pileup candidate moved to a neutral slot leaves the statistics.
    moved = flag_event()
    moved[3][10] = moved[3][2]
    moved[3][2] = Candidate()
    assert region_stats(alphas(moved)[3], moved[3], Config()) == (Config().median, Config().rms)

    # Even with an alpha handed in, neither misflagged kind joins the statistics.
    extra = [(12, Candidate(400, 0, 0, charged=True, pileup=True, occupied=True), 9000),
             (5, Candidate(400, 0, 0, charged=False, pileup=True, occupied=True), 9000)]
    assert stats_of([1000, 3000], Config(), extra) == (2000, 1000)


def test_flag_filter_sums():
    clean = flag_event()
    dirty = misflagged(clean)
    assert met_sums(dirty, Config()) == met_sums(clean, Config())
    assert event_met(dirty, Config(), 6) == event_met(clean, Config(), 6)

    # The same candidates in slots that agree with their flags do count.
    relabelled = [row[:] for row in clean]
    relabelled[3][6] = dirty[3][9]
    relabelled[3][10] = dirty[3][4]
    sum_x, _, _ = met_sums(relabelled, Config())
    assert sum_x > met_sums(clean, Config())[0] + 3000

    regions = empty_event()
    for r in (0, 1):
        for slot in range(8, 16):
            regions[r][slot] = Candidate(65535, 0, 0, charged=True, pileup=False, occupied=True)
    assert met_sums(regions, Config()) == (0, 0, False)
    assert event_met(regions, Config(), 2) == event_met(empty_event(), Config(), 2)


# REGION STATISTICS
def stats_of(values, config=Config(), flags=None):
    candidates = [Candidate() for _ in range(16)]
    alpha_list = [0] * 16
    for slot, value in enumerate(values):
        candidates[slot] = pileup(100, 0, 0)
        alpha_list[slot] = value
    if flags:
        for slot, candidate, value in flags:
            candidates[slot] = candidate
            alpha_list[slot] = value
    return region_stats(alpha_list, candidates, config)


def test_region_stats():
    config = Config(median=0x5000, rms=0x0800, floor=0x0100)
    assert stats_of([], config) == (0x5000, 0x0800)
    assert stats_of([3000], config) == (0x5000, 0x0800)
    assert stats_of([1000, 3000], config) == (2000, 1000)
    assert stats_of([4000, 1000, 2000], config) == (2000, 1290)
    assert stats_of([7000, 1000, 3000, 2000], config) == (2500, 2397)
    assert stats_of([1000, 1001], config) == (1001, 0x0100)
    assert stats_of([1000, 0, 3000, 0], config) == (2000, 1000)
    assert stats_of([0, 0, 3000], config) == (0x5000, 0x0800)
    assert isqrt(5750000) == 2397


def test_region_stats_membership():
    config = Config()
    outside = [(8, pileup(100, 0, 0), 9000), (9, pileup(100, 0, 0), 9000),
               (4, leading(100, 0, 0), 9000), (5, neutral(100, 0, 0), 9000),
               (6, Candidate(100, 0, 0, charged=True, pileup=True, occupied=False), 9000)]
    assert stats_of([1000, 3000], config, outside) == (2000, 1000)


def test_region_stats_floor():
    assert stats_of([2000, 2000], Config(floor=0x0100)) == (2000, 0x0100)
    assert stats_of([2000, 2000], Config(floor=0)) == (2000, 1)
    assert stats_of([2000], Config(rms=0, floor=0)) == (0x5000, 1)
    assert stats_of([], Config(rms=0x0080, floor=0x0100)) == (0x5000, 0x0100)


# WEIGHT
def test_weight_edges():
    assert weight_of(leading(100, 0, 0), 5000, 3000, 256) == 256
    assert weight_of(pileup(100, 0, 0), 9000, 3000, 256) == 0
    assert weight_of(neutral(100, 0, 0), 0, 0, 256) == 0
    assert weight_of(neutral(100, 0, 0), 0, 3000, 256) == 0
    assert weight_of(Candidate(100, 0, 0, charged=False, pileup=False, occupied=False), 9000, 3000, 256) == 0
    assert weight_of(Candidate(100, 0, 0, charged=True, pileup=False, occupied=False), 9000, 3000, 256) == 0

    assert weight_of(neutral(100, 0, 0), 3000, 3000, 256) == 0
    assert weight_of(neutral(100, 0, 0), 2999, 3000, 256) == 0
    assert weight_of(neutral(100, 0, 0), 3001, 3000, 1) == WEIGHT[16]
    assert weight_of(neutral(100, 0, 0), 3001, 3000, 256) == WEIGHT[0]
    assert weight_of(neutral(100, 0, 0), 3000 + 256, 3000, 256) == WEIGHT[16]
    assert weight_index(3000 + 1019, 3000, 256) == 253
    assert weight_index(3000 + 1020, 3000, 256) == 254
    assert weight_index(3000 + 1021, 3000, 256) == 254
    assert weight_index(3000 + 1022, 3000, 256) == 255
    assert weight_index(44580, 0, 1) == 255
    assert weight_of(neutral(100, 0, 0), 3000 + 100, 3000, 256) == WEIGHT[2]
    assert weight_of(neutral(100, 0, 0), 44580, 0, 1) == 256


def test_weighted_pt():
    assert weighted_pt(65535, 256) == 65535
    assert weighted_pt(1, 256) == 1
    assert weighted_pt(1, 128) == 1
    assert weighted_pt(1, 127) == 0
    assert weighted_pt(3, 128) == 2
    assert weighted_pt(65535, 0) == 0


# CORDIC
def rotate_limit(wpt):
    return ROTATE_COUNTS + wpt * ROTATE_PER_COUNT


def test_cordic_rotate_accuracy():
    for wpt in (1, 2, 3, 7, 100, 1000, 2047, 4000, 20000, 65535):
        for phi in range(-720, 720):
            px, py = cordic_rotate(wpt, phi)
            angle = phi * math.pi / 720
            assert abs(px - wpt * math.cos(angle)) <= rotate_limit(wpt), (wpt, phi)
            assert abs(py - wpt * math.sin(angle)) <= rotate_limit(wpt), (wpt, phi)


def test_cordic_rotate_edges():
    assert cordic_rotate(1000, 0) == (1000, 0)
    assert cordic_rotate(1000, -720) == (-1001, 0)
    assert cordic_rotate(1000, 719) == (-1000, 5)
    assert cordic_rotate(1000, 360) == (0, 1000)
    assert cordic_rotate(1000, -360) == (0, -1000)
    assert cordic_rotate(65535, 0) == (65533, -19)
    assert cordic_rotate(65535, -720) == (-65534, 19)
    for phi in (-720, -361, -360, 0, 360, 361, 719):
        assert cordic_rotate(0, phi) == (0, 0)


def test_cordic_vector_accuracy():
    generator = random.Random(7)
    points = [(x, y) for x in range(-48, 49) for y in range(-48, 49)]
    for _ in range(20000):
        reach = generator.choice((256, 1024, 4096, 65536, 524288))
        points.append((generator.randint(-reach, reach), generator.randint(-reach, reach)))
    for x, y in points:
        magnitude, clipped, angle = cordic_vector(x, y)
        assert -720 <= angle <= 719, (x, y, angle)
        if x == 0 and y == 0:
            continue
        exact = math.hypot(x, y)
        if exact > 65535 + MAGNITUDE_COUNTS_SMALL:
            assert clipped and magnitude == 65535, (x, y)
        if exact < 65535 - MAGNITUDE_COUNTS_SMALL:
            assert not clipped, (x, y)
        if exact < 65535:
            error = abs(magnitude - exact)
            assert error <= MAGNITUDE_COUNTS_SMALL, (x, y, magnitude)
            if exact >= MAGNITUDE_FULL_ACCURACY:
                assert error <= MAGNITUDE_RELATIVE * exact + MAGNITUDE_COUNTS, (x, y, magnitude)
        if exact >= ANGLE_FULL_ACCURACY:
            expected = math.atan2(y, x) * 720 / math.pi
            assert abs((angle - expected + 720) % 1440 - 720) <= ANGLE_UNITS, (x, y, angle)


def test_cordic_vector_edges():
    assert cordic_vector(0, 0) == (0, False, 0)
    assert cordic_vector(1000, 0) == (1001, False, 0)
    assert cordic_vector(-1000, 0) == (1001, False, -720)
    assert cordic_vector(0, 1000) == (1000, False, 360)
    assert cordic_vector(0, -1000) == (1001, False, -360)
    assert cordic_vector(524288, 0) == (65535, True, 0)
    assert cordic_vector(-524287, -524288) == (65535, True, -540)
    assert cordic_vector(-6, 0)[2] == -702
    assert cordic_vector(-2, 1)[2] == -681


def test_cordic_vector_angle_wrap():
    assert wrap_angle(719) == 719
    assert wrap_angle(720) == -720
    assert wrap_angle(759) == -681
    assert wrap_angle(-720) == -720
    assert wrap_angle(-721) == 719
    assert wrap_angle(-759) == 681

    # Just above and on the negative x axis the pass ends at +720 and wraps.
    assert cordic_vector(-1000, 0) == (1001, False, -720)
    assert cordic_vector(-1000, 1) == (1000, False, -720)
    assert cordic_vector(-1000, 5) == (1001, False, 719)
    assert cordic_vector(-1000, -1) == (1002, False, -720)
    assert cordic_vector(-1000, -5) == (1002, False, -719)
    assert cordic_vector(-524287, 0) == (65535, True, -720)
    assert cordic_vector(-524287, -1) == (65535, True, -720)
    assert cordic_vector(-2, 1) == (2, False, -681)

    # No vector ends below -720 before the wrap (the lowest z found is
    # -184338), so the lower branch is checked on wrap_angle alone.
    for x in range(-64, 0):
        for y in range(-64, 0):
            assert cordic_vector(x, y)[2] <= 0, (x, y)


# MET SUMS AND WORD
def test_saturation():
    regions = empty_event()
    for slot in range(8):
        regions[0][slot] = leading(65535, 0, 0)
    sum_x, sum_y, saturated = met_sums(regions, Config())
    assert (sum_x, sum_y, saturated) == (8 * 65533, 8 * -19, False)
    word = unpack_met(event_met(regions, Config(), 3))
    assert word["magnitude"] == 65535 and word["saturated"] == 1

    regions[1][0] = leading(65535, 0, 0)
    sum_x, sum_y, saturated = met_sums(regions, Config())
    assert (sum_x, saturated) == (SUM_MAX, True)

    regions[2][0] = leading(65535, 0, -720)
    sum_x, sum_y, saturated = met_sums(regions, Config())
    assert (sum_x, saturated) == (SUM_MAX - 65534, True)

    regions = empty_event()
    for r in range(2):
        for slot in range(8):
            regions[r][slot] = leading(65535, 0, -720)
    sum_x, sum_y, saturated = met_sums(regions, Config())
    assert (sum_x, saturated) == (SUM_MIN, True)
    word = unpack_met(event_met(regions, Config(), 0))
    assert word["magnitude"] == 65535 and word["saturated"] == 1 and word["angle"] == 0

    regions = empty_event()
    for slot in range(8):
        regions[0][slot] = leading(65535, 0, 0)
        regions[1][slot] = leading(65535, 0, 0)
        regions[2][slot] = leading(65535, 0, -720)
        regions[3][slot] = leading(65535, 0, -720)
    sum_x, sum_y, saturated = met_sums(regions, Config())
    assert (sum_x, sum_y, saturated) == (SUM_MAX - 16 * 65534, 0, True)


def test_met_word():
    assert met_word(0x1234, -720, True, 0x1A) == 0x1234 | (0x530 << 16) | (1 << 27) | (0xA << 28)
    assert met_word(65535, 719, False, 15) == 0xF2CFFFFF
    assert event_met(empty_event(), Config(), 0x27) == 0x7 << 28

    regions = empty_event()
    regions[5][0] = leading(1000, 0, 0)
    assert unpack_met(event_met(regions, Config(), 9)) == {"magnitude": 1001, "angle": -720, "saturated": 0,
                                                           "event": 9}


def test_link_words():
    regions = empty_event()
    regions[0][0] = Candidate(0x1234, -1, -720, charged=True, pileup=True, occupied=True)
    regions[3][15] = Candidate(65535, 1023, 719, charged=False, pileup=False, occupied=True)
    links = link_words(regions, 0x1AB)
    assert len(links) == 4 and all(len(words) == 32 for words in links)
    assert links[0][0] == 0x1234 | (0x7FF << 16) | (0x530 << 27) | (7 << 38) | (1 << 41) | (0xAB << 42)
    assert links[1][31] == 0xFFFF | (0x3FF << 16) | (719 << 27) | (1 << 40)
    for k in range(4):
        assert links[k][0] >> 41 & 1 == 1 and links[k][0] >> 42 == 0xAB
        assert all(word >> 41 == 0 for word in links[k][1:])
    assert links[2][17] == 0

    word = links[1][31]
    assert bank_word(word) == word | (16385 << 41)


# RUNNER
def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
