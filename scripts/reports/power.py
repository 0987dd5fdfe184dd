#!/usr/bin/env python3
import json
import os
import re
import sys
import tomllib

from report_start import Report

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIMITS = os.path.join(ROOT, "signoff", "donousa_me.limits.toml")
SCALE = 1.25
GROUPS = [
    ("clock", "clock_power_mw"),
    ("macros", "macro_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("pads", "pad_power_mw"),
]


command = Report("POWER REPORT", "power.py SIGNOFF_RUN REPORT")
run, report_path = command.run, command.path
fail = command.fail

# figures of the whole sign-off run
report_json = os.path.join(run, "report.json")
if not os.path.isfile(report_json):
    fail(f"no {report_json}")
try:
    with open(report_json) as file:
        report = json.load(file)
    figures = report["figures"]
    power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    power_notes = list(report["checks"]["power"].get("notes", []))
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_json} cannot be read: {error!r}")


def figure(name):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"no figure {name} in {report_json}")
    return float(figures[name])


# The power check names the bench run whose activity it used, which must be the sustained workload.
total_text = power_items.get("total", "")
named = re.search(r" on the run test=workload, (.*)$", total_text)
if not named:
    fail(f"the power check of {report_json} names no run test=workload: '{total_text}'")

total = figure("power_mw")
groups = [(label, figure(name)) for label, name in GROUPS]
grouped = sum(value for _, value in groups)
if abs(grouped - total) > 0.005 * total:
    fail(f"the groups add up to {grouped:.3f} mW, the total is {total:.3f} mW")
workload_ns = figure("workload_ns")
period_ns = figure("period_clk_ns")

# the bench's share of active cycles, with the specification's goal where it sets one
with open(LIMITS, "rb") as file:
    goals = {goal["figure"]: goal for goal in tomllib.load(file).get("goal", [])}
active_goal = goals.get("bench_active_cycles_pct")
goal_text = f", goal at least {active_goal['min']:g}%" if active_goal and "min" in active_goal else ""
if "bench_active_cycles_pct" in figures:
    active = f"{figure('bench_active_cycles_pct'):.2f}% of cycles{goal_text}"
else:
    active = f"absent, the run holds no figure bench_active_cycles_pct{goal_text}"

lines = [
    "Power at the workload",
    "",
    f"run             {run}, figures of report.json",
    f"workload        bench run +test=workload, {named.group(1)}",
    f"simulated       {workload_ns:,.1f} ns, {workload_ns / period_ns:,.0f} periods of clk at {period_ns:g} ns",
    f"active cycles   {active}",
    f"energy          {figure('workload_energy_nj'):,.1f} nJ",
    "",
    f"{'group':15} {'power (mW)':>10} {'share':>7} {'at ' + format(SCALE, 'g') + 'x (mW)':>14}",
]
for label, value in groups:
    lines.append(f"{label:15} {value:10.2f} {100 * value / total:6.1f}% {SCALE * value:14.2f}")
lines += [
    f"{'total':15} {total:10.2f} {100.0:6.1f}% {SCALE * total:14.2f}",
    "",
    f"{'kind':15} {'power (mW)':>10}",
    f"{'internal':15} {figure('internal_power_mw'):10.2f}",
    f"{'switching':15} {figure('switching_power_mw'):10.2f}",
    f"{'leakage':15} {figure('leakage_power_mw'):10.3f}",
    "",
    *[f"note of the power check: {note}" for note in power_notes],
    *([""] if power_notes else []),
    f"POWER {total:.2f} mW at the workload, {SCALE * total:.2f} mW at {SCALE:g} times",
]
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path + ".part", "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(report_path + ".part", report_path)
print(lines[-1])
