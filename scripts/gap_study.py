#!/usr/bin/env python3
"""The speed grade's gap study: the released layouts timed flat with the grade's constraints, every
endpoint's worst path sorted into path classes, and a table of worst slack, total negative slack
and failing endpoints for each class."""

import argparse
import concurrent.futures
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta  # noqa: E402

ROOT = flat_sta.ROOT

# Path classes, the first match of start and end (Tcl regular expressions on the flat names).
# A bank's names start with its instance, u_bank0/ to u_bank3/.
BANK = r"^u_bank[0-3]/"
CLASSES = [
    ("ports_to_tags", r"^(ld[01]|st)_", r"^u_tag[01]\.u_ram/"),
    ("ports_other", r"^(ld[01]|st)_", r"."),
    ("tag_compare", r"^(u_tag[01]\.u_ram/|u_load_ctrl\.s1_tag)", r"."),
    ("hit_to_bank0_rams", r"^u_(?!bank)", r"^u_bank0/u_way[0-3]\.u_ram/"),
    ("hit_to_bank1_rams", r"^u_(?!bank)", r"^u_bank1/u_way[0-3]\.u_ram/"),
    ("hit_to_bank2_rams", r"^u_(?!bank)", r"^u_bank2/u_way[0-3]\.u_ram/"),
    ("hit_to_bank3_rams", r"^u_(?!bank)", r"^u_bank3/u_way[0-3]\.u_ram/"),
    ("bank_read", BANK + r"u_way[0-3]\.u_ram/", BANK),
    ("bank_internal", BANK, BANK),
    ("return_to_ports", r".", r"^(ld[01]|st)_"),
    ("return", BANK, r"^u_return[01]\."),
    ("return_internal", r"^u_return[01]\.", r"."),
    ("store_queue", r"^u_store_queue\.", r"."),
    ("store_queue", r".", r"^u_store_queue\."),
    ("fill_evict", r"^(fill_|evict_|u_fill_ctrl\.|u_meta\.)", r"."),
    ("fill_evict", r".", r"^(fill_|evict_|u_fill_ctrl\.|u_meta\.)"),
    ("register_file", r"^(reg_|u_reg_port\.|u_registers\.)", r"."),
    ("register_file", r".", r"^(reg_|u_reg_port\.|u_registers\.)"),
    ("top_to_banks", r"^u_", BANK),
    ("banks_to_top", BANK, r"."),
    ("scan", r"^scan_", r"."),
    ("scan", r".", r"^scan_"),
    ("other", r".", r"."),
]

SESSIONS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "FF", "min")]


def run_session(args, libraries, mode, corner, side):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, "%s_%s_%s" % (mode, corner, side))
    rules = os.path.join(work, "rules.txt")
    with open(rules, "w") as out:
        for name, start, end in CLASSES:
            out.write("%s {%s} {%s}\n" % (name, start, end))
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": "l1d_cache",
        "FLAT_LEFS": " ".join(flat_sta.lefs()),
        "FLAT_LIBS": " ".join(libraries[corner]),
        "FLAT_NETLISTS": " ".join(os.path.abspath(flat_sta.need_file(p, "netlist")) for p in (args.top_netlist, args.bank_netlist)),
        "FLAT_SPEF": os.path.abspath(flat_sta.need_file(args.top_spef.format(corner=corner), "top parasitics")),
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % (bank, os.path.abspath(flat_sta.need_file(args.bank_spef.format(corner=corner),
                                                                                            "bank parasitics")))
                                     for bank in flat_sta.BANKS),
        "FLAT_SDC": os.path.abspath(flat_sta.need_file(args.sdc, "constraints")),
        "GAP_RULES": rules,
        "GAP_SIDE": side,
        "GAP_SLACK_MAX": str(args.slack_max),
        "GAP_ENDPOINTS": stem + ".endpoints",
        "GAP_PATHS": stem + ".paths",
    })
    for name in (stem + ".endpoints", stem + ".paths"):
        if os.path.exists(name):
            os.remove(name)
    command = [args.tool, "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts", "gap_study.tcl")]
    started = time.time()
    code = flat_sta.run_tool(command, environment, stem + ".log", args.timeout, work)
    if code != 0:
        raise flat_sta.CheckError("%s ended with code %d (log %s.log)" % (args.tool, code, stem))
    print("gap_study: %s %s %s timed in %.0f s" % (mode, corner, side, time.time() - started), file=sys.stderr)
    return stem


def read_endpoints(stem):
    classes = {}
    count = None
    with open(stem + ".endpoints") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if words and words[0] == "path" and len(words) == 5:
                found = classes.setdefault(words[1], {"worst": None, "tns": 0.0, "failing": 0, "endpoints": 0})
                slack = float(words[2])
                found["endpoints"] += 1
                if found["worst"] is None or slack < found["worst"][0]:
                    found["worst"] = (slack, words[3], words[4])
                if slack < 0:
                    found["tns"] += slack
                    found["failing"] += 1
            elif words and words[0] == "paths" and len(words) == 2:
                count = int(words[1])
            else:
                raise flat_sta.CheckError("%s.endpoints line %d cannot be read: %s" % (stem, number, line[:120]))
    if count is None:
        raise flat_sta.CheckError("%s.endpoints ends early" % stem)
    if count != sum(c["endpoints"] for c in classes.values()):
        raise flat_sta.CheckError("%s.endpoints lists %d paths and counts %d" % (
            stem, sum(c["endpoints"] for c in classes.values()), count))
    return classes


def table(args):
    # the sessions run side by side on libraries written once
    folder = os.path.join(os.path.abspath(args.work), "liberty")
    libraries = {corner: flat_sta.libraries(corner, folder) for corner in sorted({s[1] for s in SESSIONS})}
    with concurrent.futures.ThreadPoolExecutor(len(SESSIONS)) as pool:
        stems = list(pool.map(lambda session: run_session(args, libraries, *session), SESSIONS))
    order = []
    for name, _, _ in CLASSES:
        if name not in order:
            order.append(name)
    lines = []
    for (mode, corner, side), stem in zip(SESSIONS, stems):
        classes = read_endpoints(stem)
        lines.append("%s at %s, %s, endpoints with slack under %s ps" % ("setup" if side == "max" else "hold", corner, mode, args.slack_max))
        lines.append("%-20s %10s %12s %8s %9s  %s" % ("class", "worst ps", "TNS ps", "failing", "endpoints", "worst path"))
        for name in order:
            if name not in classes:
                continue
            found = classes[name]
            slack, start, end = found["worst"]
            lines.append("%-20s %10.1f %12.1f %8d %9d  %s -> %s" % (name, slack, found["tns"], found["failing"], found["endpoints"], start, end))
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} is replaced by SS or FF")
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--slack-max", type=float, default=100000.0, help="endpoints with slack under this, in ps")
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        return table(args)
    except flat_sta.CheckError as error:
        print("gap_study: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
