#!/usr/bin/env python3
# Rate switching table of several seeds

import argparse
import os
import re
import sys

PORTS = 8
DIRECTIONS = ("25to10", "10to25", "all")
SHORTEST_NS = 1.280
SLACK_NS = 0.002

ROW = re.compile(
    r"^rate-table: port (?P<port>\d+) (?P<direction>\S+) switches (?P<switches>\d+) inside (?P<inside>\d+) "
    r"shortest_ns (?P<shortest>\d+\.\d+|none) beats (?P<beats>\d+) lost (?P<lost>\d+) repeated (?P<repeated>\d+)$"
)
DUTY = re.compile(
    r"^rate-duty: (?P<clock>\S+) (?P<rate>25G|10G) high (?P<high_min>\d+\.\d+) to (?P<high_max>\d+\.\d+) ns "
    r"low (?P<low_min>\d+\.\d+) to (?P<low_max>\d+\.\d+) ns difference (?P<difference>-?\d+\.\d+) ns "
    r"over (?P<periods>\d+) periods$"
)
SEED = re.compile(r"^rate-switch: .* seed (\d+),")
VERDICT = re.compile(r"^RATE SWITCH (PASS|FAIL)$")


def read_log(path, problems, duty):
    seed = None
    verdict = None
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = DUTY.match(line)
            if match:
                add_duty(duty, match.groupdict())
                continue
            match = SEED.match(line)
            if match and seed is None:
                seed = int(match.group(1))
            match = VERDICT.match(line)
            if match:
                verdict = match.group(1)
            if not line.startswith("rate-table:"):
                continue
            match = ROW.match(line)
            if match is None or int(match.group("port")) >= PORTS or match.group("direction") not in DIRECTIONS:
                problems.append(f"{path}: cannot read '{line}'")
                continue
            key = (int(match.group("port")), match.group("direction"))
            if key in rows:
                problems.append(f"{path}: port {key[0]} {key[1]} given twice")
            rows[key] = match.groupdict()

    if seed is None:
        seed = os.path.basename(path)
    if verdict is None:
        problems.append(f"{path}: no verdict, the run did not finish")
    elif verdict != "PASS":
        problems.append(f"{path}: seed {seed} failed")
    for port in range(PORTS):
        for direction in DIRECTIONS:
            if (port, direction) not in rows:
                problems.append(f"{path}: no row for port {port} {direction}")
    return seed, verdict, rows


def add_duty(duty, row):
    key = (row["clock"], row["rate"])
    total = duty.setdefault(key, {"high_min": 1e9, "high_max": 0.0, "low_min": 1e9, "low_max": 0.0, "periods": 0})
    total["high_min"] = min(total["high_min"], float(row["high_min"]))
    total["high_max"] = max(total["high_max"], float(row["high_max"]))
    total["low_min"] = min(total["low_min"], float(row["low_min"]))
    total["low_max"] = max(total["low_max"], float(row["low_max"]))
    total["periods"] += int(row["periods"])


def add_row(total, row, seed):
    total["switches"] += int(row["switches"])
    total["inside"] += int(row["inside"])
    total["beats"] += int(row["beats"])
    total["lost"] += int(row["lost"])
    total["repeated"] += int(row["repeated"])
    if row["shortest"] != "none":
        shortest = float(row["shortest"])
        if total["shortest"] is None or shortest < total["shortest"]:
            total["shortest"] = shortest
    total["seeds"].append(seed)


def check_total(port, direction, total, problems, limit_misses):
    where = f"port {port} {direction}"
    if total["shortest"] is not None and total["shortest"] < SHORTEST_NS - SLACK_NS:
        limit_misses.append(f"{where}: pulse of {total['shortest']:.3f} ns")
    if total["lost"] or total["repeated"]:
        problems.append(f"{where}: {total['lost']} beats lost, {total['repeated']} repeated")
    if direction != "all" and total["inside"] == 0:
        problems.append(f"{where}: no switch inside a frame")


