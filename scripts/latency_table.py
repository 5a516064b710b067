#!/usr/bin/env python3
# Worst completion latency of each bank from the latency run's logs of a sign-off output folder

import argparse
import pathlib
import re
import subprocess
import sys

BOUND_CYCLES = 12
BANKS = 16
RUN = "test=latency"
BANK_LINE = re.compile(r"\[latency\] bank (\d+) worst latency (\d+) cycles")
FIGURE_LINE = re.compile(r"FIGURE latency_cycles (\d+)")
NETLISTS = {"synth": "synthesised netlist", "final": "final netlist"}
ROOT = pathlib.Path(__file__).resolve().parent.parent


def columns(folder, sources, starts):
    found = []
    for source in sources:
        if source == "bench":
            found.append(("RTL", folder / "bench" / f"run.{RUN}.log"))
        elif source in NETLISTS:
            found += [(f"{NETLISTS[source]}, {start}", folder / "gatesim" / source / f"run.{RUN}.{start}.log")
                      for start in starts]
        else:
            raise SystemExit(f"latency_table: FAIL, unknown source '{source}' (bench, synth or final)")
    return found


def read_log(path, problems):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        problems.append(f"no log at {path} ({error.strerror})")
        return None

    # bank lines and the run's figure
    banks = {}
    figure = None
    passed = failed = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        place = f"{path}:{number}"
        if text.startswith("[latency] bank "):
            match = BANK_LINE.fullmatch(text)
            if not match:
                problems.append(f"{place}: cannot read '{text}'")
                continue
            bank, cycles = int(match[1]), int(match[2])
            if bank >= BANKS:
                problems.append(f"{place}: bank {bank} is not one of the {BANKS} banks")
            elif bank in banks:
                problems.append(f"{place}: bank {bank} printed twice")
            else:
                banks[bank] = cycles
        elif text.startswith("FIGURE latency_cycles"):
            match = FIGURE_LINE.fullmatch(text)
            if not match:
                problems.append(f"{place}: cannot read '{text}'")
            elif figure is not None:
                problems.append(f"{place}: latency_cycles printed twice")
            else:
                figure = int(match[1])
        elif text == "BENCH PASS":
            passed = True
        elif text.startswith("BENCH FAIL"):
            failed = True

    # completeness and verdict
    for bank in range(BANKS):
        if bank not in banks:
            problems.append(f"{path}: bank {bank} missing")
    if figure is None:
        problems.append(f"{path}: no line 'FIGURE latency_cycles'")
    elif banks and figure < max(banks.values()):
        # The figure covers every completion of the run, the bank sweep included,
        # so a smaller figure means the log is not one whole run.
        problems.append(f"{path}: latency_cycles {figure} is below the worst bank's {max(banks.values())}")
    if failed or not passed:
        problems.append(f"{path}: the run did not pass (no BENCH PASS, or a BENCH FAIL)")
    return banks, figure


def commit_name(given):
    if given:
        return given
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD"], cwd=ROOT).returncode != 0
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"latency_table: FAIL, no commit given and git cannot name one ({error})")
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def cell(cycles):
    if cycles is None:
        return "missing"
    return f"**{cycles}** (over)" if cycles > BOUND_CYCLES else str(cycles)


def table(folder, commit, run_name, results):
    heading = "Completion latency"
    source = f"``{RUN}`` of the testbench, sign-off folder ``{folder.name}``, commit {commit}."
    source = f"Run {run_name}: {source}" if run_name else source[0].upper() + source[1:]
    lines = [
        heading,
        "=" * len(heading),
        "",
        source,
        f"Bound: {BOUND_CYCLES} cycles from acceptance at the west edge to a valid completion at the east edge.",
        "",
        "Each bank row is the worst of the four PFs' reads and writes in the run's bank sweep. The last row is",
        "the run's ``latency_cycles`` figure, the worst over all of its completions.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bank",
    ]
    lines += [f"     - {name} (cycles)" for name, _, _ in results]
    for bank in range(BANKS):
        lines.append(f"   * - {bank}")
        lines += [f"     - {cell(banks.get(bank))}" for _, banks, _ in results]
    lines.append("   * - whole run")
    lines += [f"     - {cell(figure)}" for _, _, figure in results]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="a sign-off output folder (--out)")
    parser.add_argument("--sources", default="bench,final", help="bench, synth and final, with commas")
    parser.add_argument("--starts", default="seed1,seed2,seed3,ones",
                        help="gatesim starts; signoff --seed N makes them seed3N+1 to seed3N+3")
    parser.add_argument("--commit")
    parser.add_argument("--run", help="name of the run record")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    if args.output and args.output.exists():
        args.output.unlink()
    sources = [source for source in args.sources.split(",") if source]
    starts = [start for start in args.starts.split(",") if start]
    if not sources or not starts:
        raise SystemExit("latency_table: FAIL, no source or no start given")
    commit = commit_name(args.commit)

    problems = []
    results = []
    for name, path in columns(args.folder, sources, starts):
        read = read_log(path, problems)
        if read:
            results.append((name, *read))
    for name, banks, figure in results:
        for bank, cycles in sorted(banks.items()):
            if cycles > BOUND_CYCLES:
                problems.append(f"{name}: bank {bank} worst latency {cycles} cycles, above {BOUND_CYCLES}")
        if figure is not None and figure > BOUND_CYCLES:
            problems.append(f"{name}: latency_cycles {figure}, above {BOUND_CYCLES}")

    if results:
        print(table(args.folder, commit, args.run, results))
    for problem in problems:
        print(f"latency_table: FAIL, {problem}")
    if problems:
        return 1

    # Only a table with no problem is written, so that a failed target leaves no file behind.
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(table(args.folder, commit, args.run, results))
    worst = max(figure for _, _, figure in results)
    logs = f"{len(results)} log" + ("s" if len(results) > 1 else "")
    print(f"latency_table: pass, worst {worst} cycles over {logs} (bound {BOUND_CYCLES})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
