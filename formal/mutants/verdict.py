"""Result of one mutant proof, from the SymbiYosys log of its run."""
import re
import sys

sby_file, log_file, run_dir = sys.argv[1:4]
claim = sys.argv[4] if len(sys.argv) > 4 else "equivalence"

mode = re.search(r"^mode\s+(\w+)", open(sby_file).read(), re.M)
try:
    log = open(log_file).read()
except OSError:
    log = ""
done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
if not mode or len(done) != 1:
    print("error (no result in the log)")
    sys.exit()
status = done[0]

# Only a difference at the unit's ports or macro pins counts as a counterexample.
# A failing invariant means the proof did not close.
failed = re.findall(r"failed assertion check\.(\S+)", log)
trace = re.search(r"counterexample trace(?: \[\w+\])?: (\S+)", log)

if status == "PASS" and mode.group(1) == "prove":
    print("proved equivalent" if claim == "equivalence" else "property proved")
elif status == "PASS":
    print("undecided (bounded check only)")
elif status == "FAIL" and failed and trace and all(re.match(r"(ports_equal|macro_pins_)", name) for name in failed):
    print(f"not equivalent (counterexample in {run_dir}/{trace.group(1)})")
elif status == "FAIL" and failed:
    print(f"undecided (invariant fails: {' '.join(sorted(set(failed)))})")
elif status in ("FAIL", "UNKNOWN", "TIMEOUT"):
    print(f"undecided ({status.lower()})")
else:
    print(f"error ({status.lower()})")
