import argparse
import cmath
import contextlib
import json
import math
import pathlib
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent

HELD_KEPT = "twiddle.held_kept_on_load"
WITHOUT_BIT_7 = "twiddle.compare_without_bit_7"


# TWIDDLE REGISTER REPLAY
# The model computes every butterfly with the true twiddle word. The replay
# walks the issue order of the IFFT sequencer instead and uses the word that
# a copy of the RTL, mutated or not, would have captured at each issue.
# Like the model, the replay leaves out the symbols of a missed context,
# which the IFFT still runs, so a case must not miss a context.
def issue_index(stage, count, window_start):
    if stage == 1:
        return 0
    if stage == 5:
        return (window_start + count) & 0xFF
    return (count << 2 * (5 - stage)) & 0xFF


class Replay:
    def __init__(self, prs, mutant):
        self.prs = prs
        self.mutant = mutant
        self.reset()

    def reset(self):
        self.held = False
        self.address = 0
        self.word = None

    def load(self, index):
        self.address = index
        if self.mutant != HELD_KEPT:
            self.held = False

    def skips(self, index):
        if not self.held:
            return False
        if self.mutant == WITHOUT_BIT_7:
            return (index & 0x7F) == (self.address & 0x7F)
        return index == self.address

    def ifft(self, points, n_re, twiddles, window_start):
        prs = self.prs
        values = [(0, 0)] * prs.FFT_SIZE
        for m in range(n_re):
            values[prs.rev4(m)] = (int(points[m][0]), int(points[m][1]))

        for stage in range(1, 6):
            butterflies = prs.butterflies(stage)
            for count in range(prs.WINDOW_TAPS):
                index = issue_index(stage, count, window_start)
                if not self.skips(index):
                    word = twiddles[index]
                    self.word = tuple(part for shift in (0, 32, 64) for part in prs.unpack_iq(word >> shift))
                    self.address = index
                    self.held = True
                addresses, _ = butterflies[index if stage == 5 else count]
                operands = [(0, 0) if stage == 1 and prs.rev4(address) >= n_re else values[address]
                            for address in addresses]
                for address, value in zip(addresses, prs.radix4(operands, self.word)):
                    values[address] = value
        return values

    def pipeline(self, res, n_id, ns, symbol, twiddles, window_start):
        prs = self.prs
        z = prs.correlate(res, n_id, ns, symbol)
        return prs.power(prs.window(self.ifft(z, len(res), twiddles, window_start), window_start))


@contextlib.contextmanager
def replayed(prs, mutant):
    replay = Replay(prs, mutant)
    pipeline, write, core_reset = prs.symbol_pipeline, prs.Block.write, prs.Block.core_reset

    def replay_write(block, addr, data, strb=0xF):
        if (addr & 0xFFC) == prs.TW_DATA2 and strb == 0xF and not (block.core_in_reset or block.axi_in_reset):
            replay.load(block.tw_index)
        return write(block, addr, data, strb)

    def replay_core_reset(block, hold=False):
        replay.reset()
        return core_reset(block, hold)

    prs.symbol_pipeline = replay.pipeline
    prs.Block.write = replay_write
    prs.Block.core_reset = replay_core_reset
    try:
        yield
    finally:
        prs.symbol_pipeline = pipeline
        prs.Block.write = write
        prs.Block.core_reset = core_reset


# CASES
def tone_points(count, paths, amplitude, size=1024):
    """Correlator outputs of paths, each (IFFT point, relative gain)."""
    points = []
    for m in range(count):
        value = sum(gain * cmath.exp(-2j * math.pi * m * point / size) for point, gain in paths) * amplitude
        points.append((round(value.real), round(value.imag)))
    return points


def twiddle_reload(gen):
    """One twiddle word rewritten at index 0, alone, between two symbols."""
    prs = gen.prs
    case = gen.prepare("twiddle_reload")
    case.set_entry(0, gen.entry(layer=0, start_symbol=3, slot_offset=2, period=20, sequence_id=515,
                                window_start=0))
    case.doorbell(2)
    case.occasion_symbols(0, 2)
    case.sync()

    words = prs.twiddle_words()
    case.write(prs.TW_INDEX, 0)
    case.write(prs.TW_DATA0, words[0] & 0xFFFFFFFF)
    case.write(prs.TW_DATA1, words[0] >> 32 & 0xFFFFFFFF)
    case.write(prs.TW_DATA2, words[0] >> 64 & 0xFFFFFFFF)
    case.read(prs.TW_INDEX)

    case.doorbell(22)
    case.occasion_symbols(0, 22)
    case.check_status()
    return case


