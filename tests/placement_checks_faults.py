#!/usr/bin/env python3
"""Each fault put into a placed bank's constraints or database must fail the placement check."""

import argparse
import os
import subprocess

import fault_harness

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK = os.path.join(ROOT, "flow", "scripts", "checks.tcl")


# Each fault gives the constraints and a Tcl edit of the database, run on a copy when not empty.
def query_matches_nothing(constraints):
    return constraints + "\nset_false_path -from [get_ports no_such_port]\n", ""


def input_without_delay(constraints):
    return constraints + "\nunset_input_delay -clock [get_clocks clk] [get_ports rd_alloc]\n", ""


def output_without_delay(constraints):
    return constraints + "\nunset_output_delay -clock [get_clocks clk] [get_ports scan_out]\n", ""


def macro_unfixed(constraints):
    return constraints, """
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}
"""


def macros_overlap(constraints):
    return constraints, """
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set box [[lindex $macros 0] getBBox]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [$box xMin] [$box yMin]
[lindex $macros 1] setPlacementStatus FIRM
"""


def supply_pin_loose(constraints):
    return constraints, """
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
"""


FAULTS = [
    (query_matches_nothing, "get_ports no_such_port matches nothing"),
    (input_without_delay, "missing set_input_delay. rd_alloc"),
    (output_without_delay, "unconstrained endpoint. scan_out"),
    (macro_unfixed, "is PLACED"),
    (macros_overlap, "overlap"),
    (supply_pin_loose, "is not on a POWER net"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the placed bank's database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--openroad", required=True)
    args = parser.parse_args()

    with open(args.sdc) as source:
        constraints = source.read()

    def check(inputs, work):
        odb, sdc = inputs if inputs else (args.odb, args.sdc)
        os.makedirs(work, exist_ok=True)
        environment = dict(os.environ, SIGNOFF_MODE="func", CHECK_ODB=os.path.abspath(odb),
                           CHECK_SDC=os.path.abspath(sdc), CHECK_LIBS=" ".join(args.libs), CHECK_ASYNC_INPUTS="")
        done = subprocess.run([args.openroad, "-exit", "-no_init", "-threads", "1", CHECK], env=environment, cwd=work,
                              capture_output=True, text=True)
        return done.returncode, done.stdout + done.stderr

    def put_in(fault, folder):
        changed, edit = fault(constraints)
        sdc = args.sdc
        if changed != constraints:
            sdc = os.path.join(folder, "faulty.sdc")
            with open(sdc, "w") as out:
                out.write(changed)
        if not edit:
            return args.odb, sdc
        odb = os.path.join(folder, "faulty.odb")
        script = os.path.join(folder, "edit.tcl")
        with open(script, "w") as out:
            out.write("read_db %s\n%s\nwrite_db %s\n" % (os.path.abspath(args.odb), edit, odb))
        done = subprocess.run([args.openroad, "-exit", "-no_init", "-threads", "1", script], cwd=folder,
                              capture_output=True, text=True)
        if done.returncode != 0 or not os.path.exists(odb):
            print(done.stdout + done.stderr)
            return None
        return odb, sdc

    return fault_harness.run(FAULTS, check, put_in, prefix="check:")


if __name__ == "__main__":
    raise SystemExit(main())
