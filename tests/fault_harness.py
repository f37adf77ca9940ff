"""Common loop of the fault tests: the check must pass on its unchanged input and fail, with the
expected words, on a copy with each fault put in."""

import argparse
import os
import subprocess
import sys
import tempfile


class Tally:
    def __init__(self):
        self.passed = []
        self.failed = []

    def expect(self, name, code, output, words, condition=True, detail="", prefix=""):
        caught = [line for line in output.splitlines() if line.startswith(prefix) and words in line]
        if code == 1 and caught and condition:
            print("%s: caught (%s)%s" % (name, caught[0], detail))
            self.passed.append(name)
        else:
            print("%s: missed, exit %d%s:\n%s" % (name, code, detail, output))
            self.failed.append(name)

    def miss(self, name, reason):
        print("%s: %s" % (name, reason))
        self.failed.append(name)

    def summary(self):
        print("%d passed, %d failed" % (len(self.passed), len(self.failed)))
        return 1 if self.failed else 0


def run_command(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def text_copy(original, file_name):
    """Puts a fault into a copy of one text file. A fault that returns None leaves the file out."""
    def put_in(fault, folder):
        changed = fault(original)
        if changed == original:
            return None
        path = os.path.join(folder, file_name)
        if changed is not None:
            with open(path, "w") as out:
                out.write(changed)
        return path
    return put_in


def run(faults, check, put_in, prefix=""):
    """check(inputs, work) runs the check and gives its exit code and output, on the unchanged
    input when inputs is None. put_in(fault, folder) gives the faulty inputs, or None when the
    fault changed nothing."""
    tally = Tally()
    with tempfile.TemporaryDirectory() as folder:
        code, output = check(None, os.path.join(folder, "unchanged"))
        if code != 0:
            print("the unchanged input fails the check:\n" + output)
            return 1

        for fault, expected in faults:
            name = fault.__name__.replace("_", " ")
            place = os.path.join(folder, fault.__name__)
            os.makedirs(place)
            inputs = put_in(fault, place)
            if inputs is None:
                tally.miss(name, "the fault could not be put in")
                continue
            code, output = check(inputs, os.path.join(place, "work"))
            tally.expect(name, code, output, expected, prefix=prefix)
    return tally.summary()


def run_on_levels(faults, script, description, file_name="faulty.v", option=None, reference=None):
    """Faults in the bank's file, for a check that takes LEVEL=FILE pairs, after option where one
    is named. The pairs given after reference go to the check unchanged."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument(option or "levels", nargs=2, metavar="LEVEL=FILE", help="the bank's pair first")
    if reference:
        parser.add_argument(reference, nargs=2, required=True, metavar="LEVEL=FILE")
    args = vars(parser.parse_args())
    pairs = args[(option or "levels").lstrip("-")]

    level, _, path = pairs[0].partition("=")
    with open(path) as text:
        original = text.read()

    def check(copy, work):
        command = [sys.executable, script] + ([option] if option else [])
        command += pairs if copy is None else ["%s=%s" % (level, copy), pairs[1]]
        if reference:
            command += [reference] + args[reference.lstrip("-")]
        return run_command(command)
    return run(faults, check, text_copy(original, file_name))
