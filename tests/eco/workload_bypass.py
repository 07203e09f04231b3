#!/usr/bin/env python3
"""Bypassed workload case"""

import argparse
import importlib.util
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NAME = "workload_bypass"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def load_generator(source):
    path = os.path.join(source, "tests", "cases", "gen_cases.py")
    if not os.path.isfile(path):
        fail(f"no case generator {path}; run make eco-src first")
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def scenario(generator, case, bypass):
    # Write BYPASS before the first frame, then run the workload's own steps. The write's channel order is
    # given, so that the workload's own writes keep the orders that they have in its case.
    case.follow_unbypassed()
    if bypass:
        case.write(generator.BYPASS, 1, order=0)
        case.read(generator.BYPASS, 1)
    generator.workload(case)


def build(generator, candidates, bypass):
    case = generator.Case(NAME, candidates)
    case.note(NAME)
    scenario(generator, case, bypass)
    return case


def main():
    parser = argparse.ArgumentParser(description="Writes the bypassed workload case of the patched testbench.")
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "eco", "src"),
                        help="patched copy of the release files (make eco-src)")
    parser.add_argument("--folder", help="output folder (default: the copy's tests/cases)")
    parser.add_argument("--unset", metavar="FOLDER",
                        help="also write a bad copy of the case, without the BYPASS write, into FOLDER")
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    folder = args.folder or os.path.join(source, "tests", "cases")
    generator = load_generator(source)
    candidates = generator.candidates_of_rtl()
    print(f"{NAME}: generator {generator.__file__}, CANDIDATES {candidates}")

    # Build the stock workload for comparison
    reference = generator.Case("workload", candidates)
    reference.note("workload")
    generator.workload(reference)

    # Build the bypassed case
    case = build(generator, candidates, bypass=True)
    frames = case.model.result.frames
    if not frames or not all(record.settings.bypass for record in frames):
        fail("not every frame of the case is bypassed")

    # Compare the pixel stream and raster with the workload's
    if case.inputs != reference.inputs:
        fail("the input stream differs from the workload's")
    raster = [command for command in case.commands if command[0] in ("RASTER", "READY", "GAPS")]
    if raster != [command for command in reference.commands if command[0] in ("RASTER", "READY", "GAPS")]:
        fail("the input rate or output ready differs from the workload's")

    # Check that the restored stream without BYPASS is the workload's expected stream
    if case.unbypassed.result.pixels != reference.model.result.pixels:
        fail("without BYPASS the model does not give the workload's output")

    # Check the copy's workload files against the same streams
    cases = os.path.join(source, "tests", "cases")
    for suffix, stream in (("in", reference.inputs), ("exp", reference.model.result.pixels)):
        path = os.path.join(cases, f"workload.{suffix}.hex")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        with open(path) as handle:
            words = [int(line, 16) for line in handle.read().splitlines()[1:]]
        if words != [tlast << 25 | tuser << 24 | data for data, tuser, tlast in stream]:
            fail(f"{path} does not hold the workload that the patched generator writes")
    print(f"{NAME}: workload.in.hex and workload.exp.hex in {cases} match the patched generator")

    # Write the files; the generator checks that each bypassed frame returns its input
    os.makedirs(folder, exist_ok=True)
    try:
        case.write_files(folder)
    except ValueError as error:
        fail(str(error))
    expected = case.model.result.pixels
    changed = sum(1 for pixel, restored in zip(expected, reference.model.result.pixels) if pixel != restored)
    if any(pixel != sent for pixel, sent in zip(expected, case.inputs)):
        fail("an expected pixel differs from its input pixel")
    if not changed:
        fail("the bypassed output equals the restored output, so the case shows nothing")
    print(f"{NAME}: {len(case.inputs)} pixels in {len(frames)} bypassed frames, every expected pixel equal to "
          f"its input; {changed} pixels differ from the restored workload")
    print(f"{NAME}: " + case.summary())
    print(f"{NAME}: written to {folder}")

    # Write the bad copy: no BYPASS write, the input still expected back
    if args.unset:
        bad = build(generator, candidates, bypass=False)
        os.makedirs(args.unset, exist_ok=True)
        bad.write_files(args.unset)
        shutil.copyfile(os.path.join(args.unset, f"{NAME}.in.hex"), os.path.join(args.unset, f"{NAME}.exp.hex"))
        print(f"{NAME}: bad copy without the BYPASS write, expecting its input back, written to {args.unset}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
