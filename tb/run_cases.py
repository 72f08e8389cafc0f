#!/usr/bin/env python3
"""Run the testbench scenarios on both wrapper sets and print one line per case."""
import argparse
import concurrent.futures
import os
import re
import select
import subprocess
import sys
import threading
import time

CASE = re.compile(r"^CASE (\S+) (PASS|FAIL)(?: (.*))?$")


def scenarios(binary):
    out = subprocess.run([binary, "+scenario=list"], capture_output=True, text=True, timeout=60)
    names = out.stdout.split()
    if out.returncode or not names:
        raise RuntimeError(f"{binary} gave no scenario list")
    return names


LOG_LIMIT = 64 << 20   # bytes of output a run may write before it is stopped
STOP = threading.Event()  # set by --first-failure once a case has failed


def run_one(binary, scenario, plusargs, log, timeout):
    # A fault that makes an assertion fire on every clock would otherwise
    # fill the disk, so a run that writes past the limit is stopped and fails.
    if STOP.is_set():
        return None
    cmd = [binary, f"+scenario={scenario}"] + plusargs
    deadline = time.monotonic() + timeout
    written = 0
    with open(log, "wb") as out:
        proc = subprocess.Popen(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                cwd=os.path.dirname(log))
        while True:
            if STOP.is_set():
                proc.kill()
                proc.wait()
                return None
            if time.monotonic() > deadline:
                proc.kill()
                proc.wait()
                return [(scenario, False, f"timed out after {timeout} s")]
            ready, _, _ = select.select([proc.stdout], [], [], 1.0)
            if not ready:
                continue
            chunk = os.read(proc.stdout.fileno(), 1 << 16)
            if not chunk:
                break
            written += len(chunk)
            if written > LOG_LIMIT:
                proc.kill()
                proc.wait()
                return [(scenario, False, f"stopped after writing {LOG_LIMIT >> 20} MB of output")]
            out.write(chunk)
        code = proc.wait()
    cases = []
    with open(log, errors="replace") as text:
        for line in text:
            match = CASE.match(line.rstrip("\n"))
            if match:
                cases.append((match.group(1), match.group(2) == "PASS", match.group(3) or ""))
    if not cases:
        cases.append((scenario, False, f"no case result, exit code {code}"))
    elif code not in (0, 1) or (code == 1 and all(c[1] for c in cases)):
        cases.append((scenario, False, f"exit code {code}"))
    return cases


