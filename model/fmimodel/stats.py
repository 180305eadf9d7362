# ============================================================================
# stats.py : mapping rates and lines per read
# ============================================================================
import numpy as np

from . import reseed
from .search import INVALID, WHOLE, WHOLE_ECC, seed_bounds, seed_rep

LINE_RATE = 85_000_000
CATEGORIES = ("whole", "seeded", "repetitive", "unmapped", "ecc", "invalid")


def categories(status, slots):
    status = np.asarray(status, dtype=np.int64)
    slots = np.asarray(slots, dtype=np.int64)
    found = slots[:, :, 1] > slots[:, :, 0]
    repetitive = np.stack([(status & seed_rep(s)) != 0 for s in range(3)], axis=1)

    labels = np.full(status.size, "unmapped", dtype=object)
    labels[(found & repetitive).any(axis=1)] = "repetitive"
    labels[(found & ~repetitive).any(axis=1)] = "seeded"
    labels[(status & WHOLE) != 0] = "whole"
    labels[(status & WHOLE_ECC) != 0] = "ecc"
    labels[(status & INVALID) != 0] = "invalid"
    return labels


def summarize(status, lines, slots):
    lines = np.asarray(lines, dtype=np.int64)
    labels = categories(status, slots)
    count = lines.size
    summary = {"reads": int(count)}
    for name in CATEGORIES:
        chosen = labels == name
        summary[name] = int(chosen.sum())
        summary[name + "_rate"] = float(chosen.sum() / count) if count else 0.0
        summary[name + "_mean_lines"] = float(lines[chosen].mean()) if chosen.any() else 0.0
    summary["mean_lines"] = float(lines.mean()) if count else 0.0
    summary["max_lines"] = int(lines.max()) if count else 0
    summary["reads_per_second"] = (LINE_RATE / summary["mean_lines"]
                                   if summary["mean_lines"] else 0.0)
    return summary


def format_summary(summary):
    rows = [f"{'reads':<24}{summary['reads']:>12}"]
    for name in CATEGORIES:
        rows.append(f"{name:<24}{summary[name]:>12}{100 * summary[name + '_rate']:>10.2f} %"
                    f"{summary[name + '_mean_lines']:>10.1f} lines")
    rows.append(f"{'mean lines per read':<24}{summary['mean_lines']:>12.2f}")
    rows.append(f"{'max lines per read':<24}{summary['max_lines']:>12}")
    rows.append(f"{'reads/s at 85 M lines/s':<24}{summary['reads_per_second']:>12.0f}")
    return "\n".join(rows)


# ---------------------------------------------------------------------------
# Reseeding
# ---------------------------------------------------------------------------

def summarize_reseed(status, slots, words, reseeds=None):
    _, _, outcome, extension = reseed.unpack_words(words)
    labels = categories(status, slots)
    started = reseed.retries_started(outcome, extension)
    narrowed = outcome == reseed.NARROWED
    summary = {"reseed_seeds": [int((outcome != reseed.NONE)[:, c].sum()) for c in range(2)]}
    for code, name in enumerate(reseed.OUTCOMES[1:], 1):
        summary[name.lower()] = [int((outcome == code)[:, c].sum()) for c in range(2)]
    summary["retried_seeds"] = [int((started > 0)[:, c].sum()) for c in range(2)]
    summary["retries"] = [int(started[:, c].sum()) for c in range(2)]
    summary["reads_narrowed"] = int(narrowed.any(axis=1).sum())
    summary["repetitive_reads_narrowed"] = int(
        (narrowed.any(axis=1) & (labels == "repetitive")).sum())
    if reseeds is not None:
        summary["retry_lines"] = [int(reseeds.lines[:, c].sum()) for c in range(2)]
        summary["retry_steps"] = [int(reseeds.steps[:, c].sum()) for c in range(2)]
    return summary


