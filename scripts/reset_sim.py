#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "sims" / "reset"
TESTBENCH = ROOT / "scripts" / "reset_sim.sv"
KIT_CELLS = ROOT / "tests" / "unit" / "kit_cells.sv"
TIMEOUT_S = 1200

LEVELS = {
    "bank": ("designs/tsr_bank.json", "reset_sim_bank"),
    "top": ("design.json", "reset_sim_top"),
}

SRAM_MODELS = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
]

# ICARUS EDITS
# Icarus cannot select inside an element of a two-dimensional packed array
# that a variable indexes. The copy of tsr_merge flattens older[i][j] to bit
# i * BANKS + j and takes the low bits of slot_seq[s] by a size cast, which are
# the same bits. Each edit must match the stated number of times, so that a
# change to the module stops the run instead of simulating something else.
ICARUS_EDITS = {
    "tsr_merge.sv": [
        ("logic [BANKS-1:0][BANKS-1:0]   older;", "logic [BANKS*BANKS-1:0]       older;", 1),
        ("older[j][i]", "older[j * BANKS + i]", 1),
        ("older[i][j] <=", "older[i * BANKS + j] <=", 2),
        ("slot_seq[s][TAG_W-1:0]", "TAG_W'(slot_seq[s])", 1),
    ],
}

# Exit codes: 1 for an unknown output, 2 for a run that could not be judged
UNKNOWN_FOUND = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def prepare_sources(level, work, patch):
    config, _ = LEVELS[level]
    files = json.loads((ROOT / config).read_text())["files"]
    source_dir = work / "src"
    if source_dir.exists():
        shutil.rmtree(source_dir)
    (source_dir / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy(ROOT / name, source_dir / name)

    for name, edits in ICARUS_EDITS.items():
        path = source_dir / "rtl" / name
        if not path.exists():
            continue
        text = path.read_text()
        for old, new, count in edits:
            found = text.count(old)
            if found != count:
                raise CannotRun(f"Icarus edit of {name}: '{old}' found {found} times, expected {count}")
            text = text.replace(old, new)
        path.write_text(text)

    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source_dir), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    return [source_dir / name for name in files]


def compile_level(level, work, sources):
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    command_file = work / "files.f"
    lines = ["+timescale+1ns/1ps"]
    lines += [str(path) for path in sources]
    lines += [str(KIT_CELLS)] + [str(sram / model) for model in SRAM_MODELS] + [str(TESTBENCH)]
    command_file.write_text("\n".join(lines) + "\n")

    _, testbench = LEVELS[level]
    log = work / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-s", testbench, "-o", str(work / "sim.vvp"), "-c", str(command_file)],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)

    # Icarus notes that some always_comb blocks wake on a whole vector; that is harmless
    messages = [line for line in log.read_text().splitlines() if "sorry: constant selects" not in line]
    if result.returncode != 0:
        raise CannotRun("compile failed:\n" + "\n".join(messages[-30:]))
    for line in messages:
        print(f"  iverilog: {line}")


def simulate(work):
    log = work / "sim.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation passed its {TIMEOUT_S} s limit")
    if result.returncode != 0:
        raise CannotRun(f"vvp exited with {result.returncode}, see {log}")
    return log.read_text().splitlines()


def judge(lines):
    unknowns = [line for line in lines if line.startswith("UNKNOWN ")]
    checked = [line.split() for line in lines if line.startswith("CHECKED ")]
    ends = [line for line in lines if line.startswith("END ")]
    for line in lines:
        if line.startswith(("RELEASE ", "UNKNOWN ", "KNOWN ", "END ")):
            print(f"  {line}")
    if not ends:
        raise CannotRun("the simulation did not reach its end")
    if not checked:
        raise CannotRun("no output was watched")
    for fields in checked:
        if len(fields) != 3 or int(fields[2]) == 0:
            raise CannotRun(f"output watch never sampled: {' '.join(fields)}")
    print(f"  {len(checked)} outputs watched: {', '.join(fields[1] for fields in checked)}")
    return unknowns


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus Verilog")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--patch", type=Path, help="unified diff applied to the copy of the RTL")
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        print("reset_sim: PDK_ROOT is not set")
        return CANNOT_RUN
    patch = arguments.patch.resolve() if arguments.patch else None

    status = 0
    for level in arguments.levels:
        work = BUILD / (level if patch is None else f"{level}_{patch.stem}")
        work.mkdir(parents=True, exist_ok=True)
        print(f"reset_sim {level}" + (f" with {patch.name}" if patch else ""))
        start = time.monotonic()
        try:
            sources = prepare_sources(level, work, patch)
            compile_level(level, work, sources)
            unknowns = judge(simulate(work))
        except CannotRun as error:
            print(f"  {error}")
            print(f"reset_sim {level}: FAIL, could not run ({time.monotonic() - start:.1f} s)")
            status = max(status, CANNOT_RUN)
            continue
        seconds = time.monotonic() - start
        if unknowns:
            names = sorted({line.split()[1] for line in unknowns})
            print(f"reset_sim {level}: FAIL, unknown {', '.join(names)} ({seconds:.1f} s)")
            status = max(status, UNKNOWN_FOUND)
        else:
            print(f"reset_sim {level}: PASS ({seconds:.1f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
