"""Worst figures of the workload seed sweep, held to the goals of the limits file."""

import sys
import tomllib

FIGURES = ["copy_cycles_per_k", "transmit_cycles_per_k", "arrival_cycles_per_k"]

figures_path, limits_path, seeds = sys.argv[1], sys.argv[2], int(sys.argv[3])
goals = {goal["figure"]: goal["max"] for goal in tomllib.load(open(limits_path, "rb"))["goal"]}

values = {name: [] for name in FIGURES}
try:
    lines = open(figures_path).read().split("\n")
except FileNotFoundError:
    lines = []
for line in lines:
    fields = line.split()
    if len(fields) == 3 and fields[1] in values:
        values[fields[1]].append(float(fields[2]))

missed = 0
for name in FIGURES:
    limit = goals["bench_max_" + name]
    if len(values[name]) < seeds:
        print(f"sweep: {name} printed by {len(values[name])} of {seeds} seeds")
        missed += 1
        continue
    worst = max(values[name])
    verdict = "within" if worst <= limit else "MISSES"
    missed += worst > limit
    print(f"sweep: worst {name} {worst:.1f} over {seeds} seeds, {verdict} the goal of {limit}")
sys.exit(1 if missed else 0)
