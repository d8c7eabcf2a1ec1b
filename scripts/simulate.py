import os
import shlex
import subprocess

TIMEOUT_S = 1800


# Runs the simulator on a bench beside this script, with the command that the
# Makefile gives in SIMULATE, and returns its exit code and output.
def simulate(bench, files, plusargs, folder, log_name):
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(os.environ["SIMULATE"])
    command += [os.path.abspath(file) for file in files]
    command += [os.path.join(os.path.dirname(os.path.abspath(__file__)), bench)]
    command += plusargs
    log = os.path.join(folder, log_name)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_S)
    with open(log) as output:
        return result.returncode, output.read()
