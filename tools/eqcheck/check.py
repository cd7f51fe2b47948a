#!/usr/bin/env python3
"""Equivalence of a flow netlist with its RTL"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import string
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# The checker's exit codes pass through, and faults of the setup here exit as a refused job
EXIT_NO_ANSWER = 2
EXIT_SETUP = 4


def say(message):
    print(f"eqcheck: {message}", flush=True)


def fail(message, code=EXIT_SETUP):
    say(message)
    sys.exit(code)


def parse_args():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist to prove, such as route.v")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="folder for the job and its results")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="cell, SRAM and block Liberty files")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held constant, as NAME=0 or NAME=1")
    parser.add_argument("--drop-outputs", nargs="*", default=[],
                        help="outputs taken off both sides, such as the scan outputs")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--budget", type=int, default=300, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def real_input(name):
    # The checker refuses paths through symbolic links, and the build folder is one
    path = Path(name).resolve()
    if not path.exists():
        fail(f"missing input {name}")
    return path


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not header:
        fail(f"no module {top} in the netlist")
    end = text.index(");", header.end())
    names = [name.strip() for name in text[header.end():end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"ports not in the netlist: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\g<2>%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text[:header.end()] + ",\n    ".join(kept) + body


def run_logged(command, log, cwd=None, timeout=None):
    # Stream the output to the log and to progress lines, and keep the peak memory
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
        timer = None
        if timeout:
            timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
            timer.start()
        for line in process.stdout:
            out.write(line)
            if "at work" in line or "Verdict" in line:
                print(line.rstrip(), flush=True)
        process.stdout.close()
        _, status, usage = os.wait4(process.pid, 0)
        if timer:
            timer.cancel()
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    if timeout and seconds >= timeout:
        say(f"stopped after {seconds:.0f} s, past the budget")
        code = EXIT_NO_ANSWER
    return code, seconds, usage.ru_maxrss / 1024 / 1024


def main():
    args = parse_args()
    netlist = real_input(args.netlist)
    stages = real_input(args.stages)
    if not (stages / "hints.lec").is_file():
        fail(f"{args.stages} holds no hints.lec; synthesis must write its stages")
    rtl = [real_input(name) for name in args.rtl]
    libs = [real_input(name) for name in args.libs]
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"bad held input {hold}")
        holds[name] = value

    # Start from an empty work folder, inputs one level below it
    work = Path(args.work).resolve()
    if work.exists():
        if any(work.iterdir()) and not (work / "in").is_dir():
            fail(f"{work} is not a work folder of this check, so it is left alone")
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    say(f"{args.top}: {netlist} against {len(rtl)} RTL files in {work}")

    # Write the reference from the RTL
    command = shlex.split(args.synthesis) + ["ref", "--top", args.top]
    for lib in libs:
        command += ["--lib", str(lib)]
    command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for port in args.drop_outputs:
        command += ["--remove-port", port]
    command += ["--threads", str(args.threads)] + [str(name) for name in rtl]
    code, seconds, _ = run_logged(command, work / "reference.log")
    if code != 0 or not (inputs / "ref.v").is_file():
        print((work / "reference.log").read_text()[-3000:])
        fail(f"reference not written (exit {code})")
    say(f"reference written in {seconds:.1f} s")

    # Show what the reference leaves open
    for line in (inputs / "ref.findings").read_text().splitlines():
        kind = line.split(" ", 1)[0]
        if kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "warning", "stop"):
            say(f"reference finding: {line}")

    # Copy the netlist without the dropped outputs
    text = drop_outputs(netlist.read_text(), args.top, args.drop_outputs)
    (inputs / "net.v").write_text(text)
    say(f"netlist copied without {' '.join(args.drop_outputs) or 'any change'}")

    # Fill in the job
    template = string.Template((HERE / "job.yaml.in").read_text())
    job = template.substitute(
        top=args.top,
        libs=", ".join(f"'{lib}'" for lib in libs),
        clocks=", ".join(args.clocks),
        constants=", ".join(f"{name}: {value}" for name, value in holds.items()),
        hints=stages,
        budget=args.budget,
        threads=args.threads,
    )
    (work / "job.yaml").write_text(job)

    # Run the check, with a margin over its own budget for a hang
    command = shlex.split(args.checker) + ["--config", "job.yaml"]
    code, seconds, memory_gb = run_logged(command, work / "eqcheck.out", cwd=work, timeout=args.budget + 120)
    report_file = work / "report.json"
    report = json.loads(report_file.read_text()) if report_file.is_file() else {}
    verdict = report.get("verdict", "none")
    claim = report.get("claim") or report.get("why") or ""
    say(f"{args.top}: {verdict} (exit {code}) in {seconds:.0f} s, peak {memory_gb:.2f} GB")
    if claim:
        say(f"claim: {claim}")

    if code == 0 and verdict != "EQUIVALENT":
        code = EXIT_NO_ANSWER

    summary = f"{args.top} {verdict} exit {code} {seconds:.1f} s {memory_gb:.2f} GB\n"
    (work / "summary.txt").write_text(summary)
    if code != 0:
        print("".join((work / "eqcheck.out").read_text().splitlines(True)[-20:]), flush=True)
        say(f"{args.top}: no proof, see {work}/eqcheck.log")
    sys.exit(code)


if __name__ == "__main__":
    main()
