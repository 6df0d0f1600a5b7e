#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sawfly_model as model  # noqa: E402
from sawfly_model import Candidate, Config  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# FILE LAYOUT
# Every file is one array of 64-bit words for $readmemh. Word 0 holds the event count, word 1 the
# configuration count, words 8 to 15 the configurations as {floor, rms, median}. Event e starts at
# HEADER_WORDS + e * EVENT_WORDS with the 128 link words (link k word w at 32k + w) and then one
# expected MET word for each configuration.
HEADER_WORDS = 16
EVENT_WORDS = 136
MAX_CONFIGS = 8
MAX_EVENTS = 32

DEFAULT = Config()

# Two values for each register, so that every single-register write moves between the eight
# configurations below and every configuration the ring can hold has expected MET words.
TRAFFIC_MEDIANS = (0x5000, 0x3C00)
TRAFFIC_RMS = (0x0800, 0x1400)
TRAFFIC_FLOORS = (0x0100, 0x0C00)
TRAFFIC_CONFIGS = [Config(TRAFFIC_MEDIANS[c >> 2], TRAFFIC_RMS[(c >> 1) & 1], TRAFFIC_FLOORS[c & 1])
                   for c in range(8)]

TRAFFIC_EVENTS = 24
TRAFFIC_FIRST_NUMBER = 0xF6

REGION_WIDTH = 180


def empty_event():
    return [[Candidate() for _ in range(16)] for _ in range(8)]


def region_phi(r, offset):
    """phi at offset 0..179 inside region r."""
    return -720 + REGION_WIDTH * r + offset


def clamp(value, low, high):
    return max(low, min(high, value))


# REALISTIC TRAFFIC
def traffic_event(rng):
    """A mix of leading-vertex charged, charged pileup and neutral candidates around a few jets."""
    regions = empty_event()
    jets = []
    for _ in range(rng.randint(2, 5)):
        jets.append((rng.randint(-250, 250), rng.randint(-720, 719), rng.uniform(20.0, 90.0)))

    for r in range(8):
        centres = [(eta, phi, scale) for eta, phi, scale in jets
                   if abs(model.delta_phi(phi, region_phi(r, 90))) < 150]
        if not centres:
            centres = [(rng.randint(-200, 200), region_phi(r, rng.randint(20, 160)), rng.uniform(10.0, 30.0))]

        leading = rng.randint(1, 5)
        pileup = rng.choice((0, 0, 1, 2, 3, 3, 4))
        pileup = min(pileup, 8 - leading)
        charged_slots = rng.sample(range(8), leading + pileup)
        neutrals = rng.randint(3, 8)
        neutral_slots = rng.sample(range(8, 16), neutrals)

        for index, slot in enumerate(charged_slots):
            if index < leading:
                eta, phi, scale = rng.choice(centres)
                regions[r][slot] = Candidate(
                    pt=clamp(int(rng.expovariate(1.0 / scale)) + 2, 1, 4000),
                    eta=clamp(eta + int(rng.gauss(0, 25)), -1024, 1023),
                    phi=clamp(phi + int(rng.gauss(0, 25)), region_phi(r, 0), region_phi(r, 179)),
                    charged=True, pileup=False, occupied=True)
            else:
                eta, phi, _ = rng.choice(centres)
                regions[r][slot] = Candidate(
                    pt=clamp(int(rng.expovariate(1.0 / 8.0)) + 1, 1, 400),
                    eta=clamp(eta + int(rng.gauss(0, 60)), -1024, 1023),
                    phi=clamp(phi + int(rng.gauss(0, 50)), region_phi(r, 0), region_phi(r, 179)),
                    charged=True, pileup=True, occupied=True)

        for slot in neutral_slots:
            eta, phi, scale = rng.choice(centres)
            near = rng.random() < 0.6
            spread = 30 if near else 90
            regions[r][slot] = Candidate(
                pt=clamp(int(rng.expovariate(1.0 / (scale if near else 10.0))) + 1, 1, 4000),
                eta=clamp(eta + int(rng.gauss(0, spread)), -1024, 1023),
                phi=clamp(phi + int(rng.gauss(0, spread)), region_phi(r, 0), region_phi(r, 179)),
                charged=False, pileup=False, occupied=True)
    return regions


def config_sensitive(regions, configs):
    """Every pair of configurations that differ in the fallback median gives a different MET word."""
    words = [model.event_met(regions, config, 0) for config in configs]
    for c in range(len(configs)):
        if c < 4 and words[c] == words[c + 4]:
            return False
    return len(set(words)) >= 5


