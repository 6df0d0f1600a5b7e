#!/usr/bin/env python3
import argparse
import math
from dataclasses import dataclass

PT_MAX = 65535
ETA_MIN = -1024
ETA_MAX = 1023
PHI_MIN = -720
PHI_MAX = 719

WINDOW_MIN = 526
WINDOW_MAX = 8403
ALPHA_OFFSET = 16384

SUM_MIN = -524288
SUM_MAX = 524287
MAGNITUDE_MAX = 65535

ANGLE_PI = 184320
ANGLE_HALF_PI = 92160
INVERSE_GAIN = 9949

# TABLES
LOG_CORRECTION = [math.floor(1024 * (math.log2(1 + (i + 0.5) / 64) - (i + 0.5) / 64) + 0.5) for i in range(64)]
EXP_CORRECTION = [math.floor(1024 * (1 + (i + 0.5) / 64 - 2 ** ((i + 0.5) / 64)) + 0.5) for i in range(64)]
ATAN = [math.floor(math.atan(2.0 ** -i) * ANGLE_PI / math.pi + 0.5) for i in range(12)]
WEIGHT = [math.floor(256 * math.erf(math.sqrt(i / 16 / 2)) + 0.5) for i in range(256)]


@dataclass
class Candidate:
    pt: int = 0
    eta: int = 0
    phi: int = 0
    charged: bool = False
    pileup: bool = False
    occupied: bool = False


@dataclass
class Config:
    median: int = 0x5000
    rms: int = 0x0800
    floor: int = 0x0100


def check_candidate(candidate):
    if not 0 <= candidate.pt <= PT_MAX:
        raise ValueError(f"pt {candidate.pt} outside 0..{PT_MAX}")
    if not ETA_MIN <= candidate.eta <= ETA_MAX:
        raise ValueError(f"eta {candidate.eta} outside {ETA_MIN}..{ETA_MAX}")
    if not PHI_MIN <= candidate.phi <= PHI_MAX:
        raise ValueError(f"phi {candidate.phi} outside {PHI_MIN}..{PHI_MAX}")


def check_regions(regions):
    if len(regions) != 8 or any(len(region) != 16 for region in regions):
        raise ValueError("regions must be 8 lists of 16 candidates")
    for region in regions:
        for candidate in region:
            check_candidate(candidate)


# LOGARITHM AND ANTILOG
def log2_fixed(x):
    """LOG2 of the specification, unsigned 5.10 or 6.10. Zero maps to 0."""
    if x < 0:
        raise ValueError("log2_fixed of a negative value")
    if x == 0:
        return 0
    e = x.bit_length() - 1
    f = ((x << 10) >> e) & 1023
    return 1024 * e + f + LOG_CORRECTION[f >> 4]


def exp2_fixed(t):
    """EXP2 of the specification for an unsigned 6.10 argument."""
    if not 0 <= t < 65536:
        raise ValueError(f"exp2_fixed argument {t} outside 0..65535")
    ti = t >> 10
    tf = t & 1023
    return ((1024 + tf - EXP_CORRECTION[tf >> 4]) << ti) >> 10


def isqrt(n):
    return math.isqrt(n)


# LINK AND BANK WORDS
def link_word(candidate, first=False, event_number=0):
    word = candidate.pt & 0xFFFF
    word |= (candidate.eta & 0x7FF) << 16
    word |= (candidate.phi & 0x7FF) << 27
    word |= int(bool(candidate.charged)) << 38
    word |= int(bool(candidate.pileup)) << 39
    word |= int(bool(candidate.occupied)) << 40
    if first:
        word |= 1 << 41
        word |= (event_number & 0xFF) << 42
    return word