def seed_list(seeds):
    if all(isinstance(seed, int) for seed in seeds):
        seeds = sorted(set(seeds))
        runs = []
        for seed in seeds:
            if runs and seed == runs[-1][1] + 1:
                runs[-1][1] = seed
            else:
                runs.append([seed, seed])
        return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in runs)
    return ", ".join(str(seed) for seed in seeds)


def write_table(totals, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ("Port", "Direction", "Switches", "Inside a frame", "Shortest pulse", "Beats", "Lost", "Repeated",
              "Seeds")
    cells = [header]
    for (port, direction), total in sorted(totals.items(), key=lambda item: (item[0][0],
                                                                               DIRECTIONS.index(item[0][1]))):
        shortest = "none" if total["shortest"] is None else f"{total['shortest']:.3f} ns"
        cells.append((str(port), direction, str(total["switches"]), str(total["inside"]), shortest,
                      f"{total['beats']:,}", str(total["lost"]), str(total["repeated"]), seed_list(total["seeds"])))
    for row in cells:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_duty(duty):
    lines = [".. list-table:: Steady phases of the egress clocks", "   :header-rows: 1", ""]
    cells = [("Clock", "Rate", "High", "Low", "Difference", "Periods")]
    for (clock, rate), total in sorted(duty.items(), key=lambda item: (item[0][0], item[0][1] != "25G")):
        cells.append((clock, rate, f"{total['high_min']:.3f} to {total['high_max']:.3f} ns",
                      f"{total['low_min']:.3f} to {total['low_max']:.3f} ns",
                      f"{total['high_min'] - total['low_min']:.3f} ns", f"{total['periods']:,}"))
    for row in cells:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Sum the rate-table lines of rate switching logs.")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Rate switching under traffic")
    parser.add_argument("--pulse-limit-apart", action="store_true",
                        help="report pulses under 1.280 ns on a line of their own, outside the exit status")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    limit_misses = []
    totals = {}
    duty = {}
    for path in args.logs:
        if not os.path.isfile(path):
            problems.append(f"{path}: no such log")
            continue
        seed, verdict, rows = read_log(path, problems, duty)
        print(f"rate-table: {path}: seed {seed}, {verdict or 'no verdict'}, {len(rows)} rows")
        for key, row in rows.items():
            total = totals.setdefault(key, {"switches": 0, "inside": 0, "shortest": None, "beats": 0, "lost": 0,
                                            "repeated": 0, "seeds": []})
            add_row(total, row, seed)
    for (port, direction), total in sorted(totals.items()):
        check_total(port, direction, total, problems, limit_misses)
    if not args.pulse_limit_apart:
        problems.extend(limit_misses)

    # Write the table even when a seed failed, so that the miss can be read
    table = write_table(totals, args.title)
    if duty:
        table += "\n" + write_duty(duty)
    with open(args.out, "w") as handle:
        handle.write(table)
    print(table, end="")
    for (clock, rate), total in sorted(duty.items()):
        print(f"rate-table: duty {clock} {rate} high {total['high_min']:.3f} low {total['low_min']:.3f} ns, "
              f"difference {total['high_min'] - total['low_min']:.3f} ns over {total['periods']} periods")
    if args.pulse_limit_apart:
        shortest = min((total["shortest"] for total in totals.values() if total["shortest"] is not None),
                       default=None)
        print(f"rate-table: pulse limit {SHORTEST_NS:.3f} ns: {'FAIL' if limit_misses else 'PASS'}, "
              f"{len(limit_misses)} of {len(totals)} rows under it, shortest "
              f"{'none' if shortest is None else f'{shortest:.3f} ns'}")
    for problem in problems:
        print(f"rate-table: {problem}", file=sys.stderr)
    if problems:
        print(f"rate-table: FAIL, {len(problems)} of the above", file=sys.stderr)
        return 1
    print(f"rate-table: PASS, {len(args.logs)} logs, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
