#!/usr/bin/env python3
"""Continuous integration: the checks that run on every landing, each a step that passes or fails.

Steps run side by side as soon as the steps they follow have passed. The four function steps each
build the bench, its coverage and its mutants with the simulator, and one such build of the bank's
bench took 6 GB: so at most two of them run at once (HEAVY_AT_ONCE), each on 7 threads, and the
flow's short steps run beside them. Each step's output goes to build/ci/logs/STEP.log, and the end
of the log of a failed step is printed."""

import argparse
import os
import subprocess
import sys
import threading
import time

LOGS = "build/ci/logs"
HEAVY_AT_ONCE = 2
FUNCTION_THREADS = 7


def function_step(config, checks, out, threads=FUNCTION_THREADS):
    return f"signoff run signoff/{config}.toml --only {checks} -j {threads} --out build/ci/{out}"


def early_step(config, source, out):
    return f"signoff run signoff/{config}.toml --early {source} --out build/ci/{out}"


# (key, what it checks, command, the keys of the steps that it follows[, True for a simulator-heavy step])
STEPS = [
    ("sources", "the later revisions' patched sources", "make rev3-src rev4-src", []),
    ("metal-spacing", "the metal spacing check on drawn gaps, which must fail under 18 nm", "python3 tests/metal_spacing_faults.py", []),
    ("bank-function", "function, coverage and mutants of the bank",
     function_step("l1d_bank", "lock,design,bench,coverage,mutants", "l1d_bank"), [], True),
    ("top-function", "function, coverage and mutants of the top",
     function_step("l1d_cache", "lock,design,bench,coverage,mutants", "l1d_cache"), [], True),
    ("rev3-function", "function of the third revision",
     function_step("l1d_cache_rev3", "lock,design,bench", "l1d_cache_rev3"), ["sources"], True),
    ("rev4-function", "function of the fourth revision",
     function_step("l1d_cache_rev4", "lock,design,bench", "l1d_cache_rev4"), ["sources"], True),
    ("bank-flow", "bank through global placement, floorplan check and equivalence", "make ci-flow", ["sources"]),
    ("bank-early", "early sign-off of the placed bank",
     early_step("l1d_bank", "build/l1d_bank/l1d_bank_3_3_place_gp.def", "l1d_bank_early"), ["bank-flow"]),
    ("top-synthesis", "bank views and top synthesis", "make views-l1d_bank synth-l1d_cache", ["bank-early"]),
    ("top-early", "early sign-off of the synthesized top",
     early_step("l1d_cache", "build/l1d_cache/synth/l1d_cache.v", "l1d_cache_early"), ["top-synthesis"]),
    ("rev3-synthesis", "third revision's top synthesis", "make synth-rev3", ["top-early"]),
    ("rev3-bank", "lock and design of the third revision's bank",
     function_step("l1d_bank_rev3", "lock,design", "l1d_bank_rev3", 2), ["rev3-synthesis"]),
    ("rev3-early", "early sign-off of the third revision's synthesized top",
     early_step("l1d_cache_rev3", "build/rev3/synth/l1d_cache.v", "l1d_cache_rev3_early"), ["rev3-bank"]),
    ("rev4-synthesis", "fourth revision's top synthesis", "make synth-rev4", ["rev3-early"]),
    ("rev4-early", "early sign-off of the fourth revision's synthesized top",
     early_step("l1d_cache_rev4", "build/rev4/synth/l1d_cache.v", "l1d_cache_rev4_early"), ["rev4-synthesis"]),
    ("g1066-sources", "the 1,066 MHz grade's patched sources", "make g1066-src", ["sources"]),
    ("g1066-function", "function of the 1,066 MHz grade",
     function_step("l1d_cache_1066", "lock,design,bench", "l1d_cache_1066"), ["g1066-sources"], True),
    ("g1066-bank-flow", "the grade's bank through global placement, floorplan check and equivalence", "make ci-flow-g1066",
     ["g1066-sources"]),
    ("g1066-bank-early", "early sign-off of the grade's placed bank",
     early_step("l1d_bank_1066", "build/l1d_bank_1066/l1d_bank_1066_3_3_place_gp.def", "l1d_bank_1066_early"), ["g1066-bank-flow"]),
    ("g1066-synthesis", "the grade's bank views and top synthesis", "make views-l1d_bank_1066 synth-l1d_cache_1066",
     ["g1066-bank-early"]),
    ("g1066-early", "early sign-off of the grade's synthesized top",
     early_step("l1d_cache_1066", "build/l1d_cache_1066/synth/l1d_cache.v", "l1d_cache_1066_early"), ["g1066-synthesis"]),
]


