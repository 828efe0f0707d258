# ----------------------------------------------------------------------
# seal_fill.py
# Seal ring and density fill on the streamed GDS
# ----------------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", required=True, type=float)
parser.add_argument("--height", required=True, type=float)
parser.add_argument("--work", required=True)
parser.add_argument("--log", required=True)
args = parser.parse_args()

if "PDK_ROOT" not in os.environ:
    sys.exit("seal_fill.py: PDK_ROOT is not set")
kit_klayout = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
kit_scripts = kit_klayout / "tech" / "scripts"
own_scripts = pathlib.Path(__file__).resolve().parent
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# The kit's scripts find their PCell library and fill macros this way.
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit_klayout))

log = open(args.log, "w")


def run(step, command):
    start = time.time()
    log.write(f"# {step}\n# {' '.join(command)}\n")
    log.flush()
    result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    print(f"{step:<16} {seconds:7.0f} s   exit {result.returncode}")
    if result.returncode != 0:
        sys.exit(f"seal_fill.py: {step} failed, see {args.log}")


# ----------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------

# The ring's outer boundary is the die edge, and every shape of the
# chip must lie inside it (Seal.l).
sealed = work / "6_final_seal.gds"
run("seal ring", [
    "klayout", "-n", "sg13g2", "-zz",
    "-r", str(kit_scripts / "sealring.py"),
    "-rd", f"width={args.width}",
    "-rd", f"height={args.height}",
    "-rd", f"input={args.input}",
    "-rd", f"output={sealed}",
])

# ----------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------

# The kit's Activ and GatPoly step flattens every device of the SRAMs
# and does not finish on a die of this size, so it is left out here and
# done in tiles below.
metal_filled = work / "6_final_metal.gds"
run("metal fill", [
    "klayout", "-n", "sg13g2", "-zz",
    "-r", str(kit_scripts / "filler.py"),
    "-rd", f"output_file={metal_filled}",
    "-rd", "no_activ",
    str(sealed),
])

# The kit's patterns leave the space between rails and wires empty, which
# left windows in the west of the core under the minimum in run 15.
fine_filled = work / "6_final_fine.gds"
run("fine metal fill", [
    "klayout", "-b",
    "-r", str(own_scripts / "metal_fill.py"),
    "-rd", f"input={metal_filled}",
    "-rd", f"output={fine_filled}",
])

# ----------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------

run("activ fill", [
    "klayout", "-b",
    "-r", str(own_scripts / "activ_fill.py"),
    "-rd", f"input={fine_filled}",
    "-rd", f"output={args.output}",
])

log.close()