def twiddle_window_124(gen):
    """Window start 380: pass 5 opens at index 0x7C after 0xFC, and the strongest path sits on tap 0."""
    prs = gen.prs
    case = gen.prepare("twiddle_window_124")
    e = gen.entry(layer=1, start_symbol=6, slot_offset=4, period=20, comb=gen.WHOLE_COMB, prb_count=gen.WHOLE_PRB,
                  sequence_id=2124, window_start=380, fp_shift=2)
    case.set_entry(0, e)
    case.doorbell(4)
    points = tone_points(prs.n_re(e), ((380, 1.0), (380 + 37, 0.55)), 11000)
    case.send_points(0, 4, 6, points)
    case.check_status()
    return case


def twiddle_window_129(gen):
    """Window start 129 ends pass 5 at index 0x80, so the next symbol's pass 1 opens at 0x00."""
    case = gen.prepare("twiddle_window_129")
    case.set_entry(0, gen.entry(layer=0, start_symbol=2, slot_offset=6, period=20, sequence_id=1290,
                                window_start=129))
    case.set_entry(1, gen.entry(layer=1, start_symbol=3, slot_offset=6, period=20, sequence_id=1291,
                                window_start=0))
    case.doorbell(6)
    case.occasion_symbols(0, 6)
    case.occasion_symbols(1, 6)
    case.check_status()
    return case


# case and the mutants whose results it must change
CASES = [
    (twiddle_reload, [HELD_KEPT]),
    (twiddle_window_124, [WITHOUT_BIT_7]),
    (twiddle_window_129, [WITHOUT_BIT_7]),
]


# GENERATION
def load_generator(source):
    sys.path.insert(0, str(source / "tests"))
    import gen_cases
    return gen_cases


def describe(prs, word):
    fields = prs.result_fields(word)
    return (f"entry {fields['entry']} peak {fields['peak_power']} at {fields['peak_tap']} "
            f"first {fields['first_tap']}")


def first_difference(prs, expected, predicted):
    if len(expected) != len(predicted):
        return f"{len(predicted)} results instead of {len(expected)}"
    for number, (want, got) in enumerate(zip(expected, predicted)):
        if want != got:
            return f"result {number}: {describe(prs, got)} instead of {describe(prs, want)}"
    return None


def generate(args):
    source = ROOT / args.src
    gen = load_generator(source)
    prs = gen.prs
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    gen.CASES = out
    gen.STAMP = f"// Generated by eco/lp_cases.py with the case machinery of {args.src}/tests; do not edit."

    wanted = set(args.names.split(",")) if args.names else None
    for build, mutants in CASES:
        if wanted and build.__name__ not in wanted:
            continue
        case = build(gen)
        expected = case.model.results()

        # The unchanged replay must agree with the model word for word before
        # it can stand for a mutant.
        with replayed(prs, None):
            replay = build(gen).model.results()
        difference = first_difference(prs, expected, replay)
        if difference:
            sys.exit(f"{case.name}: the replay of the unchanged RTL disagrees with the model, {difference}")

        predictions = []
        for mutant in mutants:
            with replayed(prs, mutant):
                difference = first_difference(prs, expected, build(gen).model.results())
            if not difference:
                sys.exit(f"{case.name}: {mutant} gives the model's results, so the case cannot catch it")
            predictions.append(f"  {mutant}: {difference}")

        commands, beats, results, cost = case.finish()
        print(f"{case.name}: {commands} commands, {beats} beats, {results} results, about {cost} cycles")
        print("  expected: " + "; ".join(describe(prs, word) for word in expected))
        print("\n".join(predictions))


# JUDGING
FAILED_RUN = re.compile(r"^\s+fail run/test=([^,\s]+),cases=[^:]*: (.*?)(, after: .*|; see .*)?$")


