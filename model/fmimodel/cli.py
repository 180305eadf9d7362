# ============================================================================
# cli.py : command line for build, workload, predict and stats
# ============================================================================
import argparse
import json
import os
import resource
import sys
import time

import numpy as np

from . import check, images, reseed, stats, workload
from .genome import make_genome, text_of
from .index import DEFAULT_REP_LIMIT, build_index, load_index, save_index


def _report(start, label):
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"{label}: {time.time() - start:.1f} s, peak memory {peak:.0f} MiB")


def command_build(args):
    start = time.time()
    genome, repeats = make_genome(args.genome_bases, args.seed)
    index = build_index(text_of(genome), rep_limit=args.rep_limit)
    print(f"text length {index.n}, lines {index.nlines}, sentinel {index.sentinel}, "
          f"C {index.C}")

    save_index(index, args.out)
    np.save(os.path.join(args.out, "genome.npy"), genome)
    with open(os.path.join(args.out, "repeats.json"), "w") as handle:
        json.dump(repeats, handle, indent=0)
        handle.write("\n")
    images.write_images(index, args.out,
                        {"genome_bases": args.genome_bases, "seed": args.seed})
    print(f"checksum {index.checksum():016x}")
    _report(start, "build")


def command_workload(args):
    genome = np.load(os.path.join(args.index, "genome.npy"))
    with open(os.path.join(args.index, "repeats.json")) as handle:
        repeats = json.load(handle)
    reads = workload.make_workload(args.kind, genome, repeats, args.count, args.seed)
    workload.write_reads(args.out, reads, f"{args.kind} seed {args.seed}")
    print(f"{len(reads)} {args.kind} reads written to {args.out}")


def command_predict(args):
    start = time.time()
    index = load_index(args.index)
    reads = workload.read_reads(args.reads)
    rep_limit = index.rep_limit if args.rep_limit is None else args.rep_limit
    bad_lines = frozenset(int(value, 0) for value in args.bad_lines.split(",")) \
        if args.bad_lines else frozenset()

    retries = args.reseed_retries
    status, lines, slots, reseeds = reseed.reseed_batch(index, [read.bases for read in reads],
                                                        rep_limit, retries, bad_lines)

    # Long records only with reseeding on
    words = reseed.words_of(reseeds) if retries else None
    label = f"rep_limit {rep_limit}" + (f" reseed_retries {retries}" if retries else "")
    stats.write_predictions(args.out, [read.id for read in reads], status, lines, slots,
                            label, words)
    print(stats.format_summary(stats.summarize(status, lines, slots)))
    if retries:
        print(stats.format_reseed(stats.summarize_reseed(status, slots, words, reseeds)))
    _report(start, f"predict {len(reads)} reads")


def command_stats(args):
    ids, status, lines, slots, words = stats.read_long_predictions(args.predictions)
    summary = stats.summarize(status, lines, slots)
    print(stats.format_summary(summary))
    if (args.index or args.reads) and not (args.index and args.reads and words is not None):
        raise SystemExit("stats: origin counts need --index, --reads and long predictions")
    if words is not None:
        summary["reseed"] = stats.summarize_reseed(status, slots, words)

        # Origins need the workload and the suffix array
        if args.index:
            index = load_index(args.index)
            if index.sa is None:
                raise SystemExit(f"stats: {args.index} holds no suffix array")
            reads = workload.read_reads(args.reads)
            if [read.id for read in reads] != ids.tolist():
                raise SystemExit(f"stats: {args.reads} does not match {args.predictions}")
            summary["reseed"].update(stats.origin_counts(index.sa, reads, index.n // 2,
                                                         status, slots, words))
        print(stats.format_reseed(summary["reseed"]))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")


def command_check(args):
    start = time.time()
    if args.index:
        index = load_index(args.index, with_sa=True)
        genome = np.load(os.path.join(args.index, "genome.npy"))
        failures = check.run_on(index, genome)
    else:
        failures = check.run(args.genome_bases, args.seed)
    for failure in failures:
        print("FAIL", failure)
    print(f"check: {0 if failures else 1} passed, {1 if failures else 0} failed")
    _report(start, "check")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="fmimodel")
    commands = parser.add_subparsers(dest="command", required=True)

    build = commands.add_parser("build", help="build genome, index and images")
    build.add_argument("--genome-bases", type=int, required=True)
    build.add_argument("--seed", type=int, default=1)
    build.add_argument("--rep-limit", type=int, default=DEFAULT_REP_LIMIT)
    build.add_argument("--out", required=True)
    build.set_defaults(run=command_build)

    make = commands.add_parser("workload", help="write a read set")
    make.add_argument("--index", required=True)
    make.add_argument("--kind", choices=workload.KINDS, required=True)
    make.add_argument("--count", type=int)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)
    make.set_defaults(run=command_workload)

    predict = commands.add_parser("predict", help="predict every result")
    predict.add_argument("--index", required=True)
    predict.add_argument("--reads", required=True)
    predict.add_argument("--rep-limit", type=int)
    predict.add_argument("--bad-lines", help="comma-separated uncorrectable lines")
    predict.add_argument("--reseed-retries", type=int, default=0,
                         choices=range(reseed.MAX_RETRIES + 1), metavar="R",
                         help="retries per repetitive seed, 0 to 4")
    predict.add_argument("--out", required=True)
    predict.set_defaults(run=command_predict)

    summary = commands.add_parser("stats", help="mapping rates of a prediction file")
    summary.add_argument("--predictions", required=True)
    summary.add_argument("--json")
    summary.add_argument("--index", help="index with its suffix array, for origin counts")
    summary.add_argument("--reads", help="the predicted workload, for origin counts")
    summary.set_defaults(run=command_stats)

    selfcheck = commands.add_parser("check", help="self-consistency checks")
    selfcheck.add_argument("--genome-bases", type=int, default=40000)
    selfcheck.add_argument("--seed", type=int, default=3)
    selfcheck.add_argument("--index", help="check a built index by sampling")
    selfcheck.set_defaults(run=command_check)

    args = parser.parse_args(argv)
    if args.command == "workload" and args.count is None and args.kind != "lengths":
        parser.error("--count is required for this kind")
    sys.exit(args.run(args) or 0)
