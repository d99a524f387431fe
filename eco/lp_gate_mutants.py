import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent

CUT = "cuts an enable short"
HELD = "holds a gate open longer"
OTHER = "other"

# MUTANTS
# name, file, text, replacement, class, and the reason a survivor may stand
# (for a cut-short mutant, the run that would catch it)
GATE_ENABLE = "assign gate_enable = enable;"
GATE_PIN = ".enable      (gate_enable),"
TEST_PIN = ".test_enable (test_enable),"
POWER_ONLY = "power, not function: the macro sees extra clock edges with ce_in low"

WRAPPERS = [
    ("bank", "rtl/prs_sram_256x32.sv"),
    ("wide", "rtl/prs_sram_256x128.sv"),
]

WRAPPER_MUTANTS = [
    ("stuck_0", GATE_ENABLE, "assign gate_enable = 1'b0;", CUT, ""),
    ("stuck_1", GATE_ENABLE, "assign gate_enable = 1'b1;", HELD, POWER_ONLY),
    ("and_address_0", GATE_ENABLE, "assign gate_enable = enable & address[0];", CUT, ""),
    ("and_address_7", GATE_ENABLE, "assign gate_enable = enable & address[7];", CUT, ""),
    ("reads_only", GATE_ENABLE, "assign gate_enable = enable & !write;", CUT, ""),
    ("writes_only", GATE_ENABLE, "assign gate_enable = enable & write;", CUT, ""),
    ("or_write", GATE_ENABLE, "assign gate_enable = enable | write;", HELD,
     "no change at all: write is never set without enable"),
    ("or_address_0", GATE_ENABLE, "assign gate_enable = enable | address[0];", HELD, POWER_ONLY),
    ("test_inverted", TEST_PIN, ".test_enable (!test_enable),", HELD,
     "power, not function: test_mode is low in every run, so the gate is always open"),
    ("pin_address_0", GATE_PIN, ".enable      (gate_enable & address[0]),", CUT, ""),
]

# In the derivative grasse_prs_m64 the wide wrapper is two 256 x 64 halves,
# each with its own enable (which is also its ce_in), write and clock gate.
# The wrapper mutants then change one half alone.
HALVES = ("low", "high")
HALF_READS = ("power, not function: the half reads at every edge, and the units take read data only after "
              "their own access")
HALF_MUTANTS = [
    ("enable_stuck_0", "enable", "1'b0", CUT, ""),
    ("enable_stuck_1", "enable", "1'b1", HELD, HALF_READS),
    ("enable_and_address_0", "enable", "enable & address[0]", CUT, ""),
    ("enable_and_address_7", "enable", "enable & address[7]", CUT, ""),
    ("enable_reads_only", "enable", "enable & !write", CUT, ""),
    ("enable_writes_only", "enable", "enable & write", CUT, ""),
    ("enable_or_write", "enable", "enable | write", HELD, "no change at all: write is never set without enable"),
    ("enable_or_address_0", "enable", "enable | address[0]", HELD, HALF_READS),
    ("gate_stuck_0", "gate", "1'b0", CUT, ""),
    ("gate_stuck_1", "gate", "1'b1", HELD, POWER_ONLY),
    ("gate_address_0", "gate", "enable_{half} & address[0]", CUT, ""),
    ("gate_test_inverted", "test", "!test_enable", HELD,
     "power, not function: test_mode is low in every run, so the gate is always open"),
    ("write_stuck_0", "write", "1'b0", CUT, ""),
    ("write_stuck_1", "write", "1'b1", OTHER, ""),
    ("write_inverted", "write", "!write", CUT, ""),
    ("write_and_address_0", "write", "write & address[0]", CUT, ""),
]

