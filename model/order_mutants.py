#!/usr/bin/env python3
"""Mutants of the far-end checker's rule for a client's frame order across CLIENT moves.

Each mutant changes one condition of that rule in a copy of the reference model. The model's self-test must
fail on every mutant and pass on the model as it is. Exit status 0 only then.
"""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL = ROOT / "model" / "gfp_ref_pkg.sv"
SELFTEST = ROOT / "model" / "gfp_ref_selftest.sv"

# name, text in the model, replacement
MUTANTS = [
    ("old setting ended before the frame was taken",
     "        if (config_ack[client][j + 1] <= frame.done_time) continue;\n", ""),
    ("old VCG's stream stopped after the move",
     "        if (stop_time[old_vcg] >= config_ack[client][j + 1]) continue;\n", ""),
    ("old VCG equal to the new one",
     "if (!config_enable[client][j] || old_vcg == vcg || old_vcg >= num_vcg) continue;",
     "if (!config_enable[client][j] || old_vcg >= num_vcg) continue;"),
    ("held frame taken on any VCG",
     "if (owed[cid][i].held[vcg] && owed[cid][i].same_payload(payload)",
     "if (owed[cid][i].held != 0 && owed[cid][i].same_payload(payload)"),
    ("held frames not ruled out by a later frame on their VCG",
     "          // frames held for this VCG are ahead of this one in the client's order, so they did not go out on it\n"
     "          for (int i = 0; i < position; i++) begin\n",
     "          for (int i = 0; i < 0; i++) begin\n"),
    ("stop does not rule out the held frames",
     "      stop_time[vcg] = now;\n      foreach (owed[c]) foreach (owed[c][i]) begin\n        if (owed[c][i].held[vcg]) begin",
     "      stop_time[vcg] = now;\n      foreach (owed[c]) foreach (owed[c][i]) begin\n        if (0) begin"),
    ("skipped frames all held, none missing",
     "        bit [31:0] vcgs = hold ? old_vcgs(skipped[i], client, vcg, lo, hi) : '0;",
     "        bit [31:0] vcgs = hold ? 32'hFFFF_FFFF : '0;"),
    ("settings before the last frame's in frame order",
     "      if (lo < 0) lo = 0;\n",
     "      lo = 0;\n"),
    ("no frame held",
     "        if (vcgs != 0) begin\n          skipped[i].held = vcgs;",
     "        if (0) begin\n          skipped[i].held = vcgs;"),
]


def build_and_run(name, source, work):
    """Build the self-test on one model text; return (exit status, last lines)."""
    shutil.rmtree(work, ignore_errors=True)
    (work / "model").mkdir(parents=True)
    (work / "model" / "gfp_ref_pkg.sv").write_text(source)
    shutil.copy(SELFTEST, work / "model")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "gfp_ref_selftest", "-Mdir", str(work / "obj"),
         str(work / "model" / "gfp_ref_pkg.sv"), str(work / "model" / "gfp_ref_selftest.sv")],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return None, f"{name}: build failed (log {work / 'build.log'})"
    run = subprocess.run([str(work / "obj" / "Vgfp_ref_selftest"), f"+cases={ROOT / 'tests' / 'cases'}"],
                         capture_output=True, text=True, timeout=300)
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if "passed," in line]
    return run.returncode, lines[-1] if lines else "no count line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "model_order_mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    model = MODEL.read_text()

    sources = [("model as it is", model)]
    bad = 0
    for name, old, new in MUTANTS:
        if model.count(old) != 1:
            print(f"order_mutants: FAIL, the text of mutant '{name}' is not once in the model")
            bad += 1
            continue
        sources.append((name, model.replace(old, new)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: build_and_run(item[1][0], item[1][1], out / str(item[0])),
                                enumerate(sources)))
    for index, ((name, _), (status, line)) in enumerate(zip(sources, results)):
        if status is None:
            print(f"order_mutants: FAIL, {line}")
            bad += 1
        elif index == 0:
            verdict = "passes" if status == 0 else "FAILS"
            print(f"order_mutants: {name}: self-test {verdict} ({line})")
            bad += status != 0
        else:
            verdict = "killed" if status != 0 else "SURVIVED"
            print(f"order_mutants: mutant {index} ({name}): {verdict} ({line})")
            bad += status == 0
    print(f"order_mutants: {len(sources) - 1} mutants, {'every one killed' if bad == 0 else f'{bad} problems'}")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
