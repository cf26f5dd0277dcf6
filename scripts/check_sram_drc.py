#!/usr/bin/env python3
# ===========================================================================
# check_sram_drc.py   Kit DRC deck on each SRAM's own layout
# ===========================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.rdb as rdb

# Minimum global density rules of a die, which a lone macro can't meet and
# the block's GDS meets with its fill
DIE_RULES = {"M5.j", "TM1.c", "TM2.c"}


def run_deck(deck, gds, macro, folder):
    run_folder = os.path.join(folder, macro)
    os.makedirs(run_folder, exist_ok=True)
    command = [sys.executable, deck, f"--path={gds}", f"--topcell={macro}", "--mp=1", f"--run_dir={run_folder}"]
    with open(os.path.join(folder, macro + ".log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    reports = [name for name in os.listdir(run_folder) if name.endswith("_full.lyrdb")]
    if len(reports) != 1:
        raise SystemExit(f"check_sram_drc: {macro}: expected one full report in {run_folder}, found {len(reports)}")
    return os.path.join(run_folder, reports[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    deck = os.path.join(args.kit, "libs.tech/klayout/tech/drc/run_drc.py")
    layouts = os.path.join(args.kit, "libs.ref/sg13g2_sram/gds")
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(len(args.macros)) as pool:
        reports = list(pool.map(lambda macro: run_deck(deck, os.path.join(layouts, macro + ".gds"), macro, args.out),
                                args.macros))

    faults = 0
    for macro, report in zip(args.macros, reports):
        database = rdb.ReportDatabase("")
        database.load(report)
        for category in database.each_category():
            count = category.num_items()
            if count == 0:
                continue
            if category.name() in DIE_RULES:
                print(f"{macro:34s} {category.name():22s} {count:4d}  die rule, met on the block's GDS")
            else:
                print(f"{macro:34s} {category.name():22s} {count:4d}  FAIL")
                faults += count

    print(f"check_sram_drc: {faults} markers inside the SRAM layouts")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