CTRL = "rtl/prs_ifft_ctrl.sv"
TWIDDLE_READ = "assign twiddle_read = issue && !(twiddle_held_q && issue_twiddle == twiddle_address_q);"
CTRL_MUTANTS = [
    ("twiddle.read_every_issue", CTRL, TWIDDLE_READ, "assign twiddle_read = issue;", HELD,
     "power, not function: the repeated read returns the held word"),
    ("twiddle.held_never_set", CTRL,
     "else if (issue)\n        twiddle_held_q <= 1'b1;", "else if (issue)\n        twiddle_held_q <= 1'b0;", HELD,
     "power, not function: every issue reads, as before the patch"),
    ("twiddle.held_kept_on_load", CTRL,
     "if (tw_write)\n        twiddle_held_q <= 1'b0;", "if (tw_write)\n        twiddle_held_q <= twiddle_held_q;", CUT,
     "caught by a load that ends at the next issue's index, such as word 0 alone between two symbols; "
     "the runs end every load at index 255, and the load during an IFFT rewrites words with their own value"),
    ("twiddle.capture_every_read", CTRL,
     "if (read_valid_q && read_twiddle_read_q)\n      capture_twiddle_q",
     "if (read_valid_q)\n      capture_twiddle_q", OTHER,
     "the capture reloads rd_out of a skipped read, which the stopped macro clock holds at the word last read"),
    ("twiddle.compare_inverted", CTRL, "issue_twiddle == twiddle_address_q", "issue_twiddle != twiddle_address_q",
     CUT, ""),
    ("twiddle.compare_without_bit_7", CTRL, "issue_twiddle == twiddle_address_q",
     "issue_twiddle[6:0] == twiddle_address_q[6:0]", CUT,
     "a window start of 124 (mod 256) makes pass 5 skip its first read after index 0xFC of pass 4; "
     "that one wrong tap shows only in a run where it decides the peak or the first tap"),
    ("twiddle.compare_without_bit_0", CTRL, "issue_twiddle == twiddle_address_q",
     "issue_twiddle[7:1] == twiddle_address_q[7:1]", CUT, ""),
    ("twiddle.enable_without_load", CTRL, "twiddle_enable_q <= tw_write || twiddle_read;",
     "twiddle_enable_q <= twiddle_read;", CUT, ""),
]

# The register gates' enables are also the load conditions of their registers,
# so holding one open can change function as well as power.
SCHEDULER = "rtl/prs_scheduler.sv"
REGISTER_GATES = [
    ("start", CTRL, "start_pending || start_now", ""),
    ("pending", CTRL, "intake_done && !start_now",
     "not proven: the waiting symbol's fields reload the intake's done fields, which no intake changes while it waits"),
    ("issue", CTRL, "issue", "power, not function: the issue tag is read only behind issue_valid_q"),
    ("address", CTRL, "intake_hit[set] || read_hit[set] || write_hit[set]",
     "power, not function: the bank address is used only in cycles with the bank enabled"),
    ("load", CTRL, "tw_write", "power, not function: the load word is written only at the edge after tw_write"),
    ("allocate", SCHEDULER, "allocate", ""),
    ("update", SCHEDULER, "allocate || move", ""),
]
COUNT_ENABLE = "assign count_enable = !rst_n || (drop_event"


def mutant(name, path, text, replacement, kind, reason, label=None):
    return dict(name=name, file=path, text=text, replacement=replacement, kind=kind, reason=reason,
                label=label or replacement)


def half_mutant(wrapper, path, half, name, target, value, kind, reason):
    value = value.format(half=half)
    if target in ("enable", "write"):
        signal = f"{target}_{half}".ljust(11)
        text = f"assign {signal} = {target};"
        return mutant(f"{wrapper}.{half}.{name}", path, text, f"assign {signal} = {value};", kind, reason)
    gate = f"u_clock_gate_{half} (\n    .clk         (clk),\n    .enable      (enable_{half}),\n"
    if target == "gate":
        return mutant(f"{wrapper}.{half}.{name}", path, gate, gate.replace(f"(enable_{half})", f"({value})"),
                      kind, reason, f"u_clock_gate_{half} .enable ({value})")
    text = gate + "    .test_enable (test_enable),"
    return mutant(f"{wrapper}.{half}.{name}", path, text, text.replace("(test_enable)", f"({value})"),
                  kind, reason, f"u_clock_gate_{half} .test_enable ({value})")


def split_halves(source):
    text = (source / "rtl/prs_sram_256x128.sv").read_text()
    return "u_macro_low" in text and "u_macro_high" in text


