#!/usr/bin/env python3
"""The bench's SRAM models against the kit's, on the same random pin traffic (tb/sram_model_compare.sv).

The kit's wrappers of both macros are copied into the output folder with only their module's name
changed (kit_<macro>), so that both models can be elaborated side by side; the kit's core models are
read where they are. The bench's model is tb/sram_models.sv as sign-off reads it, or with --plant a
copy of it in the output folder with one planted difference, so that the comparison is seen to fail.
"""
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "sram_model_compare.sv"
TOP = "sram_model_compare"

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Planted differences in a copy of the bench's model: each text must occur once in tb/sram_models.sv.
PLANTS = {
    # the write takes bit 0 whatever the mask says
    "mask": ("assign written      = (memory[port_address] & ~port_mask) | (port_data & port_mask);",
             "assign written      = (memory[port_address] & ~(port_mask | 1'b1)) | (port_data & (port_mask | 1'b1));"),
    # a read of address 165 returns bit 0 inverted
    "flip": ("    return word;\n", "    return word ^ (at == 8'd165);\n"),
}

VERDICT = re.compile(r"SRAM MODEL COMPARE (PASS|FAIL)\b.*")
REPORTED = re.compile(r"^(MEMORY|PORT|TRAFFIC|MISMATCH) ")


class Failure(Exception):
    pass


def kit_copy(kit, out, macro):
    source = kit / f"{macro}.v"
    try:
        text = source.read_text()
    except OSError as error:
        raise Failure(f"can't read the kit's model {source}: {error.strerror}")
    header = f"module {macro} ("
    if text.count(macro) != 1 or text.count(header) != 1:
        raise Failure(f"{source}: the module's name is not where it was expected")
    target = out / "kit" / f"kit_{macro}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(header, f"module kit_{macro} ("))
    return target


def bench_model(model, out, plant):
    if plant is None:
        return model
    old, new = PLANTS[plant]
    text = model.read_text()
    if text.count(old) != 1:
        raise Failure(f"{model}: the text of plant {plant} is not there once")
    target = out / f"sram_models.{plant}.sv"
    target.write_text(text.replace(old, new))
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path, help="the kit's folder of SRAM Verilog models")
    parser.add_argument("--model", default=ROOT / "tb" / "sram_models.sv", type=Path, help="the bench's SRAM model")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000, help="cycles of each memory")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant this difference in a copy of the bench's model")
    args = parser.parse_args()
    label = f"SRAM models against the kit's{f' (planted {args.plant})' if args.plant else ''}"
    started = time.time()
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        model = bench_model(args.model.resolve(), args.out, args.plant)
        files = [args.kit / core for core in CORES] + [kit_copy(args.kit, args.out, macro) for macro in MACROS]
        files += [model, BENCH]
        missing = [str(f) for f in files if not f.is_file()]
        if missing:
            raise Failure(f"no file {missing[0]}")
        file_list = args.out / "files.f"
        file_list.write_text("".join(f"{f.resolve()}\n" for f in files))
        command = [word.replace("{files}", str(file_list)).replace("{top}", TOP)
                   for word in shlex.split(args.simulate)]
        command += [f"+seed={args.seed}", f"+cycles={args.cycles}"]
        log = args.out / "sim.log"
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        except OSError as error:
            raise Failure(f"can't run {command[0]}: {error.strerror}")
        verdict = None
        for line in log.read_text().splitlines():
            if REPORTED.match(line):
                print(line)
            match = VERDICT.search(line)
            if match:
                verdict = match
        seconds = time.time() - started
        if verdict is None:
            raise Failure(f"the simulation ended with {status} and no verdict, see {log}")
        if verdict.group(1) != "PASS" or status != 0:
            raise Failure(f"{verdict.group(0)}; the simulation ended with {status}, {seconds:.1f} s, see {log}")
    except Failure as error:
        print(f"FAIL {label}: {error}")
        return 1
    print(f"PASS {label}: {verdict.group(0)}, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