def traffic_events(seed):
    rng = random.Random(seed)
    events = []
    tries = 0
    while len(events) < TRAFFIC_EVENTS:
        tries += 1
        regions = traffic_event(rng)
        if config_sensitive(regions, TRAFFIC_CONFIGS):
            number = (TRAFFIC_FIRST_NUMBER + len(events)) & 0xFF
            events.append((regions, number, f"traffic event {len(events)}"))
    return events, tries


# EDGE CASES
def edge_events():
    events = []

    # Empty event
    events.append((empty_event(), "every slot empty"))

    # Every slot full
    rng = random.Random(301)
    regions = empty_event()
    for r in range(8):
        for slot in range(16):
            regions[r][slot] = Candidate(
                pt=rng.randint(1, 300), eta=rng.randint(-120, 120), phi=region_phi(r, rng.randint(0, 179)),
                charged=slot < 8, pileup=slot < 8 and slot % 3 == 0, occupied=True)
    events.append((regions, "every slot full"))

    # Zero and largest pT
    regions = empty_event()
    regions[1][0] = Candidate(0, 10, region_phi(1, 90), True, False, True)
    regions[1][1] = Candidate(65535, 15, region_phi(1, 100), True, False, True)
    regions[1][8] = Candidate(0, 12, region_phi(1, 95), False, False, True)
    regions[1][9] = Candidate(65535, 40, region_phi(1, 70), False, False, True)
    regions[5][0] = Candidate(65535, 10, region_phi(5, 90), True, False, True)
    regions[5][1] = Candidate(1, 10, region_phi(5, 120), True, False, True)
    regions[5][2] = Candidate(0, 30, region_phi(5, 90), True, True, True)
    regions[5][8] = Candidate(65535, 20, region_phi(5, 95), False, False, True)
    regions[5][9] = Candidate(1, 40, region_phi(5, 140), False, False, True)
    events.append((regions, "zero and largest pT"))

    # Charged pileup counts per region: 0, 1, 1 with alpha 0, 2, 3, 8, and two equal alphas
    regions = empty_event()
    for r in range(8):
        base = region_phi(r, 90)
        regions[r][0] = Candidate(120, 0, base, True, False, True)
        regions[r][1] = Candidate(60, 30, base - 20, True, False, True)
        for slot in range(8, 14):
            regions[r][slot] = Candidate(40 + 13 * slot, 6 * (slot - 10), base + 7 * (slot - 11), False, False, True)
    pileup_plan = {0: [], 1: [(20, 5)], 2: [(600, 0)], 3: [(10, 10), (-15, 25)],
                   4: [(10, 10), (-15, 25), (30, -20)], 5: [(x, y) for x, y in
                                                          ((5, 5), (-5, 20), (25, -5), (-30, -30),
                                                           (40, 10), (0, -45))],
                   6: [(12, 12), (12, 12)], 7: [(12, 12), (12, 12), (12, 12)]}
    for r, offsets in pileup_plan.items():
        base = region_phi(r, 90)
        for index, (deta, dphi) in enumerate(offsets):
            regions[r][2 + index] = Candidate(9, deta, base + dphi, True, True, True)
    # Neutral at the same place as the equal pileup alphas, so its alpha equals the median
    regions[7][14] = Candidate(300, 12, region_phi(7, 90) + 12, False, False, True)
    events.append((regions, "no, one and several charged pileup candidates, equal alphas"))

    # Window bounds: one neighbour each at d = 520, 521, 522, 529, 530, 8402, 8405 and 8464.
    # No pair of integers gives d = 523 to 528 or 8403 to 8404, so these are the nearest reachable.
    regions = empty_event()
    pairs = [(6, 22), (11, 20), (9, 21), (0, 23), (-13, -19), (11, 91), (-22, 89), (92, 0)]
    for index, (deta, dphi) in enumerate(pairs):
        r = 2 + index // 4
        eta = -900 + 250 * (index % 4)
        phi = region_phi(r, 40 if dphi >= 0 else 140)
        regions[r][index % 4] = Candidate(200, eta, phi, True, False, True)
        regions[r][8 + index % 4] = Candidate(150, eta + deta, phi + dphi, False, False, True)
    # Neutral alone, alpha 0
    regions[6][8] = Candidate(500, 900, region_phi(6, 90), False, False, True)
    events.append((regions, "neighbours at the window bounds, neutral with alpha 0"))

    # Across the phi seam between regions 7 and 0
    regions = empty_event()
    regions[7][0] = Candidate(300, 50, 715, True, False, True)
    regions[0][8] = Candidate(180, 70, -705, False, False, True)
    regions[0][0] = Candidate(250, 250, -718, True, False, True)
    regions[7][8] = Candidate(220, 230, 700, False, False, True)
    regions[7][1] = Candidate(40, 280, 710, True, True, True)
    regions[0][1] = Candidate(260, -300, -720, True, False, True)
    regions[7][9] = Candidate(90, -275, 719, False, False, True)
    regions[3][0] = Candidate(100, -1024, region_phi(3, 10), True, False, True)
    regions[3][8] = Candidate(100, 1023, region_phi(3, 10), False, False, True)
    events.append((regions, "neighbours across the phi seam, eta at both ends"))

    # Smallest and largest nonzero alpha
    regions = empty_event()
    regions[4][0] = Candidate(1, 0, region_phi(4, 30), True, False, True)
    regions[4][8] = Candidate(50, 11, region_phi(4, 30) + 91, False, False, True)
    for r in (0, 1, 2):
        for slot in range(8):
            regions[r][slot] = Candidate(65535, 0, region_phi(1, 100), True, False, True)
    regions[1][8] = Candidate(1000, 0, region_phi(1, 100) + 23, False, False, True)
    events.append((regions, "smallest and largest nonzero alpha"))

    # Weight table indices near the top, through neutrals each with one neighbour of its own
    events.append((weight_index_event(list(range(200, 256))), "weight table indices 200 to 255"))

    # Random fill in every slot type including unoccupied slots with stale fields
    rng = random.Random(307)
    regions = empty_event()
    for r in range(8):
        for slot in range(16):
            occupied = rng.random() < 0.6
            regions[r][slot] = Candidate(
                pt=rng.randint(0, 2000), eta=rng.randint(-150, 150), phi=region_phi(r, rng.randint(0, 179)),
                charged=slot < 8, pileup=slot < 8 and rng.random() < 0.3, occupied=occupied)
    events.append((regions, "unoccupied slots with nonzero fields"))

    # The middle of the weight table, where random traffic leaves indices unused
    events.append((weight_index_event(list(range(136, 200))), "weight table indices 136 to 199"))
    return events