def mutant_list(split=False):
    mutants = [mutant("none", None, "", "", "", "")]
    for wrapper, path in WRAPPERS:
        if split and wrapper == "wide":
            for half in HALVES:
                for fields in HALF_MUTANTS:
                    mutants.append(half_mutant(wrapper, path, half, *fields))
            continue
        for name, text, replacement, kind, reason in WRAPPER_MUTANTS:
            mutants.append(mutant(f"{wrapper}.{name}", path, text, replacement, kind, reason))
    for fields in CTRL_MUTANTS:
        mutants.append(mutant(*fields))

    for gate, path, enable, reason in REGISTER_GATES:
        pin = f".enable      ({enable}),"
        mutants.append(mutant(f"register.{gate}_stuck_0", path, pin, ".enable      (1'b0),", CUT, "",
                              f"u_{gate}_gate .enable (1'b0)"))
        mutants.append(mutant(f"register.{gate}_stuck_1", path, pin, ".enable      (1'b1),", HELD, reason,
                              f"u_{gate}_gate .enable (1'b1)"))
    mutants.append(mutant("register.count_without_reset", SCHEDULER, COUNT_ENABLE,
                          "assign count_enable = (drop_event", CUT, ""))
    mutants.append(mutant("register.count_stuck_1", SCHEDULER, COUNT_ENABLE,
                          "assign count_enable = 1'b1 || (drop_event", HELD, ""))
    return mutants


# COPIES
# One assertion for each clock gate of a wrapper
ASSERTION = re.compile(r"^\s*gate_open_on_access\w*:.*\n", re.M)


def make_copy(source, copy, change, without_assertion, macros=None):
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for part in ("rtl", "model", "tb", "tests"):
        shutil.copytree(source / part, copy / part)

    if change["file"]:
        path = copy / change["file"]
        text = path.read_text()
        found = text.count(change["text"])
        if found != 1:
            raise RuntimeError(f"{change['name']}: the text to change is found {found} times in {change['file']}")
        path.write_text(text.replace(change["text"], change["replacement"]))

    if without_assertion:
        for _, wrapper in WRAPPERS:
            path = copy / wrapper
            text = path.read_text()
            gates = text.count("prs_clock_gate u_")
            text, removed = ASSERTION.subn("", text)
            if removed != gates:
                raise RuntimeError(f"{change['name']}: {removed} gate_open_on_access assertions for {gates} "
                                   f"clock gates in {wrapper}")
            path.write_text(text)

    relative = copy.relative_to(ROOT)
    design = subprocess.run([sys.executable, "eco/design_json.py", "design.json", str(relative)], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    parsed = json.loads(design)
    if macros and macros != parsed["macros"]:
        parsed["macros"] = macros
        design = json.dumps(parsed, indent=2) + "\n"
    (copy / "design.json").write_text(design)


# BENCH
FAILED_RUN = re.compile(r"^\s+fail run/test=([^,\s]+)[^:]*:")
CHECK_LINE = re.compile(r"^(PASS|FAIL)\s+(design|bench)\s+(\d+) of (\d+) items passed")


def run_bench(args, copy, out, log):
    command = ["signoff", "run", args.config, "--only", "design,bench", "-D", f"src={copy.relative_to(ROOT)}",
               "-j", str(args.threads), "--out", str(out.relative_to(ROOT))]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"time-out after {args.timeout} s\n"
    log.write_text(" ".join(command) + "\n" + output)

    checks = {}
    failed = []
    for line in output.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(2)] = match.group(1)
        match = FAILED_RUN.match(line)
        if match:
            failed.append(match.group(1))

    fired = False
    for run_log in sorted((out / "bench").glob("run.*.log")):
        if "gate_open_on_access" in run_log.read_text(errors="replace"):
            fired = True

    if checks.get("design") != "PASS":
        verdict = "error: design check did not pass"
    elif checks.get("bench") == "PASS":
        verdict = "survived"
    elif checks.get("bench") == "FAIL" and failed:
        verdict = "killed: " + describe_runs(failed, args.runs)
    else:
        verdict = "error: no bench verdict"
    return dict(verdict=verdict, fired=fired, seconds=time.monotonic() - started)


def describe_runs(failed, total):
    if len(failed) == total:
        return f"all {total} runs"
    return ", ".join(failed)


def judge(args, source, change):
    try:
        return judge_copy(args, source, change)
    except (OSError, RuntimeError, subprocess.CalledProcessError, ValueError) as error:
        print(f"{change['name']}: error: {error}", flush=True)
        return dict(change, verdict=f"error: {error}", fired=False, alone="", seconds=0.0)


def judge_copy(args, source, change):
    folder = args.work / change["name"]
    make_copy(source, folder / "src", change, without_assertion=False, macros=args.macros)
    result = run_bench(args, folder / "src", folder / "run", folder / "run.log")
    if not change["file"] and result["verdict"] == "survived":
        result["verdict"] = "passes"

    # The bench stops at the first failed assertion, so a mutant that fires it
    # runs again without the assertion to show what the bench alone sees.
    alone = ""
    if result["fired"] and change["file"]:
        make_copy(source, folder / "src_bench", change, without_assertion=True, macros=args.macros)
        second = run_bench(args, folder / "src_bench", folder / "run_bench", folder / "run_bench.log")
        alone = second["verdict"]
        result["seconds"] += second["seconds"]
    print(f"{change['name']}: {result['verdict']}" + (f" (bench alone: {alone})" if alone else ""), flush=True)
    return dict(change, alone=alone, **result)


