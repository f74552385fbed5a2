# Betimes-PPE plain reference
"""Plain reference of the mapper, the reduced-state search and the prefilter engine.

Every survivor keeps its whole path as a list, and every sum is a direct
convolution over that path. Nothing is windowed or streamed, so the result
can be compared with the survivor-unit model in ppe_model_pkg.
"""

SYMBOLS = 12
K_MAX = 72
METRIC_MAX = (1 << 36) - 1
METRIC_START = 1 << 35


def sat16(value):
    return max(-32768, min(32767, value))


def saturates16(value):
    return value != sat16(value)


def round_q14(value):
    return (value + 8192) >> 14


def mulaw_level(code):
    return (((code % 16) * 8 + 132) << (code >> 4)) - 132


def data_bits(words):
    number = 0
    for index, word in enumerate(words):
        number |= (word & ((1 << 30) - 1)) << (30 * index)
    return number


def map_block(mask, k, data):
    """Return (cfg_err, digits, candidates); digits and candidates are zero on cfg_err."""
    codes = [m for m in range(128) if (mask >> m) & 1]
    half = len(codes) // 2
    error = half < 4 or k > K_MAX or (mask & 1) == 1
    number = data & ((1 << min(k, K_MAX)) - 1)
    digits = []
    for _ in range(SYMBOLS):
        if half >= 1:
            digits.append(number % half)
            number //= half
        else:
            digits.append(0)
    if number != 0:
        error = True
    if error:
        return True, [0] * SYMBOLS, [[0] * 4 for _ in range(SYMBOLS)]

    negative = [-mulaw_level(codes[2 * half - 1 - i]) for i in range(2 * half)]
    positive = [mulaw_level(codes[i]) for i in range(2 * half)]
    points = negative + positive
    candidates = [[points[d + c * half] for c in range(4)] for d in digits]
    return False, digits, candidates


def predecessors(n_states, state):
    return [p for p in range(n_states) if (4 * p) % n_states == state - state % 4]


def search_block(n_states, candidates, g, b, history, start_state, counts=None):
    """g[k] = g(k), b[k] = b(k) with b[0] unused, history[i] = y(-1-i).

    counts, if given, is a dict in which saturated branches are counted.
    """
    oldest_first = list(reversed(history))
    paths = [list(oldest_first) for _ in range(n_states)]
    metrics = [0 if s == start_state else METRIC_START for s in range(n_states)]
    previous_paths = paths
    last_choice = list(range(n_states))

    for n in range(SYMBOLS):
        branches = []
        for s in range(n_states):
            path = paths[s]
            precoder = sum(b[k] * path[-k] for k in range(1, 17))
            feedback = round_q14(precoder)
            row = []
            for c in range(4):
                difference = candidates[n][c] - feedback
                y = sat16(difference)
                extended = path + [y]
                total = sum(g[k] * extended[-1 - k] for k in range(48))
                rounded = round_q14(total)
                z = sat16(rounded)
                metric = min(metrics[s] + z * z, METRIC_MAX)
                if saturates16(difference) or saturates16(rounded):
                    metric = METRIC_MAX
                if counts is not None:
                    counts["branches"] = counts.get("branches", 0) + 1
                    counts["y_saturated"] = counts.get("y_saturated", 0) + saturates16(difference)
                    counts["z_saturated"] = counts.get("z_saturated", 0) + saturates16(rounded)
                row.append((metric, y))
            branches.append(row)

        new_paths = []
        new_metrics = []
        choice = []
        for t in range(n_states):
            c = t % 4
            best = None
            for p in predecessors(n_states, t):
                if best is None or branches[p][c][0] < branches[best][c][0]:
                    best = p
            new_metrics.append(branches[best][c][0])
            new_paths.append(paths[best] + [branches[best][c][1]])
            choice.append(best)
        previous_paths = paths
        paths = new_paths
        metrics = new_metrics
        last_choice = choice

    winner = min(range(n_states), key=lambda s: (metrics[s], s))
    committed = paths[winner][-SYMBOLS:]
    own_previous = previous_paths[winner][-(SYMBOLS - 1):]
    return {
        "y": committed,
        "end_state": winner,
        "metric": metrics[winner],
        "saturated": metrics[winner] == METRIC_MAX,
        "pred_differs": last_choice[winner] != winner,
        "path_differs": own_previous != committed[:-1],
    }


def pfe_block(g, history, y):
    samples = list(reversed(history)) + list(y)
    z = []
    for n in range(SYMBOLS):
        position = len(history) + n
        total = sum(g[k] * samples[position - k] for k in range(48))
        z.append(sat16(round_q14(total)))
    new_history = list(reversed(samples))[:48]
    return z, new_history


def pack_pair(low, high):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def g_words(g):
    return [pack_pair(g[2 * i], g[2 * i + 1]) for i in range(24)]


def b_words(b):
    return [pack_pair(b[2 * i + 1], b[2 * i + 2]) for i in range(8)]


def history_words(history):
    return [pack_pair(history[2 * i], history[2 * i + 1]) for i in range(24)]


def mask_words(mask):
    return [(mask >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def ps1_words(committed):
    return [pack_pair(committed[2 * w], committed[2 * w + 1]) for w in range(6)] + [0, 0]


def ps2_words(end_state, count, metric):
    return [((count & 0xFFFF) << 16) | end_state, metric & 0xFFFFFFFF, metric >> 32, 0, 0, 0, 0, 0]
