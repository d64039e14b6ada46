#!/usr/bin/env python3
"""Reference model of Pielinen-SRSA: input framing and the per-user function."""

import argparse
import itertools
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

PORTS = 4
BEAMS = 32
SUBBANDS = 64
SLOTS = 4
SAMPLES_PER_BEAT = 4
BEATS_PER_BEAM = SUBBANDS // SAMPLES_PER_BEAT
BEATS_PER_PORT = BEAMS * BEATS_PER_BEAM
BEATS_PER_USER = PORTS * BEATS_PER_PORT
PAIR_SHIFT = 18
CODES = range(1, 5 ** PORTS)
PORT_PAIRS = [(p, q) for p in range(PORTS) for q in range(p + 1, PORTS)]
DEFAULT_THRESH = 8
DEFAULT_SPREAD = 2


# Beat packing

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_beat(tdata):
    samples = []
    for k in range(SAMPLES_PER_BEAT):
        word = tdata >> (32 * k)
        samples.append((to_signed16(word), to_signed16(word >> 16)))
    return samples


def pack_beat(samples):
    tdata = 0
    for k, (i, q) in enumerate(samples):
        if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
            raise ValueError(f"sample out of 16-bit range: {(i, q)}")
        tdata |= (i & 0xFFFF) << (32 * k)
        tdata |= (q & 0xFFFF) << (32 * k + 16)
    return tdata


def user_spectra(user_tdata):
    """X[p][b][n] = (I, Q) from the 2,048 tdata words of one user."""
    spectra = [[[None] * SUBBANDS for _ in range(BEAMS)] for _ in range(PORTS)]
    for index, tdata in enumerate(user_tdata):
        port, rest = divmod(index, BEATS_PER_PORT)
        beam, group = divmod(rest, BEATS_PER_BEAM)
        for k, sample in enumerate(unpack_beat(tdata)):
            spectra[port][beam][SAMPLES_PER_BEAT * group + k] = sample
    return spectra


def user_tdata(spectra):
    """The 2,048 tdata words of one user, in stream order."""
    words = []
    for port in range(PORTS):
        for beam in range(BEAMS):
            spectrum = spectra[port][beam]
            for group in range(BEATS_PER_BEAM):
                first = SAMPLES_PER_BEAT * group
                words.append(pack_beat(spectrum[first:first + SAMPLES_PER_BEAT]))
    return words


# Powers

def beam_power(spectrum):
    return sum(i * i + q * q for i, q in spectrum)


def beam_powers(spectra):
    return [[beam_power(spectra[p][b]) for b in range(BEAMS)] for p in range(PORTS)]


# Candidates

def candidates(port_powers):
    """The four strongest beams of a port, strongest first.

    Written as the hardware list works: beams arrive in index order, an empty
    entry takes any beam and a valid entry is displaced only by a strictly
    greater power. This equals a stable sort by descending power.
    """
    entries = []
    for beam, power in enumerate(port_powers):
        for position in range(SLOTS):
            if position == len(entries) or power > entries[position][0]:
                entries.insert(position, (power, beam))
                del entries[SLOTS:]
                break
    return [beam for _, beam in entries]


# Correlations

def correlation(x, y):
    """(Cr, Ci) of sum over n of x[n] * conj(y[n])."""
    real = 0
    imag = 0
    for (ip, qp), (iq, qq) in zip(x, y):
        real += ip * iq + qp * qq
        imag += qp * iq - ip * qq
    return real, imag


def correlations(spectra, cand):
    table = {}
    for p, q in PORT_PAIRS:
        for i in range(SLOTS):
            for j in range(SLOTS):
                x = spectra[p][cand[p][i]]
                y = spectra[q][cand[q][j]]
                table[(p, q, i, j)] = correlation(x, y)
    return table


# Pair test

def pair_test(power_p, power_q, cr, ci, thresh):
    # Python's >> on a negative int rounds toward minus infinity, as specified
    pp = power_p >> PAIR_SHIFT
    pq = power_q >> PAIR_SHIFT
    crs = cr >> PAIR_SHIFT
    cis = ci >> PAIR_SHIFT
    return 16 * (crs * crs + cis * cis) <= thresh * pp * pq


def compatibility(cand_power, corr, thresh):
    table = {}
    for (p, q, i, j), (cr, ci) in corr.items():
        table[(p, q, i, j)] = pair_test(cand_power[p][i], cand_power[q][j], cr, ci, thresh)
    return table


# Pairing search

