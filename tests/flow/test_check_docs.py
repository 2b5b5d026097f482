# ============================================================================
# test_check_docs.py : document check on good and broken tables
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "check_docs.py"


GOOD = """Title
=====

=====  =====
Name   Value
=====  =====
a      1
=====  =====
"""

# The value of the last row starts one column early
BROKEN = GOOD.replace("a      1", "a     1")


def run(tmp_path, text):
    path = tmp_path / "doc.rst"
    path.write_text(text)
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def test_good_document_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout


def test_broken_table_fails(tmp_path):
    result = run(tmp_path, BROKEN)
    assert result.returncode == 1
    assert "Malformed table" in result.stdout


def test_missing_document_fails(tmp_path):
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "absent.rst")],
                            capture_output=True, text=True)
    assert result.returncode == 1