def link_words(regions, event_number):
    """Four lists of 32 link words, link k carrying regions 2k and 2k+1."""
    check_regions(regions)
    links = []
    for k in range(4):
        words = []
        for w in range(32):
            candidate = regions[2 * k + w // 16][w % 16]
            words.append(link_word(candidate, first=(w == 0), event_number=event_number))
        links.append(words)
    return links


def bank_word(word):
    """Bank word for a link word: bits 40:0 and log2 pT in bits 55:41."""
    return (word & ((1 << 41) - 1)) | (log2_fixed(word & 0xFFFF) << 41)


# ALPHA
def delta_phi(phi_n, phi_p):
    return ((phi_n - phi_p + 720) % 1440) - 720


def distance(neighbour, probe):
    deta = neighbour.eta - probe.eta
    dphi = delta_phi(neighbour.phi, probe.phi)
    return deta * deta + dphi * dphi


def in_window(d):
    return WINDOW_MIN <= d <= WINDOW_MAX


def is_neighbour(candidate, slot):
    return slot < 8 and candidate.occupied and candidate.charged and not candidate.pileup and candidate.pt > 0


def alpha_term(neighbour_pt, d):
    t = 2 * log2_fixed(neighbour_pt) - log2_fixed(d) + ALPHA_OFFSET
    return exp2_fixed(t)


def window(regions, r):
    """Window of region r in broadcast order: charged slots of r-1, r, r+1."""
    entries = []
    for region in ((r - 1) % 8, r, (r + 1) % 8):
        for slot in range(8):
            entries.append((regions[region][slot], slot))
    return entries


def probe_sum(probe, entries):
    total = 0
    for neighbour, slot in entries:
        if not is_neighbour(neighbour, slot):
            continue
        d = distance(neighbour, probe)
        if in_window(d):
            total += alpha_term(neighbour.pt, d)
    return total


def alpha_of_sum(total):
    return log2_fixed(total) if total > 0 else 0


def effective_regions(regions):
    """The regions as ingest writes them: a candidate whose charged flag disagrees with its slot is unoccupied."""
    check_regions(regions)
    result = []
    for region in regions:
        row = []
        for slot, candidate in enumerate(region):
            if candidate.occupied and bool(candidate.charged) != (slot < 8):
                candidate = Candidate(candidate.pt, candidate.eta, candidate.phi, candidate.charged, candidate.pileup, False)
            row.append(candidate)
        result.append(row)
    return result


def alphas(regions):
    """Alpha of every slot, 8 lists of 16. Unoccupied probes give 0."""
    regions = effective_regions(regions)
    result = []
    for r in range(8):
        entries = window(regions, r)
        row = []
        for probe in regions[r]:
            row.append(alpha_of_sum(probe_sum(probe, entries)) if probe.occupied else 0)
        result.append(row)
    return result


# REGION STATISTICS
def is_charged_pileup(candidate, slot, alpha):
    # Only the charged slots count, so a region has at most eight values and
    # its statistics are complete after its charged sub-pass.
    return slot < 8 and candidate.occupied and candidate.charged and candidate.pileup and alpha != 0


def region_stats(alpha_list_of_region, candidates_of_region, config):
    """(median, rms_eff) of one region."""
    values = [alpha for slot, (candidate, alpha) in enumerate(zip(candidates_of_region, alpha_list_of_region))
              if is_charged_pileup(candidate, slot, alpha)]
    n = len(values)
    if n < 2:
        median = config.median
        rms = config.rms
    else:
        ordered = sorted(values)
        if n % 2:
            median = ordered[(n - 1) // 2]
        else:
            median = (ordered[n // 2 - 1] + ordered[n // 2] + 1) >> 1
        spread = sum((v - median) ** 2 for v in values)
        variance = (spread + (n >> 1)) // n
        rms = isqrt(variance)
    return median, max(rms, config.floor, 1)


# WEIGHT
def weight_index(alpha, median, rms_eff):
    deviation = alpha - median
    return min(255, (16 * deviation * deviation) // (rms_eff * rms_eff))


def weight_of(candidate, alpha, median, rms_eff):
    if not candidate.occupied:
        return 0
    if candidate.charged:
        return 0 if candidate.pileup else 256
    if alpha == 0 or alpha - median <= 0:
        return 0
    return WEIGHT[weight_index(alpha, median, rms_eff)]


def weighted_pt(pt, w):
    return (pt * w + 128) >> 8


# CORDIC
def cordic_rotate(wpt, phi):
    """Projection (px, py) of wpt at angle phi."""
    x = wpt << 2
    y = 0
    z = phi << 8
    if z > ANGLE_HALF_PI:
        x = -x
        z -= ANGLE_PI
    if z < -ANGLE_HALF_PI:
        x = -x
        z += ANGLE_PI
    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    px = (x * INVERSE_GAIN + 32768) >> 16
    py = (y * INVERSE_GAIN + 32768) >> 16
    return px, py


def cordic_vector(X, Y):
    """(magnitude, clipped, angle) of the vector X, Y."""
    if X == 0 and Y == 0:
        return 0, False, 0
    x = X
    y = Y
    z = 0
    if X < 0:
        x = -X
        y = -Y
        z = ANGLE_PI if Y >= 0 else -ANGLE_PI
    for i in range(12):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    full = (x * INVERSE_GAIN + 8192) >> 14
    magnitude = min(MAGNITUDE_MAX, full)
    return magnitude, full > MAGNITUDE_MAX, wrap_angle((z + 128) >> 8)


def wrap_angle(angle):
    # Below about 450 counts the unscaled vectoring pass can end a little past
    # pi (up to 759), so every angle from 720 up is wrapped, not only 720.
    if angle >= 720:
        angle -= 1440
    if angle < -720:
        angle += 1440
    return angle


# MET
def saturating_add(total, value):
    exact = total + value
    clipped = min(SUM_MAX, max(SUM_MIN, exact))
    return clipped, clipped != exact


def event_weights(regions, config):
    """Weight of every slot, 8 lists of 16, with the alphas used."""
    regions = effective_regions(regions)
    alpha_table = alphas(regions)
    weights = []
    for r in range(8):
        median, rms_eff = region_stats(alpha_table[r], regions[r], config)
        weights.append([weight_of(candidate, alpha, median, rms_eff)
                        for candidate, alpha in zip(regions[r], alpha_table[r])])
    return weights, alpha_table


def met_sums(regions, config):
    """(Sx, Sy, saturated) summed in region then slot order."""
    regions = effective_regions(regions)
    weights, _ = event_weights(regions, config)
    sum_x = 0
    sum_y = 0
    saturated = False
    for r in range(8):
        for slot in range(16):
            candidate = regions[r][slot]
            px, py = cordic_rotate(weighted_pt(candidate.pt, weights[r][slot]), candidate.phi)
            sum_x, clipped_x = saturating_add(sum_x, px)
            sum_y, clipped_y = saturating_add(sum_y, py)
            saturated = saturated or clipped_x or clipped_y
    return sum_x, sum_y, saturated


def met_word(magnitude, angle, saturated, event_number):
    return (magnitude & 0xFFFF) | ((angle & 0x7FF) << 16) | (int(saturated) << 27) | ((event_number & 0xF) << 28)


def event_met(regions, config, event_number):
    """32-bit MET word of one event."""
    sum_x, sum_y, saturated = met_sums(regions, config)
    magnitude, clipped, angle = cordic_vector(-sum_x, -sum_y)
    return met_word(magnitude, angle, saturated or clipped, event_number)


def unpack_met(word):
    angle = (word >> 16) & 0x7FF
    if angle >= 1024:
        angle -= 2048
    return {"magnitude": word & 0xFFFF, "angle": angle, "saturated": (word >> 27) & 1, "event": word >> 28}


# SELF TEST
def empty_event():
    return [[Candidate() for _ in range(16)] for _ in range(8)]


def selftest():
    print("LOG_CORRECTION", LOG_CORRECTION[:8], "... max", max(LOG_CORRECTION))
    print("EXP_CORRECTION", EXP_CORRECTION[:8], "... max", max(EXP_CORRECTION))
    print("ATAN", ATAN)
    print("WEIGHT[0:8]", WEIGHT[:8], "WEIGHT[255]", WEIGHT[255])
    for x in (1, 2, 3, 1000, 65535, (1 << 44) - 1):
        print(f"log2_fixed({x}) = {log2_fixed(x)} ({log2_fixed(x) / 1024:.4f})")
    for t in (3072, 16384, 39900):
        print(f"exp2_fixed({t}) = {exp2_fixed(t)} (float {2 ** (t / 1024 - 10) * 1024:.1f})")
    print("cordic_rotate(1000, 180) =", cordic_rotate(1000, 180))
    print("cordic_vector(3000, -4000) =", cordic_vector(3000, -4000))

    regions = empty_event()
    regions[0][0] = Candidate(400, 0, 10, True, False, True)
    regions[0][1] = Candidate(80, 5, 40, True, True, True)
    regions[0][2] = Candidate(60, -8, -20, True, True, True)
    regions[0][3] = Candidate(90, 20, 70, True, True, True)
    regions[0][8] = Candidate(200, 3, 35, False, False, True)
    alpha_table = alphas(regions)
    print("alphas of region 0 =", alpha_table[0])
    print("median and rms_eff of region 0 =", region_stats(alpha_table[0], regions[0], Config()))
    print("sums =", met_sums(regions, Config()))
    word = event_met(regions, Config(), 5)
    print(f"event_met = 0x{word:08X}", unpack_met(word))


def main():
    parser = argparse.ArgumentParser(description="Sawfly-MET reference model")
    parser.add_argument("--selftest", action="store_true", help="print worked values")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