def origin_counts(sa, reads, genome_length, status, slots, words):
    """Narrowed intervals and golden seed intervals against each read's origin."""
    top, bot, outcome, extension = reseed.unpack_words(words)
    labels = categories(status, slots)
    counts = {"narrowed_with_origin": 0, "narrowed_origin_excluded": 0,
              "narrowed_origin_unknown": 0, "reads_origin_golden_only": 0,
              "repetitive_reads_narrowed_origin_kept": 0}
    for row in np.flatnonzero((outcome == reseed.NARROWED).any(axis=1)):
        length = len(reads[row].bases)
        position = reseed.origin_position(reads[row].origin, length, genome_length)
        if position is None:
            counts["narrowed_origin_unknown"] += int((outcome[row] == reseed.NARROWED).sum())
            continue
        bounds = seed_bounds(length)

        # Narrowed slots
        kept = False
        for column, seed in enumerate((1, 2)):
            if outcome[row, column] != reseed.NARROWED:
                continue
            start = position + bounds[seed][0] - int(extension[row, column])
            if reseed.interval_holds(sa, int(top[row, column]), int(bot[row, column]), start):
                counts["narrowed_with_origin"] += 1
                kept = True
            else:
                counts["narrowed_origin_excluded"] += 1

        # Golden slots
        golden = any(reseed.interval_holds(sa, int(slots[row, seed, 0]), int(slots[row, seed, 1]),
                                           position + bounds[seed][0]) for seed in range(3))
        if golden and not kept:
            counts["reads_origin_golden_only"] += 1
        if kept and labels[row] == "repetitive":
            counts["repetitive_reads_narrowed_origin_kept"] += 1
    return counts


def format_reseed(summary):
    rows = [f"{'reseed':<24}{'seed 1':>12}{'seed 2':>12}"]
    names = ["reseed_seeds"] + [name.lower() for name in reseed.OUTCOMES[1:]] \
        + ["retried_seeds", "retries", "retry_lines", "retry_steps"]
    for name in names:
        if name in summary:
            rows.append(f"{name:<24}{summary[name][0]:>12}{summary[name][1]:>12}")
    for name, value in summary.items():
        if not isinstance(value, list):
            rows.append(f"{name:<36}{value:>12}")
    return "\n".join(rows)


def write_predictions(path, ids, status, lines, slots, header=None, words=None):
    """Golden lines, or with words the four reseed words of the long record."""
    with open(path, "w") as handle:
        handle.write("# generated by fmimodel predict" + (f" {header}" if header else "") + "\n")
        if words is None:
            handle.write("# id status lines top0 bot0 top1 bot1 top2 bot2\n")
        else:
            handle.write("# id status lines top0 bot0 top1 bot1 top2 bot2 "
                         "reseed1_top reseed1_bot reseed2_top reseed2_bot\n")
        rows = zip(np.asarray(ids).tolist(), np.asarray(status).tolist(),
                   np.asarray(lines).tolist(), np.asarray(slots).reshape(-1, 6).tolist())
        for row, (read_id, word, count, bounds) in enumerate(rows):
            tail = "" if words is None else \
                "".join(f" {value:08x}" for value in np.asarray(words[row]).tolist())
            handle.write(f"{read_id} {word:04x} {count} " + " ".join(map(str, bounds))
                         + tail + "\n")


def read_long_predictions(path):
    """Either kind of prediction file, words None for golden lines."""
    ids, status, lines, slots, words = [], [], [], [], []
    width = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (9, 13) or (width and len(fields) != width):
                raise ValueError(f"{path}:{number}: expected {width or '9 or 13'} fields, "
                                 f"found {len(fields)}")
            width = len(fields)
            ids.append(int(fields[0]))
            status.append(int(fields[1], 16))
            lines.append(int(fields[2]))
            slots.append([int(value) for value in fields[3:9]])
            words.append([int(value, 16) for value in fields[9:]])
    return (np.array(ids, dtype=np.int64), np.array(status, dtype=np.int64),
            np.array(lines, dtype=np.int64),
            np.array(slots, dtype=np.int64).reshape(-1, 3, 2),
            np.array(words, dtype=np.int64).reshape(-1, 4) if width == 13 else None)


def read_predictions(path):
    ids, status, lines, slots = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 9:
                raise ValueError(f"{path}:{number}: expected 9 fields, found {len(fields)}")
            ids.append(int(fields[0]))
            status.append(int(fields[1], 16))
            lines.append(int(fields[2]))
            slots.append([int(value) for value in fields[3:]])
    return (np.array(ids, dtype=np.int64), np.array(status, dtype=np.int64),
            np.array(lines, dtype=np.int64),
            np.array(slots, dtype=np.int64).reshape(-1, 3, 2))
