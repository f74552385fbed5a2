#!/usr/bin/env python3
# Model case generator
"""Write tests/cases/model_*.hex with expected results from the plain reference."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import plain_search as plain  # noqa: E402

SEED = 20251
STATES = (8, 12, 16)


def hex16(values):
    return " ".join(f"{v & 0xFFFF:04x}" for v in values)


def hex32(values):
    return " ".join(f"{v & 0xFFFFFFFF:08x}" for v in values)


def words_from_data(number):
    return [((i << 30) | ((number >> (30 * i)) & ((1 << 30) - 1))) for i in range(3)]


def mask_from_codes(codes):
    mask = 0
    for code in codes:
        mask |= 1 << code
    return mask


class Case:
    def __init__(self, name, states, mask, k, data, g, b, history, start, count):
        self.name = name
        self.states = states
        self.mask = mask
        self.k = k
        self.words = words_from_data(data)
        self.g = g
        self.b = b
        self.history = history
        self.start = start
        self.count = count
        self.error, self.digits, self.cand = plain.map_block(mask, k, plain.data_bits(self.words))
        self.search = None
        self.counts = {}
        if not self.error:
            self.search = plain.search_block(states, self.cand, g, b, history, start,
                                             self.counts)
            self.z, self.new_history = plain.pfe_block(g, history, self.search["y"])

    def lines(self):
        out = [f"case {self.name}",
               f"states {self.states:x}",
               f"mask {self.mask:032x}",
               f"k {self.k:02x}",
               f"data {hex32(self.words)}",
               f"g {hex16(self.g)}",
               f"b {hex16(self.b[1:])}",
               f"history {hex16(self.history)}",
               f"start {self.start:x}",
               f"count {self.count:04x}",
               f"gwords {hex32(plain.g_words(self.g))}",
               f"bwords {hex32(plain.b_words(self.b))}",
               f"maskwords {hex32(plain.mask_words(self.mask))}",
               f"histwords {hex32(plain.history_words(self.history))}",
               f"cfg_err {int(self.error)}"]
        if not self.error:
            s = self.search
            flat = [v for row in self.cand for v in row]
            metric = s["metric"]
            out += [f"digits {' '.join(f'{d:02x}' for d in self.digits)}",
                    f"cand {hex16(flat)}",
                    f"y {hex16(s['y'])}",
                    f"end_state {s['end_state']:x}",
                    f"metric {metric:09x}",
                    f"saturated {int(s['saturated'])}",
                    f"pred_differs {int(s['pred_differs'])}",
                    f"path_differs {int(s['path_differs'])}",
                    f"z {hex16(self.z)}",
                    f"new_history {hex16(self.new_history)}",
                    f"new_histwords {hex32(plain.history_words(self.new_history))}",
                    f"ps1words {hex32(plain.ps1_words(s['y']))}",
                    f"ps2words {hex32(plain.ps2_words(s['end_state'], self.count + 1, metric))}"]
        out.append("end")
        return out


def largest_k(half):
    k = 0
    while k < plain.K_MAX and 2 ** (k + 1) <= half ** 12:
        k += 1
    return k


def random_mask(rng, levels):
    return mask_from_codes(rng.sample(range(1, 128), levels))


def small_filters(rng):
    g = [16384 + rng.randint(-2048, 2048)]
    for k in range(1, 48):
        scale = max(64, 6000 >> (k // 6))
        g.append(rng.randint(-scale, scale))
    b = [0]
    for k in range(1, 17):
        scale = max(64, 8000 >> (k // 3))
        b.append(rng.randint(-scale, scale))
    return g, b


def full_value(rng):
    return rng.choice([-32768, 32767, rng.randint(-32768, 32767)])


def full_filters(rng, taps):
    """Full-scale values on g(0) and on a few other taps of each filter."""
    g = [full_value(rng)] + [0] * 47
    for k in rng.sample(range(1, 48), taps):
        g[k] = full_value(rng)
    b = [0] * 17
    for k in rng.sample(range(1, 17), taps):
        b[k] = full_value(rng)
    return g, b


def chain(rng, name, states, blocks, mask, k, g, b, history, start, count):
    cases = []
    for index in range(blocks):
        data = rng.getrandbits(90)
        case = Case(f"{name}.{index}", states, mask, k, data, g, b, history, start, count)
        cases.append(case)
        if case.search is not None:
            history = case.new_history
            start = case.search["end_state"]
            count = (count + 1) & 0xFFFF
    return cases


def small_cases(rng):
    cases = []
    for states in STATES:
        for number in range(8):
            levels = rng.randint(8, 127)
            half = levels // 2
            mask = random_mask(rng, levels)
            k = rng.randint(0, largest_k(half))
            g, b = small_filters(rng)
            history = [rng.randint(-8000, 8000) for _ in range(48)]
            start = rng.randrange(states)
            count = rng.getrandbits(16)
            cases += chain(rng, f"small_s{states}_{number}", states, 3, mask, k, g, b,
                           history, start, count)

        # Zero filters make every branch cost nothing, so every choice is a tie
        zero_g = [0] * 48
        zero_b = [0] * 17
        mask = random_mask(rng, 16)
        cases += chain(rng, f"ties_zero_s{states}", states, 2, mask, 20, zero_g, zero_b,
                       [0] * 48, rng.randrange(states), 0)

        # Unit prefilter, no precoder: costs depend on the candidate alone
        unit_g = [16384] + [0] * 47
        cases += chain(rng, f"ties_unit_s{states}", states, 2, mask, 20, unit_g, zero_b,
                       [rng.randint(-100, 100) for _ in range(48)], rng.randrange(states), 7)
    return cases


def full_cases(rng):
    cases = []
    for states in STATES:
        for number in range(6):
            levels = rng.randint(8, 127)
            half = levels // 2
            high = list(range(128 - levels, 128))
            mask = mask_from_codes(high if number % 2 else rng.sample(range(1, 128), levels))
            k = largest_k(half)
            g, b = full_filters(rng, (0, 1, 1, 2, 3, 16)[number])
            history = [full_value(rng) for _ in range(48)]
            cases += chain(rng, f"full_s{states}_{number}", states, 2, mask, k, g, b, history,
                           rng.randrange(states), 0xFFFF)

        # Largest branch costs without saturation carry the metric past 2^32
        big_g = [-32768] + [0] * 47
        zero_b = [0] * 17
        mask = mask_from_codes(range(0x68, 0x70))
        cases += chain(rng, f"large_cost_s{states}", states, 2, mask, 24, big_g, zero_b,
                       [0] * 48, rng.randrange(states), 100)

        # Every output saturates, so every branch costs 2^36 - 1
        mask = mask_from_codes(range(0x70, 0x78))
        cases += chain(rng, f"all_saturate_s{states}", states, 1, mask, 24, big_g, zero_b,
                       [0] * 48, rng.randrange(states), 200)

        # Precoder output saturates on some branches only
        feedback_b = [0, 16384] + [0] * 15
        mask = mask_from_codes(range(0x50, 0x80))
        history = [20000] + [0] * 47
        cases += chain(rng, f"precoder_saturate_s{states}", states, 2, mask, largest_k(24),
                       [16384] + [0] * 47, feedback_b, history, rng.randrange(states), 300)
    return cases


def map_cases(rng):
    g, b = small_filters(rng)
    history = [rng.randint(-4000, 4000) for _ in range(48)]
    widest = mask_from_codes(range(1, 128))
    four = mask_from_codes([3, 17, 40, 77, 90, 101, 110, 120])
    entries = [
        ("k72_m63_fits", widest, 72, 63 ** 12 - 1),
        ("k72_m63_over", widest, 72, (1 << 72) - 1),
        ("k72_m64_bit0", (1 << 128) - 1, 72, 12345),
        ("k24_m4_largest", four, 24, (1 << 24) - 1),
        ("k25_m4_fits", four, 25, (1 << 24) - 1),
        ("k25_m4_over", four, 25, (1 << 25) - 1),
        ("k27_m5_largest", mask_from_codes([2, 5, 9, 30, 44, 60, 71, 99, 126, 127]), 27,
         (1 << 27) - 1),
        ("k73_over", widest, 73, 0),
        ("k127_over", widest, 127, 0),
        ("k0_zero", widest, 0, (1 << 90) - 1),
        ("empty_mask", 0, 10, 5),
        ("bit0_set", four | 1, 10, 5),
        ("m3", mask_from_codes([5, 6, 7, 8, 9, 10, 11]), 10, 5),
        ("m4_odd", mask_from_codes([5, 6, 7, 8, 9, 10, 11, 12, 13]), 24, (1 << 90) - 1),
        ("data_above_k", widest, 10, (1 << 90) - (1 << 10)),
    ]
    cases = []
    for states in STATES:
        for name, mask, k, data in entries:
            cases.append(Case(f"map_{name}_s{states}", states, mask, k, data, g, b, history,
                              rng.randrange(states), 0))
    return cases


def write(path, cases, seed):
    with open(path, "w") as handle:
        handle.write(f"# Generated by tests/model/gen_cases.py with seed {seed}; do not edit.\n")
        handle.write("# Expected values come from the plain reference model/plain_search.py.\n")
        for case in cases:
            handle.write("\n".join(case.lines()) + "\n")


def summary(name, cases):
    searched = [c for c in cases if c.search is not None]
    count = {
        "cases": len(cases),
        "cfg_err": sum(c.error for c in cases),
        "pred_differs": sum(c.search["pred_differs"] for c in searched),
        "path_differs": sum(c.search["path_differs"] for c in searched),
        "saturated": sum(c.search["saturated"] for c in searched),
        "metric_over_2^32": sum(c.search["metric"] >= (1 << 32) and not c.search["saturated"]
                                for c in searched),
        "y_saturated_branches": sum(c.counts.get("y_saturated", 0) for c in searched),
        "z_saturated_branches": sum(c.counts.get("z_saturated", 0) for c in searched),
        "mixed": sum(not c.search["saturated"] and c.counts.get("y_saturated", 0)
                     + c.counts.get("z_saturated", 0) > 0 for c in searched),
    }
    print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in count.items()))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    options = parser.parse_args()

    rng = random.Random(options.seed)
    groups = [("model_map.hex", map_cases(rng)),
              ("model_search_small.hex", small_cases(rng)),
              ("model_search_full.hex", full_cases(rng))]

    totals = {}
    for name, cases in groups:
        print(f"writing {name}")
        write(os.path.join(options.out, name), cases, options.seed)
        for key, value in summary(name, cases).items():
            totals[key] = totals.get(key, 0) + value

    # Check that the sets hold the cases that the self-test must cover
    for key in ("cfg_err", "pred_differs", "path_differs", "saturated", "metric_over_2^32",
                "y_saturated_branches", "z_saturated_branches", "mixed"):
        if totals[key] == 0:
            print(f"error: no case with {key}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
