#!/usr/bin/env python3
"""Continuous integration: the checks that run on every landing, each a step that passes or fails."""

import subprocess
import sys
import time

STEPS = [
    ("function and coverage of the bank", "signoff run signoff/l1d_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/l1d_bank"),
    ("function and coverage of the top", "signoff run signoff/l1d_cache.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/l1d_cache"),
    ("bank through global placement, floorplan check and equivalence", "make ci-flow"),
    ("early sign-off of the placed bank", "signoff run signoff/l1d_bank.toml --early build/l1d_bank/l1d_bank_3_3_place_gp.def --out build/ci/l1d_bank_early"),
    ("bank views and top synthesis", "make views-l1d_bank synth-l1d_cache"),
    ("early sign-off of the synthesized top", "signoff run signoff/l1d_cache.toml --early build/l1d_cache/synth/l1d_cache.v --out build/ci/l1d_cache_early"),
    ("third revision's sources and top synthesis", "make rev3-src synth-rev3"),
    ("function of the third revision", "signoff run signoff/l1d_cache_rev3.toml --only lock,design,bench -j 8 --out build/ci/l1d_cache_rev3"),
    ("lock and design of the third revision's bank", "signoff run signoff/l1d_bank_rev3.toml --only lock,design -j 8 --out build/ci/l1d_bank_rev3"),
    ("early sign-off of the third revision's synthesized top",
     "signoff run signoff/l1d_cache_rev3.toml --early build/rev3/synth/l1d_cache.v --out build/ci/l1d_cache_rev3_early"),
    ("fourth revision's sources and top synthesis", "make rev4-src synth-rev4"),
    ("function of the fourth revision", "signoff run signoff/l1d_cache_rev4.toml --only lock,design,bench -j 8 --out build/ci/l1d_cache_rev4"),
    ("early sign-off of the fourth revision's synthesized top",
     "signoff run signoff/l1d_cache_rev4.toml --early build/rev4/synth/l1d_cache.v --out build/ci/l1d_cache_rev4_early"),
]


def main():
    passed, failed = [], []
    for name, command in STEPS:
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        done = subprocess.run(command, shell=True)
        minutes = (time.time() - start) / 60
        verdict = "passed" if done.returncode == 0 else f"failed (exit {done.returncode})"
        print(f"== {name}: {verdict} in {minutes:.1f} min", flush=True)
        (passed if done.returncode == 0 else failed).append(name)
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
