#!/usr/bin/env python3
# ============================================================================
# check_docs.py : docutils parse of the project documents
# ============================================================================

import argparse
import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("check_docs: FAIL: docutils is not installed")
    sys.exit(1)


def check(path):
    """Messages of level WARNING or above for one document."""
    stream = io.StringIO()
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        return [f"{path}: cannot read: {error}"]
    try:
        docutils.core.publish_doctree(
            text, source_path=path,
            settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5})
    except docutils.utils.SystemMessage as error:
        return [f"{path}: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.startswith(path)]


def main():
    parser = argparse.ArgumentParser(description="Fails on any docutils warning or error.")
    parser.add_argument("documents", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.documents:
        messages = check(path)
        for message in messages:
            print(message)
        failures += len(messages)
        print(f"check_docs: {path}: {'FAIL' if messages else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
