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
SEED = re.compile(r"^rate-switch: .* seed (\d+),")
VERDICT = re.compile(r"^RATE SWITCH (PASS|FAIL)$")


def read_log(path, problems):
    seed = None
    verdict = None
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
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


def check_total(port, direction, total, problems):
    where = f"port {port} {direction}"
    if total["shortest"] is not None and total["shortest"] < SHORTEST_NS - SLACK_NS:
        problems.append(f"{where}: pulse of {total['shortest']:.3f} ns")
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


def main():
    parser = argparse.ArgumentParser(description="Sum the rate-table lines of rate switching logs.")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Rate switching under traffic")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    totals = {}
    for path in args.logs:
        if not os.path.isfile(path):
            problems.append(f"{path}: no such log")
            continue
        seed, verdict, rows = read_log(path, problems)
        print(f"rate-table: {path}: seed {seed}, {verdict or 'no verdict'}, {len(rows)} rows")
        for key, row in rows.items():
            total = totals.setdefault(key, {"switches": 0, "inside": 0, "shortest": None, "beats": 0, "lost": 0,
                                            "repeated": 0, "seeds": []})
            add_row(total, row, seed)
    for (port, direction), total in sorted(totals.items()):
        check_total(port, direction, total, problems)

    # Write the table even when a seed failed, so that the miss can be read
    table = write_table(totals, args.title)
    with open(args.out, "w") as handle:
        handle.write(table)
    print(table, end="")
    for problem in problems:
        print(f"rate-table: {problem}", file=sys.stderr)
    if problems:
        print(f"rate-table: FAIL, {len(problems)} of the above", file=sys.stderr)
        return 1
    print(f"rate-table: PASS, {len(args.logs)} logs, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
