# ============================================================================
# conftest.py : model test setup
# ============================================================================

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: full-size run, skipped in CI, run by make model-test-full")