def normalise(steps):
    """Each step as (key, name, command, after, heavy)."""
    return [tuple(step) + (False,) * (5 - len(step)) for step in steps]


def check_graph(steps):
    """Each step follows only steps listed before it, so that the graph has no cycle."""
    seen = set()
    for key, _, _, after, _ in steps:
        unknown = [a for a in after if a not in seen]
        if unknown:
            raise SystemExit(f"ci: step {key} follows {', '.join(unknown)}, which is not listed before it")
        if key in seen:
            raise SystemExit(f"ci: step {key} is listed twice")
        seen.add(key)


def run(steps, tail_lines, logs=LOGS, heavy_at_once=HEAVY_AT_ONCE):
    """Run the steps; return the exit code, each step's verdict and the most heavy steps seen at once."""
    steps = normalise(steps)
    check_graph(steps)
    os.makedirs(logs, exist_ok=True)
    lock = threading.Lock()
    verdicts = {}
    finished = threading.Condition(lock)
    start_all = time.time()
    heavy_running = [0, 0]  # now, most at once

    def say(text):
        print(f"[{(time.time() - start_all) / 60:5.1f} min] {text}", flush=True)

    def work(key, name, command, heavy):
        log = os.path.join(logs, f"{key}.log")
        begin = time.time()
        with open(log, "w") as out:
            done = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - begin) / 60
        with lock:
            verdicts[key] = done.returncode == 0
            heavy_running[0] -= heavy
            say(f"{'passed' if done.returncode == 0 else f'failed (exit {done.returncode})'} "
                f"{name} in {minutes:.1f} min (log {log})")
            if done.returncode != 0:
                with open(log, errors="replace") as text:
                    lines = text.readlines()
                print("".join(f"  | {line}" for line in lines[-tail_lines:]), end="", flush=True)
            finished.notify_all()

    waiting = list(steps)
    running = []
    with lock:
        while waiting or any(t.is_alive() for t in running):
            for step in list(waiting):
                key, name, command, after, heavy = step
                if any(a in verdicts and not verdicts[a] for a in after):
                    verdicts[key] = False
                    say(f"not run {name}: a step that it follows failed")
                    waiting.remove(step)
                elif all(verdicts.get(a) for a in after) and not (heavy and heavy_running[0] >= heavy_at_once):
                    heavy_running[0] += heavy
                    heavy_running[1] = max(heavy_running)
                    say(f"start {name}: {command}")
                    thread = threading.Thread(target=work, args=(key, name, command, heavy))
                    running.append(thread)
                    waiting.remove(step)
                    thread.start()
            if waiting or any(t.is_alive() for t in running):
                finished.wait(timeout=5)
    for thread in running:
        thread.join()

    names = {step[0]: step[1] for step in steps}
    failed = [step[0] for step in steps if not verdicts.get(step[0])]
    for key in failed:
        print(f"failed: {names[key]}")
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed in {(time.time() - start_all) / 60:.1f} min")
    return (1 if failed else 0), verdicts, heavy_running[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tail", type=int, default=40, help="lines of a failed step's log to print")
    parser.add_argument("--self-test", action="store_true",
                        help="run a small graph of shell commands, one of which fails, and check the verdicts")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    return run(STEPS, args.tail)[0]


def self_test():
    """The runner must report a failed step, skip what follows it, still run the rest, and never run
    more heavy steps at once than it is allowed."""
    steps = [
        ("a", "first", "true", []),
        ("b", "failing", "echo planted failure; exit 3", ["a"]),
        ("c", "after the failure", "true", ["b"]),
        ("d", "beside", "sleep 1", ["a"]),
        ("e", "heavy one", "sleep 2", [], True),
        ("f", "heavy two", "sleep 2", [], True),
        ("g", "heavy three", "sleep 2", [], True),
    ]
    code, verdicts, most_heavy = run(steps, 5, "build/ci/self-test", heavy_at_once=2)
    expected = {"a": True, "b": False, "c": False, "d": True, "e": True, "f": True, "g": True}
    if code != 1 or verdicts != expected or most_heavy != 2:
        print(f"ci self-test: FAIL, the runner returned {code}, {verdicts} and {most_heavy} heavy steps at once, "
              f"not 1, {expected} and 2")
        return 1
    print("ci self-test: the failing step and the step after it fail, the rest pass, and two heavy steps ran at once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
