#!/usr/bin/env python3
"""Own check: the registers that signoff's equiv leaves undecided, proved one small batch at a time.

signoff's equiv proves the final netlist against files.synth as one miter, and on the variant it leaves the
syndrome registers of the engine undecided: the final netlist keeps release 2.0's XOR trees there and the
resynthesized netlist has its own. This check reads the equiv check's points.txt, cuts both netlists at registers,
clock gates, macros and ports as the ECO's patch step does, and proves each undecided register's next state with
ABC's &cec in batches that are halved until each is decided. It fails on any register that ABC refutes or leaves
undecided alone, on a register missing from either netlist, and on a line of points.txt that it cannot read.

usage: equiv_points.py POINTS FINAL_DUMP SYNTH_DUMP WORK_FOLDER
(the dumps are flow/eco/netlist_dump.tcl's, of the final database and of files.synth)
"""

import os
import re
import sys

# No bytecode next to the ECO's scripts, whose folder the ECO stage hashes
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import patch  # noqa: E402

CEC_SECONDS = 600

UNDECIDED = re.compile(r"^undecided registers (\S+)$")
FINAL_ONLY = re.compile(r"^only in the final netlist: (\S+)$")


def fail(message):
    print(f"FAIL equiv points: {message}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_points(path):
    if not os.path.isfile(path):
        fail(f"no points file {path}")
    undecided = []
    final_only = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if UNDECIDED.match(text):
                undecided.append(UNDECIDED.match(text).group(1))
            elif FINAL_ONLY.match(text):
                final_only.append(FINAL_ONLY.match(text).group(1))
            else:
                fail(f"{path} line {number} is not read by this check: {text}")
    return undecided, final_only


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-2])
    points_path, final_dump, synth_dump, work = sys.argv[1:]
    undecided, final_only = read_points(points_path)
    for name in final_only:
        print(f"register only in the final netlist (judged by signoff, not here): {name}")
    if not undecided:
        print(f"PASS equiv points: {points_path} lists no undecided register")
        return
    for path in (final_dump, synth_dump):
        if not os.path.isfile(path):
            fail(f"no netlist dump {path}")
    os.makedirs(work, exist_ok=True)
    # A register alone gets up to CEC_SECONDS of &cec. The patch step's 60 s left one syndrome register undecided in
    # one run of three on the eighth build (a different one each time), so this check allows ten times as long; the
    # patch step keeps its own limit, which is an input of the ECO stage.
    patch.CEC_SECONDS = CEC_SECONDS
    liberty = patch.read_liberty(patch.liberty_files())
    final = patch.Design(final_dump, liberty)
    synth = patch.Design(synth_dump, liberty)
    final_points = final.endpoints()
    synth_points = synth.endpoints()

    keys = []
    for name in undecided:
        registers = [key for key in final_points
                     if key[0] == "register" and key[1] in (name, escaped(name)) and key[2] == "D"]
        if len(registers) != 1 or registers[0] not in synth_points:
            fail(f"register {name} has no single D endpoint in both netlists")
        keys.append(registers[0])

    values_final = final.simulate()
    values_synth = synth.simulate()
    for key in keys:
        if not patch.np.array_equal(values_final[final_points[key]], values_synth[synth_points[key]]):
            fail(f"{key[1]} differs in random simulation")
    proved = set(patch.prove(final, synth, keys, final_points, synth_points, work))
    missing = [key[1] for key in keys if key not in proved]
    if missing:
        fail(f"{len(missing)} of {len(keys)} registers not proved: {', '.join(missing)}")
    print(f"PASS equiv points: {len(keys)} of {len(keys)} registers that signoff left undecided are proved equal "
          f"by ABC's &cec (logs in {work})")


if __name__ == "__main__":
    main()