def combination(code):
    """x[p] for each port: 0 for not chosen, else candidate slot + 1."""
    return [(code // 5 ** p) % 5 for p in range(PORTS)]


def chosen_slots(code):
    return [(p, x - 1) for p, x in enumerate(combination(code)) if x]


def combination_beams_distinct(code, cand):
    beams = [cand[p][i] for p, i in chosen_slots(code)]
    return len(set(beams)) == len(beams)


def combination_valid(code, cand, compatible):
    if not combination_beams_distinct(code, cand):
        return False
    for (p, i), (q, j) in itertools.combinations(chosen_slots(code), 2):
        if not compatible[(p, q, i, j)]:
            return False
    return True


def spread_test(powers, spread):
    strongest = max(powers)
    return all(power * 2 ** spread >= strongest for power in powers)


@dataclass
class SearchResult:
    rank: int
    code: int
    total: int
    port_mask: int
    slot: list
    beam: list
    best: dict = field(default_factory=dict)
    limited: bool = False


def pairing_search(cand, cand_power, compatible, spread):
    best = {}
    for code in CODES:
        if not combination_valid(code, cand, compatible):
            continue
        chosen = chosen_slots(code)
        rank = len(chosen)
        total = sum(cand_power[p][i] for p, i in chosen)
        if rank not in best or total > best[rank][0]:
            best[rank] = (total, code)

    for rank in range(PORTS, 0, -1):
        if rank not in best:
            continue
        total, code = best[rank]
        chosen = chosen_slots(code)
        if not spread_test([cand_power[p][i] for p, i in chosen], spread):
            continue
        slot = [0] * PORTS
        beam = [0] * PORTS
        mask = 0
        for p, i in chosen:
            slot[p] = i
            beam[p] = cand[p][i]
            mask |= 1 << p
        limited = any(higher in best for higher in range(rank + 1, PORTS + 1))
        return SearchResult(rank, code, total, mask, slot, beam, best, limited)
    raise AssertionError("rank 1 always passes, so the search cannot come out empty")


# Report

def report_beats(result, thresh, spread, seq):
    beat0 = result.rank
    beat0 |= result.port_mask << 4
    for p in range(PORTS):
        beat0 |= result.beam[p] << (8 * p + 8)
        beat0 |= result.slot[p] << (8 * p + 13)
    beat0 |= thresh << 40
    beat0 |= spread << 44
    beat0 |= int(result.limited) << 47
    beat0 |= (seq & 0xFFFF) << 48
    beat1 = result.total
    return beat0, beat1


def decode_report(beat0, beat1):
    return {
        "rank": beat0 & 0x7,
        "mask": (beat0 >> 4) & 0xF,
        "beam": [(beat0 >> (8 * p + 8)) & 0x1F for p in range(PORTS)],
        "slot": [(beat0 >> (8 * p + 13)) & 0x3 for p in range(PORTS)],
        "thresh": (beat0 >> 40) & 0xF,
        "spread": (beat0 >> 44) & 0x7,
        "limited": (beat0 >> 47) & 0x1,
        "seq": (beat0 >> 48) & 0xFFFF,
        "total": beat1 & ((1 << 40) - 1),
    }


# One user

@dataclass
class UserResult:
    seq: int
    powers: list
    cand: list
    cand_power: list
    corr: dict
    compatible: dict
    search: SearchResult
    beat0: int
    beat1: int


def evaluate_user(tdata_words, thresh, spread, seq=0):
    spectra = user_spectra(tdata_words)
    powers = beam_powers(spectra)
    cand = [candidates(powers[p]) for p in range(PORTS)]
    cand_power = [[powers[p][b] for b in cand[p]] for p in range(PORTS)]
    corr = correlations(spectra, cand)
    compatible = compatibility(cand_power, corr, thresh)
    search = pairing_search(cand, cand_power, compatible, spread)
    beat0, beat1 = report_beats(search, thresh, spread, seq)
    return UserResult(seq, powers, cand, cand_power, corr, compatible, search, beat0, beat1)


# Stream framing

@dataclass
class StreamResult:
    reports: list
    dropped: int
    started: int
    users: list


def process_stream(beats, thresh=DEFAULT_THRESH, spread=DEFAULT_SPREAD):
    """Apply the framing rules to beats (tdata, tlast, tuser) in the order taken."""
    reports = []
    users = []
    dropped = 0
    started = 0
    stored = None
    seq = 0

    for tdata, tlast, tuser in beats:
        # New user, dropping the one in progress
        if tuser:
            if stored is not None:
                dropped += 1
            stored = []
            seq = started & 0xFFFF
            started += 1
        elif stored is None:
            continue

        # A tuser beat falls through to this check too, so tuser with tlast
        # starts a user and drops it at once.
        at_port_end = len(stored) % BEATS_PER_PORT == BEATS_PER_PORT - 1
        if bool(tlast) != at_port_end:
            dropped += 1
            stored = None
            continue

        stored.append(tdata)
        if len(stored) == BEATS_PER_USER:
            user = evaluate_user(stored, thresh, spread, seq)
            users.append(user)
            reports.append((user.beat0, user.beat1))
            stored = None

    return StreamResult(reports, dropped & 0xFFFFFFFF, started, users)


def user_stream(tdata_words):
    """Beats of one well-framed user."""
    beats = []
    for index, tdata in enumerate(tdata_words):
        tlast = int(index % BEATS_PER_PORT == BEATS_PER_PORT - 1)
        tuser = int(index == 0)
        beats.append((tdata, tlast, tuser))
    return beats


# Case files

def read_case(stem):
    """Beats and configuration of tests/cases/NAME.beats and NAME.info."""
    beats = []
    for line in Path(f"{stem}.beats").read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            word = int(line, 16)
            beats.append((word & ((1 << 128) - 1), (word >> 128) & 1, (word >> 129) & 1))
    info = [int(line, 16) for line in Path(f"{stem}.info").read_text().split()]
    config = info[2]
    return beats, config & 0xF, (config >> 4) & 0x7


# Self-test

def uniform_user(value):
    sample = (value, value)
    return [[[sample] * SUBBANDS for _ in range(BEAMS)] for _ in range(PORTS)]


def spread_ladder_user(amplitudes):
    """Beam 5 + p of port p holds I = Q = amplitude in subband p alone, so no two ports correlate."""
    spectra = uniform_user(0)
    for port, amplitude in enumerate(amplitudes):
        spectrum = [(0, 0)] * SUBBANDS
        spectrum[port] = (amplitude, amplitude)
        spectra[port][5 + port] = spectrum
    return spectra


def search_by_sorting(cand, cand_power, compatible, spread):
    higher_valid = False
    for rank in range(PORTS, 0, -1):
        options = []
        for ports in itertools.combinations(range(PORTS), rank):
            for slots in itertools.product(range(SLOTS), repeat=rank):
                chosen = list(zip(ports, slots))
                if len({cand[p][i] for p, i in chosen}) < rank:
                    continue
                if not all(compatible[(p, q, i, j)] for (p, i), (q, j) in itertools.combinations(chosen, 2)):
                    continue
                total = sum(cand_power[p][i] for p, i in chosen)
                code = sum((i + 1) * 5 ** p for p, i in chosen)
                options.append((-total, code, [cand_power[p][i] for p, i in chosen]))
        if options:
            _, code, powers = min(options)
            if spread_test(powers, spread):
                return rank, code, higher_valid
            higher_valid = True
    return None


def check(condition, message):
    if not condition:
        raise AssertionError(message)
    print(f"ok   {message}")


def self_test():
    # Candidates
    powers = [0] * BEAMS
    powers[1] = 5
    check(candidates(powers) == [1, 0, 2, 3], "beam 1 at power 5 gives candidates 1, 0, 2, 3")
    generator = random.Random(1)
    mismatches = 0
    for _ in range(2000):
        powers = [generator.choice([0, 1, 2, 7, 7, 9]) for _ in range(BEAMS)]
        ordered = sorted(range(BEAMS), key=lambda b: -powers[b])[:SLOTS]
        mismatches += candidates(powers) != ordered
    check(mismatches == 0, "candidates equal a stable descending sort on 2,000 lists with ties")

    # Correlation by hand: (1 + 2j) * conj(3 + 4j) = 11 + 2j
    check(correlation([(1, 2)], [(3, 4)]) == (11, 2), "correlation of one subband")
    check(correlation([(-32768, -32768)] * SUBBANDS, [(-32768, -32768)] * SUBBANDS)
          == (2 ** 37, 0), "full-scale autocorrelation is 2^37")

    # Pair test by hand: Pp' = 3, Pq' = 4, so the right side is 12 T
    power_p = 3 * 2 ** 18 + 5
    power_q = 4 * 2 ** 18
    check(not pair_test(power_p, power_q, -1, 0, 1), "Cr = -1 floors to -1, 16 > 12 at T = 1")
    check(pair_test(power_p, power_q, -1, 0, 2), "Cr = -1 floors to -1, 16 <= 24 at T = 2")
    check(pair_test(power_p, power_q, 2 ** 18 - 1, 0, 0), "Cr = 2^18 - 1 floors to 0, compatible at T = 0")
    check(not pair_test(power_p, power_q, 0, -2 ** 18 - 1, 5), "Ci = -2^18 - 1 floors to -2, 64 > 60 at T = 5")
    check(pair_test(power_p, power_q, 0, -2 ** 18 - 1, 6), "Ci = -2^18 - 1 floors to -2, 64 <= 72 at T = 6")
    check(pair_test(2 ** 18 - 1, power_q, 0, 0, 0), "0 <= 0 when Pp' floors to 0 and C' = 0")

    # Search against a second formulation that sorts every valid choice per rank
    mismatches = 0
    flagged = 0
    for _ in range(300):
        cand = [[generator.randrange(6) for _ in range(SLOTS)] for _ in range(PORTS)]
        cand_power = [[generator.choice([0, 1, 3, 4, 8]) for _ in range(SLOTS)] for _ in range(PORTS)]
        compatible = {(p, q, i, j): generator.random() < 0.7
                      for p, q in PORT_PAIRS for i in range(SLOTS) for j in range(SLOTS)}
        spread = generator.randrange(3)
        found = pairing_search(cand, cand_power, compatible, spread)
        mismatches += (found.rank, found.code, found.limited) != search_by_sorting(cand, cand_power, compatible, spread)
        flagged += found.limited
    check(mismatches == 0, "pairing search and spread-limited flag agree with a sort of every valid choice on 300 tables")
    check(0 < flagged < 300, f"{flagged} of the 300 tables are spread-limited, so both flag values are compared")

    # All-zero user
    result = evaluate_user(user_tdata(uniform_user(0)), 8, 2, 0)
    search = result.search
    check(search.rank == 4 and search.code == 194, "all-zero user reports rank 4 at code 194")
    check(search.slot == [3, 2, 1, 0] and search.beam == [3, 2, 1, 0] and search.total == 0,
          "all-zero user has slots 3, 2, 1, 0, beams 3, 2, 1, 0 and sum 0")
    check((result.beat0, result.beat1) == (0x00002800214263F4, 0), "all-zero report beats by hand")
    check(decode_report(result.beat0, result.beat1)["limited"] == 0, "all-zero user at rank 4 has bit 47 clear")

    # I = Q = 1000 everywhere
    words = user_tdata(uniform_user(1000))
    result = evaluate_user(words, 8, 2, 5)
    compatible_pairs = sum(sum(compatibility(result.cand_power, result.corr, thresh).values())
                           for thresh in range(16))
    check(compatible_pairs == 0, "I = Q = 1000 has no compatible pair at any T")
    search = result.search
    check((search.rank, search.port_mask, search.slot[0], search.beam[0]) == (1, 1, 0, 0),
          "I = Q = 1000 reports rank 1, port 0, slot 0, beam 0")
    check((result.beat0, result.beat1) == (0x0005280000000011, 128000000), "I = Q = 1000 report beats by hand")
    check(not any(rank in search.best for rank in (2, 3, 4)) and not search.limited,
          "I = Q = 1000 has no valid combination above rank 1, so bit 47 is clear")

    # Spread-limited: powers at 1/4, 1, 1/100 and 1 of the largest
    result = evaluate_user(user_tdata(spread_ladder_user([1000, 2000, 200, 2000])), 8, 2, 0)
    search = result.search
    check(4 in search.best and search.rank == 3 and search.limited,
          "rank 4 fails the spread test at s = 2, rank 3 passes with equality and bit 47 is set")
    check((result.beat0, result.beat1) == (0x0000A808000605B3, 18000000),
          "spread-limited report beats by hand")

    # Framing
    stray = (0x1234, 1, 0)
    start_and_drop = (0, 1, 1)
    zero_beats = user_stream(words)
    missing_last = list(zero_beats)
    missing_last[511] = (missing_last[511][0], 0, 0)
    early_last = list(zero_beats[:100]) + [(0, 1, 0)] + list(zero_beats[101:])
    stream = [stray, start_and_drop, stray] + missing_last + early_last + zero_beats[:700] + zero_beats + [stray]
    outcome = process_stream(stream, 8, 2)
    check(outcome.started == 5 and outcome.dropped == 4, "framing: five users started, four dropped")
    check([decode_report(*r)["seq"] for r in outcome.reports] == [4], "framing: the complete user carries seq 4")
    outcome = process_stream(zero_beats[:3] + [start_and_drop] + zero_beats, 8, 2)
    check((outcome.started, outcome.dropped, len(outcome.reports)) == (3, 2, 1),
          "framing: tuser with tlast inside a user drops two users")

    print("self-test passed")


def print_case(stem):
    beats, thresh, spread = read_case(stem)
    outcome = process_stream(beats, thresh, spread)
    print(f"{stem}: T = {thresh}, s = {spread}, {len(beats)} beats, "
          f"{outcome.started} users, {outcome.dropped} dropped")
    for beat0, beat1 in outcome.reports:
        fields = decode_report(beat0, beat1)
        print(f"  seq {fields['seq']:5d} rank {fields['rank']} mask {fields['mask']:04b} "
              f"beams {fields['beam']} slots {fields['slot']} sum {fields['total']} limited {fields['limited']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-worked results")
    parser.add_argument("cases", nargs="*", help="case stems (tests/cases/NAME) to run and print")
    args = parser.parse_args()
    if not args.self_test and not args.cases:
        parser.error("give --self-test or a case stem")
    if args.self_test:
        self_test()
    for stem in args.cases:
        print_case(stem)
    return 0


if __name__ == "__main__":
    sys.exit(main())