def equivalence(runs_dir, name, tag):
    """Compare the hash files of the fpga and silicon runs of one tag."""
    files = [os.path.join(runs_dir, f"{variant}_{tag}.hash") for variant in ("fpga", "silicon")]
    try:
        a, b = (open(path).read().split() for path in files)
        frames, common = int(a[1]), [int(a[2]), int(b[2])]
    except (OSError, ValueError, IndexError):
        return (name, False, "hash of a run is missing or unreadable")
    same = a == b and frames > 0 and common == [0, 0]
    return (name, same, f"fpga {a[0]} over {a[1]} frames, silicon {b[0]} over {b[1]} frames, "
                        f"coincident edge steps {common[0]} and {common[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--variants", default="silicon,fpga")
    parser.add_argument("--only", default="")
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("--seeds", default="1,2,3", help="clock phase seeds for the silicon set")
    parser.add_argument("--equivalence-seeds", default="2,3,4",
                        help="clock phase seeds at which both sets run i60 in both divider phases")
    parser.add_argument("--release-frames",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                                             "release_frames.txt"),
                        help="job frames that release 1.0 showed, by run")
    parser.add_argument("--first-failure", action="store_true",
                        help="stop every run once a case has failed")
    args = parser.parse_args()

    runs_dir = os.path.join(args.build, "runs")
    os.makedirs(runs_dir, exist_ok=True)
    for old in os.listdir(runs_dir):
        if old.endswith((".hash", ".log", ".frames")):
            os.remove(os.path.join(runs_dir, old))
    results = []
    work = []
    for variant in args.variants.split(","):
        binary = os.path.join(args.build, variant, "Vvpu_top")
        try:
            names = scenarios(binary)
        except Exception as error:  # missing or broken build
            results.append((f"{variant}/build", False, str(error)))
            continue
        if args.only:
            names = [n for n in names if n in args.only.split(",")]
        for name in names:
            phases = ["0", "1"] if name == "i60" else ["0"]
            for phase in phases:
                tag = f"{variant}_{name}" + (f"_phase{phase}" if len(phases) > 1 else "")
                plus = [f"+div_phase={phase}", f"+hash={os.path.join(runs_dir, tag + '.hash')}"]
                plus += args.extra.split() if args.extra else []
                prefix = f"{variant}/phase{phase}" if len(phases) > 1 else variant
                work.append((prefix, tag, binary, name, plus, os.path.join(runs_dir, tag + ".log")))
            # Every clock gate switching from job to job, on both sets
            if name == "gates" and args.equivalence_seeds:
                for seed in args.equivalence_seeds.split(","):
                    tag = f"{variant}_gates_seed{seed}"
                    plus = [f"+seed={seed}", f"+hash={os.path.join(runs_dir, tag + '.hash')}"]
                    plus += args.extra.split() if args.extra else []
                    work.append((f"{variant}/seed{seed}", tag, binary, name, plus, os.path.join(runs_dir, tag + ".log")))
            if name == "i60" and args.equivalence_seeds:
                for seed in args.equivalence_seeds.split(","):
                    for phase in ("0", "1"):
                        tag = f"{variant}_i60_seed{seed}_phase{phase}"
                        plus = [f"+seed={seed}", f"+div_phase={phase}", f"+hash={os.path.join(runs_dir, tag + '.hash')}"]
                        plus += args.extra.split() if args.extra else []
                        work.append((f"{variant}/seed{seed}/phase{phase}", tag, binary, name, plus,
                                     os.path.join(runs_dir, tag + ".log")))
            if variant != "silicon":
                continue
            for seed in args.seeds.split(",")[1:]:
                if name == "gates" and seed in args.equivalence_seeds.split(","):
                    continue
                tag = f"{variant}_{name}_seed{seed}"
                plus = [f"+seed={seed}"] + (args.extra.split() if args.extra else [])
                work.append((f"{variant}/seed{seed}", tag, binary, name, plus, os.path.join(runs_dir, tag + ".log")))

    # Same input, other SDRAM power-up contents
    binary = os.path.join(args.build, "silicon", "Vvpu_top")
    if "silicon" in args.variants and (not args.only or "s5_powerup" in args.only.split(",")) \
            and os.path.exists(binary):
        tag = "silicon_s5_powerup_sdram2"
        work.append(("silicon/sdram2", tag, binary, "s5_powerup",
                     ["+sdram_seed=2", f"+hash={os.path.join(runs_dir, tag + '.hash')}"],
                     os.path.join(runs_dir, tag + ".log")))

    # The checks must catch a planted fault in the decoder's view of the output
    binary = os.path.join(args.build, "silicon", "Vvpu_top")
    if "silicon" in args.variants and not args.only and os.path.exists(binary):
        work.append(("silicon", "planted", binary, "p30", ["+plant_decoder_fault"],
                     os.path.join(runs_dir, "planted_fault.log")))

    if args.first_failure and not all(ok for _, ok, _ in results):
        STOP.set()
    # Every run but the planted one lists the job frames it showed
    work = [(prefix, tag, binary, name, plus + ([] if tag == "planted" else
             [f"+frames={os.path.join(runs_dir, tag + '.frames')}"]), log)
            for prefix, tag, binary, name, plus, log in work]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, binary, name, plus, log, args.timeout): (prefix, tag)
                   for prefix, tag, binary, name, plus, log in work}
        unfinished = 0
        for future in concurrent.futures.as_completed(futures):
            prefix, tag = futures[future]
            if future.result() is None:
                unfinished += 1
                continue
            if tag == "planted":
                log = os.path.join(runs_dir, "planted_fault.log")
                text = open(log).read() if os.path.exists(log) else ""
                caught = any(not ok for _, ok, _ in future.result()) and "CRC on Y" in text \
                    and "matches no job" in text
                results.append(("planted_decoder_fault_caught", caught,
                                "a flipped luma bit gave a CRC error and a frame mismatch" if caught
                                else "the flipped luma bit went unnoticed"))
                if args.first_failure and not caught:
                    STOP.set()
                continue
            for name, ok, detail in future.result():
                results.append((f"{prefix}/{name}", ok, detail))
            if args.first_failure and not all(ok for _, ok, _ in future.result()):
                STOP.set()

    # The comparisons below need every run
    if STOP.is_set():
        report(results)
        print(f"stopped after the first failure, {unfinished} runs not finished")
        sys.exit(1)

    # Output streams of both wrapper sets, bit for bit, from the same clock
    # edges. A hash file holds the hash, the frames hashed and the clock steps
    # in which two clocks rose together. Those steps must be absent, because
    # at a common edge the silicon divider's clock samples the other domain
    # after its update and the FPGA's clock before it.
    if "silicon" in args.variants and "fpga" in args.variants and (not args.only or "i60" in args.only.split(",")):
        seeds = [""] + [f"_seed{seed}" for seed in args.equivalence_seeds.split(",") if seed]
        for seed in seeds:
            for phase in ("0", "1"):
                results.append(equivalence(runs_dir, f"wrapper_equivalence{seed}_phase{phase}",
                                           f"i60{seed}_phase{phase}"))

    # The same at 50 Hz in, at 50 Hz out, and from every input to 1080p50
    for tag in ("i50", "p25", "out50_from_i60", "out50_from_p30", "out50_from_i50", "out50_from_p25"):
        if "silicon" in args.variants and "fpga" in args.variants and (not args.only or tag in args.only.split(",")):
            results.append(equivalence(runs_dir, f"wrapper_equivalence_{tag}", tag))

    # The same for the gate scenario
    if "silicon" in args.variants and "fpga" in args.variants and (not args.only or "gates" in args.only.split(",")):
        for seed in [""] + [f"_seed{seed}" for seed in args.equivalence_seeds.split(",") if seed]:
            results.append(equivalence(runs_dir, f"gate_equivalence{seed}", f"gates{seed}"))

    # A gated-off border generator must not reach either stream
    for suffix in ("", "_p30"):
        if "silicon" in args.variants and "fpga" in args.variants and \
                (not args.only or "tally_gate_close" + suffix in args.only.split(",")):
            results.append(equivalence(runs_dir, "tally_gate_equivalence" + suffix, "tally_gate_close" + suffix))

    first, second = (os.path.join(runs_dir, t + ".hash") for t in ("silicon_s5_powerup", "silicon_s5_powerup_sdram2"))
    if "silicon" in args.variants and (not args.only or "s5_powerup" in args.only.split(",")):
        if os.path.exists(first) and os.path.exists(second):
            a, b = open(first).read().split()[:2], open(second).read().split()[:2]
            same = a == b and int(a[1]) > 0
            results.append(("s5_powerup_equivalence", same,
                            f"sdram seed 1 {a[0]} over {a[1]} frames, seed 2 {b[0]} over {b[1]} frames"))
        else:
            results.append(("s5_powerup_equivalence", False, "hash of a run is missing"))

    tags = {tag for _, tag, _, _, _, _ in work if tag != "planted"}
    # With the default run set every run of the reference must be present
    whole = not args.only and all(getattr(args, option) == parser.get_default(option)
                                  for option in ("variants", "seeds", "equivalence_seeds"))
    result = release_frames(args.release_frames, runs_dir, tags, whole)
    if result:
        results.append(result)

    sys.exit(0 if report(results) else 1)