def reachable_distances():
    """Distances in the window with one (deta, dphi) that gives each, both below the lane clip."""
    found = {}
    for deta in range(0, 92):
        for dphi in range(deta, 92):
            d = deta * deta + dphi * dphi
            if model.WINDOW_MIN <= d <= model.WINDOW_MAX and d not in found:
                found[d] = (deta, dphi)
    return found


def weight_index_event(targets):
    """Neutrals whose fallback chi-square index takes each target value under the default configuration.

    Every neutral sits near its own leading-vertex neighbour, at least 139 eta units from every other one, so its
    alpha is log2 of one term, and regions hold no pileup, so the fallback median and RMS apply.
    """
    distances = reachable_distances()
    median, rms_eff = DEFAULT.median, max(DEFAULT.rms, DEFAULT.floor, 1)
    choices = {}
    for pt in range(1, 65536, 7):
        for d, offset in distances.items():
            alpha = model.alpha_of_sum(model.alpha_term(pt, d))
            deviation = alpha - median
            if deviation > 0:
                index = min(255, (16 * deviation * deviation) // (rms_eff * rms_eff))
                if index in targets and index not in choices:
                    choices[index] = (pt, offset)
        if len(choices) == len(targets):
            break
    assert len(choices) == len(targets), sorted(set(targets) - set(choices))

    regions = empty_event()
    for n, index in enumerate(sorted(choices)):
        r, pair = n // 8, n % 8
        pt, (deta, dphi) = choices[index]
        eta = -900 + 230 * pair
        phi = region_phi(r, 40)
        regions[r][pair] = Candidate(pt, eta, phi, True, False, True)
        regions[r][8 + pair] = Candidate(100, eta + deta, phi + dphi, False, False, True)
    return regions


def check_edges(events):
    """Stop if an edge case no longer shows what its title claims."""
    by_title = {title: regions for regions, title in events}

    regions = by_title["neighbours at the window bounds, neutral with alpha 0"]
    alpha_table = model.alphas(regions)
    bounds = []
    for index in range(8):
        r = 2 + index // 4
        probe = regions[r][8 + index % 4]
        neighbour = regions[r][index % 4]
        bounds.append((model.distance(neighbour, probe), alpha_table[r][8 + index % 4] != 0))
    assert bounds == [(520, False), (521, False), (522, False), (529, True), (530, True), (8402, True),
                      (8405, False), (8464, False)], bounds
    assert alpha_table[6][8] == 0

    regions = by_title["neighbours across the phi seam, eta at both ends"]
    alpha_table = model.alphas(regions)
    assert alpha_table[0][8] and alpha_table[7][8] and alpha_table[7][1] and alpha_table[7][9], alpha_table
    assert alpha_table[3][8] == 0

    regions = by_title["no, one and several charged pileup candidates, equal alphas"]
    alpha_table = model.alphas(regions)
    counts = [sum(1 for slot in range(8) if model.is_charged_pileup(regions[r][slot], slot, alpha_table[r][slot]))
              for r in range(8)]
    assert counts == [0, 1, 0, 2, 3, 6, 2, 3], counts
    assert alpha_table[6][2] == alpha_table[6][3] and alpha_table[7][2] == alpha_table[7][14]
    median, rms_eff = model.region_stats(alpha_table[7], regions[7], DEFAULT)
    assert median == alpha_table[7][14] and rms_eff == DEFAULT.floor

    for low, high in ((200, 255), (136, 199)):
        regions = by_title[f"weight table indices {low} to {high}"]
        alpha_table = model.alphas(regions)
        indices = set()
        for r in range(8):
            median, rms_eff = model.region_stats(alpha_table[r], regions[r], DEFAULT)
            for slot in range(8, 16):
                if regions[r][slot].occupied:
                    indices.add(model.weight_index(alpha_table[r][slot], median, rms_eff))
        assert indices == set(range(low, high + 1)), sorted(set(range(low, high + 1)) - indices)

    regions = by_title["smallest and largest nonzero alpha"]
    alpha_table = model.alphas(regions)
    assert alpha_table[4][8] < 3 * 1024 and alpha_table[1][8] > 43 * 1024, (alpha_table[4][8], alpha_table[1][8])


EDGE_CONFIGS = [DEFAULT, Config(0x5000, 0x0000, 0x0000), Config(0x0000, 0x0100, 0x0000)]


# SATURATION
def saturation_events():
    events = []

    regions = empty_event()
    for r in range(8):
        for slot in range(8):
            regions[r][slot] = Candidate(65535, 20 * slot, 0, True, False, True)
    events.append((regions, "every sum saturated, magnitude clipped"))

    regions = empty_event()
    for r in range(4):
        for slot in range(8):
            regions[r][slot] = Candidate(65535, 20 * slot, 0, True, False, True)
    for slot in range(8):
        regions[4][slot] = Candidate(64286, 20 * slot, -720, True, False, True)
    events.append((regions, "sum saturates then returns below the clip"))

    regions = empty_event()
    for r in range(8):
        for slot in range(8):
            regions[r][slot] = Candidate(65535, 20 * slot, 360, True, False, True)
    for r in range(8):
        for slot in range(8, 16):
            regions[r][slot] = Candidate(65535, 20 * slot, -720, False, False, True)
    events.append((regions, "negative saturation in y, neutrals at full pT"))

    regions = empty_event()
    regions[2][0] = Candidate(40000, 0, 0, True, False, True)
    regions[2][1] = Candidate(40000, 300, 0, True, False, True)
    events.append((regions, "magnitude clipped without a saturated sum"))

    regions = empty_event()
    regions[6][0] = Candidate(32000, 0, 0, True, False, True)
    regions[6][1] = Candidate(33000, 300, 0, True, False, True)
    events.append((regions, "magnitude just below the clip"))

    regions = empty_event()
    for r in range(8):
        regions[r][0] = Candidate(65535, 0, region_phi(r, 0), True, False, True)
    events.append((regions, "balanced event at full pT"))

    events += order_events()
    return events


def swapped(regions, r, mask):
    """The event with slot s of region r moved to slot s ^ mask, which only changes the order of the sums."""
    moved = [list(region) for region in regions]
    moved[r] = [regions[r][slot ^ mask] for slot in range(16)]
    return moved


def order_events():
    """Events whose MET word changes when region r's charged slots are summed in another order, for r = 1 to 6.

    Region 0 fills Sx to 524280 with full-pT candidates at phi 0. Region r mixes candidates at phi 0 and -720, so
    Sx clips at a point that depends on the order, and region r + 1 brings Sx back below the magnitude clip so that
    the difference shows. Exchanging slots s and s ^ 1, s ^ 2 or s ^ 4 inside region r must change the word. The
    order inside regions 0 and 7 cannot show: eight full-pT candidates stay below the clip, and after region 7 no
    region is left to undo a clipped magnitude.
    """
    rng = random.Random(401)
    events = []
    for target in range(1, 7):
        for _ in range(20000):
            regions = empty_event()
            for slot in range(8):
                regions[0][slot] = Candidate(65535, 20 * slot, 0, True, False, True)
                regions[target][slot] = Candidate(rng.choice((65535, rng.randint(20000, 65535))), 20 * slot,
                                                  rng.choice((0, -720)), True, False, True)
            sum_x = model.met_sums(regions, DEFAULT)[0]
            if not 60000 < sum_x <= 524287:
                continue
            remaining = sum_x - rng.randint(0, 30000)
            for slot in range(8):
                share = min(65535, remaining)
                if share > 0:
                    regions[target + 1][slot] = Candidate(share, 20 * slot, -720, True, False, True)
                    remaining -= share
            word = model.event_met(regions, DEFAULT, 0)
            if word & 0xFFFF == 0xFFFF:
                continue
            if all(model.event_met(swapped(regions, target, mask), DEFAULT, 0) != word for mask in (1, 2, 4)):
                break
        else:
            raise AssertionError(f"no order-sensitive event found for region {target}")
        events.append((regions, f"summing order inside region {target}"))
    return events


# OUTPUT
def met_words(regions, configs, number):
    return [model.event_met(regions, config, number) for config in configs]


def write_file(path, events, configs, notes):
    assert len(configs) <= MAX_CONFIGS and len(events) <= MAX_EVENTS
    lines = [f"// generated by model/gen_cases.py from model/sawfly_model.py; do not edit",
             f"// {notes}"]
    header = [0] * HEADER_WORDS
    header[0] = len(events)
    header[1] = len(configs)
    for c, config in enumerate(configs):
        header[8 + c] = (config.floor << 32) | (config.rms << 16) | config.median
    lines.append("@0")
    lines += [f"{word:016x}" for word in header]

    for e, (regions, number, title) in enumerate(events):
        links = model.link_words(regions, number)
        expected = met_words(regions, configs, number)
        saturated = sum((word >> 27) & 1 for word in expected)
        lines.append(f"// event {e}, number {number}: {title} ({saturated} of {len(expected)} saturated)")
        for k in range(4):
            lines += [f"{word:016x}" for word in links[k]]
        expected += [0] * (EVENT_WORDS - 128 - len(expected))
        lines += [f"{word:016x}" for word in expected]
    text = "\n".join(lines) + "\n"
    return path, text


def build_files():
    files = []

    events, tries = traffic_events(seed=2024)
    files.append(write_file(CASES / "traffic.hex", events, TRAFFIC_CONFIGS,
                            f"{len(events)} events from seed 2024 ({tries} drawn), configurations indexed "
                            f"median*4 + rms*2 + floor"))

    edges = edge_events()
    check_edges(edges)
    numbered = [(regions, 0x40 + e, title) for e, (regions, title) in enumerate(edges)]
    files.append(write_file(CASES / "edges.hex", numbered, EDGE_CONFIGS,
                            "edge cases, configurations: default, rms and floor 0, median 0"))

    numbered = [(regions, 0x80 + e, title) for e, (regions, title) in enumerate(saturation_events())]
    files.append(write_file(CASES / "saturation.hex", numbered, [DEFAULT], "saturation cases, default configuration"))
    return files


def summary(events, configs):
    rows = []
    for e, (regions, number, title) in enumerate(events):
        words = met_words(regions, configs, number)
        alpha_table = model.alphas(regions)
        nonzero = sum(1 for row in alpha_table for a in row if a)
        rows.append(f"  {e:2d} 0x{number:02X} distinct {len(set(words))}/{len(words)} nonzero alphas {nonzero:3d} "
                    f"met0 0x{words[0]:08X}  {title}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the testbench event files from the reference model")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    parser.add_argument("--summary", action="store_true", help="print each event's MET words")
    arguments = parser.parse_args()

    stale = []
    for path, text in build_files():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")

    if arguments.summary:
        events, _ = traffic_events(seed=2024)
        print("traffic.hex")
        print("\n".join(summary(events, TRAFFIC_CONFIGS)))
        print("edges.hex")
        edges = [(regions, 0x40 + e, title) for e, (regions, title) in enumerate(edge_events())]
        print("\n".join(summary(edges, EDGE_CONFIGS)))
        print("saturation.hex")
        saturated = [(regions, 0x80 + e, title) for e, (regions, title) in enumerate(saturation_events())]
        print("\n".join(summary(saturated, [DEFAULT])))

    if stale:
        for path in stale:
            print(f"{path.relative_to(ROOT)} differs from model/gen_cases.py output", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