def judge(args):
    sys.path.insert(0, str(ROOT / "eco"))
    import lp_gate_mutants as gate

    source = ROOT / args.src
    cases = ROOT / args.cases
    work = ROOT / args.work
    names = [build.__name__ for build, _ in CASES]
    for name in names:
        for suffix in ("cmd", "beats", "results"):
            if not (cases / f"{name}.{suffix}").is_file():
                sys.exit(f"missing case file {args.cases}/{name}.{suffix}; run eco/lp_cases.py generate first")
    killers = {mutant: [build.__name__ for build, targets in CASES if mutant in targets]
               for mutant in (HELD_KEPT, WITHOUT_BIT_7)}

    # Every copy is made before the first run starts, since build/lp/src is
    # made anew whenever the patch changes.
    changes = {change["name"]: change for change in gate.mutant_list(gate.split_halves(source))}
    macros = json.loads((source / "design.json").read_text())["macros"]
    copies = []
    for name in ["none", *killers]:
        label = name.removeprefix("twiddle.")
        copy = work / "twiddle_copies" / label
        gate.make_copy(source, copy, changes[name], without_assertion=False, macros=macros)
        design = json.loads((copy / "design.json").read_text())
        design["bench"]["data"] = [args.cases]
        design["bench"]["plusargs"] = [f"+test={case} +cases={args.cases}/" for case in names]
        (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        copies.append((name, copy, work / f"twiddle_{label}", work / f"twiddle_{label}.log"))

    args.runs = len(names)
    started = time.monotonic()

    def run(item):
        name, copy, out, log = item
        result = gate.run_bench(args, copy, out, log)
        if name == "none":
            result["verdict"] = result["verdict"].replace("survived", "passes").replace("killed", "fails")
        failed = {}
        for line in log.read_text().splitlines():
            match = FAILED_RUN.match(line)
            if match:
                failed[match.group(1)] = match.group(2)
        print(f"{name}: {result['verdict']}", flush=True)
        return name, result, failed

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run, copies))

    lines = [
        f"# Generated by eco/lp_cases.py judge (make {args.target}) from {args.src}; do not edit.",
        f"# Cases {', '.join(names)} from {args.cases}, judged by: signoff run {args.config} "
        f"--only design,bench with -j {args.threads}, {args.jobs} runs side by side.",
        "",
    ]
    problems = []
    for name, result, failed in outcomes:
        verdict = result["verdict"]
        lines.append(f"{name}: {verdict} ({result['seconds']:.0f} s)")
        for case, reason in failed.items():
            lines.append(f"  {case}: {reason}")
        if verdict.startswith("error"):
            problems.append(f"FAIL {name}: {verdict}")
        elif name == "none":
            if verdict != "passes":
                problems.append(f"FAIL the unchanged copy does not pass: {verdict}")
        elif verdict == "survived":
            problems.append(f"FAIL {name} survived the cases")
        else:
            missed = [case for case in killers[name] if case not in failed]
            if missed:
                problems.append(f"FAIL {name} passed {', '.join(missed)}, which must catch it")

    lines += ["", "RESULT"]
    lines += problems or ["the unchanged copy passed, and each mutant failed every case aimed at it"]
    lines.append(f"{len(copies)} copies in {(time.monotonic() - started) / 60:.1f} minutes")
    table = ROOT / args.table
    table.write_text("\n".join(lines) + "\n")
    print(table.read_text())
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("generate")
    writer.add_argument("--src", default="build/lp/src")
    writer.add_argument("--out", default="build/lp/tests/cases_extra")
    writer.add_argument("--names", default="", help="comma-separated case names; all by default")

    checker = commands.add_parser("judge")
    checker.add_argument("--src", default="build/lp/src")
    checker.add_argument("--cases", default="build/lp/tests/cases_extra")
    checker.add_argument("--work", default="build/lp/tests")
    checker.add_argument("--table", default="build/lp/tests/twiddle_tests.txt")
    checker.add_argument("--config", default="signoff/grasse_prs_lp.toml")
    checker.add_argument("--jobs", type=int, default=2)
    checker.add_argument("--threads", type=int, default=4)
    checker.add_argument("--timeout", type=int, default=1800)
    checker.add_argument("--target", default="lp-twiddle-tests", help="the make target named in the table")

    args = parser.parse_args()
    args.src = args.src.rstrip("/")
    if args.command == "generate":
        generate(args)
    else:
        args.cases = args.cases.rstrip("/")
        judge(args)


if __name__ == "__main__":
    main()