def release_frames(reference, runs_dir, tags, whole):
    """Compare the job frames of every run with those that release 1.0 showed.

    A job is known by its index, F0 sequence number and mode. Every job that
    both runs showed must have the same frame, and at least nine in ten of
    the reference's jobs must be found again, since a run whose jobs drift
    apart from the reference's would otherwise compare nothing."""
    name = "release_frames"
    try:
        expected = {}
        for line in open(reference):
            if line.startswith("#") or not line.strip():
                continue
            tag, job, f0, mode, value = line.split()
            expected.setdefault(tag, {})[(job, f0, mode)] = value
    except (OSError, ValueError) as error:
        return (name, False, f"reference {reference} unreadable: {error}")
    if not expected:
        return (name, False, f"reference {reference} lists no frames")
    # A selection of new scenarios only has nothing to compare
    if not whole and not tags & set(expected):
        return None
    compared = matched = 0
    problems = []
    for tag in sorted(expected):
        if tag not in tags:
            if whole:
                problems.append(f"{tag} not run")
            continue
        try:
            got = {}
            for line in open(os.path.join(runs_dir, tag + ".frames")):
                job, f0, mode, value = line.split()
                got[(job, f0, mode)] = value
        except (OSError, ValueError):
            problems.append(f"{tag} gave no frame list")
            continue
        for key, value in expected[tag].items():
            compared += 1
            if key not in got:
                continue
            if got[key] != value:
                problems.append(f"{tag} job {key[0]} (F0 {key[1]}, mode {key[2]}) shows {got[key]}, "
                                f"release 1.0 showed {value}")
            else:
                matched += 1
    if compared and matched * 10 < compared * 9:
        problems.append(f"only {matched} of {compared} reference jobs found again")
    detail = f"{matched} of {compared} job frames of release 1.0 found and equal"
    if problems:
        detail += f", {len(problems)} problems, first: {problems[0]}"
    return (name, not problems and compared > 0, detail)


def report(results):
    results.sort(key=lambda r: r[0])
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f"  {detail}" if detail else ""))
    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    main()