# TABLE
def digest(folder):
    total = hashlib.sha256()
    for path in sorted(folder.glob("*.sv")):
        total.update(path.name.encode() + b"\0" + path.read_bytes())
    return total.hexdigest()[:16]


def change_text(result):
    if not result["file"]:
        return "none"
    label = " ".join(result["label"].split())
    return f"{pathlib.Path(result['file']).name}: {label}"


def write_table(args, results, seconds):
    columns = ["mutant", "change", "class", "verdict", "assertion", "bench alone"]
    rows = []
    for result in results:
        rows.append([
            result["name"],
            change_text(result),
            result["kind"] or "-",
            result["verdict"],
            "fired" if result["fired"] else "silent",
            result["alone"] or "-",
        ])
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]

    lines = [
        f"# Generated by eco/lp_gate_mutants.py (make {args.target}) from {args.src}; do not edit.",
        f"# RTL digest {args.digest} (sha256 over the names and contents of rtl/*.sv, first 16 digits).",
        f"# Each mutant is one change to a copy, judged by: signoff run {args.config} --only design,bench",
        f"# with -j {args.threads}, {args.jobs} runs side by side.",
        "",
        "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(),
        "  ".join("-" * width for width in widths),
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    survivors = [result for result in results if result["verdict"] == "survived" and result["file"]]
    lines += ["", "SURVIVORS"]
    for result in survivors:
        kind = result["kind"] + (", a finding" if result["kind"] == CUT else "")
        lines.append(f"{result['name']} ({kind}): {result['reason'] or 'no reason given'}")
    if not survivors:
        lines.append("none")

    problems = find_problems(results)
    lines += ["", "RESULT"]
    lines += problems or ["every cut-short mutant was killed, and the unchanged copy passed"]
    lines.append(f"{len(results) - 1} mutants in {seconds / 60:.1f} minutes")
    args.table.write_text("\n".join(lines) + "\n")
    return problems


def find_problems(results):
    problems = []
    for result in results:
        if result["verdict"].startswith("error") or result["alone"].startswith("error"):
            problems.append(f"FAIL {result['name']}: {result['verdict']} {result['alone']}".rstrip())
        elif not result["file"] and result["verdict"] != "passes":
            problems.append(f"FAIL the unchanged copy does not pass: {result['verdict']}")
        elif result["kind"] == CUT and result["verdict"] == "survived":
            problems.append(f"FAIL {result['name']} cuts an enable short and survived")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default="build/lp/src")
    parser.add_argument("--work", default="build/lp/tests/mutants")
    parser.add_argument("--table", default="build/lp/tests/gate_mutants.txt")
    parser.add_argument("--config", default="signoff/grasse_prs_lp.toml")
    parser.add_argument("--only", default="", help="comma-separated mutant names; the unchanged copy always runs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--target", default="lp-gate-mutants", help="the make target named in the table")
    args = parser.parse_args()

    source = ROOT / args.src
    args.macros = json.loads((source / "design.json").read_text())["macros"]
    args.work = ROOT / args.work
    args.table = ROOT / args.table
    design = json.loads((ROOT / "design.json").read_text())
    args.runs = len(design["bench"]["plusargs"])

    split = split_halves(source)
    mutants = mutant_list(split)
    if args.only:
        wanted = set(args.only.split(","))
        unknown = wanted - {change["name"] for change in mutants}
        if unknown:
            sys.exit(f"unknown mutants: {', '.join(sorted(unknown))}")
        mutants = [change for change in mutants if not change["file"] or change["name"] in wanted]

    # Every copy comes from one snapshot, since build/lp/src is made anew
    # whenever the patch changes, which can happen during the run.
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    snapshot = args.work / "source"
    for part in ("rtl", "model", "tb", "tests"):
        shutil.copytree(source / part, snapshot / part)
    args.digest = digest(snapshot / "rtl")
    if split_halves(snapshot) != split:
        sys.exit(f"{args.src} changed between reading and copying its wrapper")
    source = snapshot
    args.table.parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda change: judge(args, source, change), mutants))

    problems = write_table(args, results, time.monotonic() - started)
    print(args.table.read_text())
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
