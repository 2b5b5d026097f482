# ============================================================================
# test_subsystem_cases.py : directed subsystem cases match their generator
# ============================================================================

import os
import shlex
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "subsystem")


def case_folders():
    folders = []
    for top, _, files in os.walk(CASES):
        if "README" in files and "apb.hex" in files:
            folders.append(os.path.relpath(top, CASES))
    return sorted(folders)


@pytest.mark.parametrize("folder", case_folders())
def test_committed_case_is_current(tmp_path, folder):
    path = os.path.join(CASES, folder)
    line = open(os.path.join(path, "README")).read().strip()
    command = shlex.split(line.split(": ", 1)[1])
    assert command[:2] == ["python3", "tb/subsystem/make_cases.py"]
    arguments = command[2:]
    output = arguments[arguments.index("--out") + 1]

    # A case of several folders is written whole, so compare the named part
    fresh = str(tmp_path / "case")
    arguments[arguments.index("--out") + 1] = fresh
    subprocess.run([sys.executable, os.path.join(ROOT, command[1])] + arguments, check=True,
                   env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
    part = os.path.relpath(os.path.join(ROOT, path), os.path.join(ROOT, output))
    for name in sorted(os.listdir(path)):
        if name == "README":
            continue
        fresh_lines = open(os.path.join(fresh, part, name)).read().splitlines()
        committed = open(os.path.join(path, name)).read().splitlines()
        strip = lambda lines: [l for l in lines if not l.startswith("# generated")]
        assert strip(fresh_lines) == strip(committed), os.path.join(folder, name)


def test_every_case_is_found():
    assert len(case_folders()) == 9
