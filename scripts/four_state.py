#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHASES = ["reset", "idle", "load", "layer"]
ITEMS = ["vin_ready", "wgt_ready", "vout_valid", "scan_out", "cfg_hreadyout", "cfg_hresp", "cfg_irq"] + [
    f"u_tile_{tile}.ps_valid" for tile in range(8)
]
STREAMS = {"weight": 2048, "vin": 8}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "four_state")
    args = parser.parse_args()

    sources = sorted(args.rtl.glob("*.sv"))
    if not sources:
        print(f"four_state: FAIL no RTL in {args.rtl}")
        return 1
    sources += sorted((ROOT / "tb" / "sram").glob("*.sv"))
    sources += [ROOT / "tests" / "icg_model.sv", ROOT / "tests" / "four_state_tb.sv"]
    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "four_state.vvp"

    # compile and run
    build = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + [str(s) for s in sources],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        print("four_state: FAIL iverilog could not compile the bench")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print("four_state: FAIL simulation timed out")
        return 1
    (args.out / "four_state.log").write_text(run.stdout + run.stderr)

    # results
    counts = {}
    failures = []
    for line in run.stdout.splitlines():
        if match := re.fullmatch(r"four_state: (\w+) (\S+) unknown (\d+) of (\d+)", line):
            counts[match[1], match[2]] = (int(match[3]), int(match[4]))
        elif match := re.fullmatch(r"four_state: (\w+) words sent (\d+) of (\d+)", line):
            print(f"{match[1]} words sent: {match[2]} of {match[3]}")
            if match[2] != match[3] or int(match[3]) != STREAMS.get(match[1]):
                failures.append(f"{match[1]} stream stalled")
        elif match := re.match(r"four_state: +(write|read) (\S+) data (\S+) response (\S+) after (\d+) waits", line):
            print(f"{match[1]} {match[2]}: data {match[3]} response {match[4]}, {match[5]} wait states")
            if match[4] != "0" or int(match[5]) > 16:
                failures.append(f"{match[1]} {match[2]} did not complete with OKAY")
        elif line.startswith("four_state: first unknown") or "time-out" in line:
            print(line.removeprefix("four_state: "))

    for phase in PHASES:
        for item in ITEMS:
            if (phase, item) not in counts:
                failures.append(f"{phase} {item} not reported")
                continue
            unknown, samples = counts[phase, item]
            verdict = "ok" if unknown == 0 and samples > 0 else "FAIL"
            print(f"{phase:6} {item:18} X/Z in {unknown} of {samples} samples  {verdict}")
            if verdict != "ok":
                failures.append(f"{phase} {item} unknown {unknown} of {samples}")
    if "four_state: end" not in run.stdout.splitlines():
        failures.append("bench did not reach its end")

    for failure in failures:
        print(f"four_state: FAIL {failure}")
    if failures:
        return 1
    print(f"four_state: PASS, {len(PHASES) * len(ITEMS)} items known in every sample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
