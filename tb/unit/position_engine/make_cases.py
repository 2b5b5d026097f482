#!/usr/bin/env python3
# ============================================================================
# make_cases.py : position engine unit cases from the vector generator
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
GENERATOR = os.path.join(ROOT, "model", "gen_vectors.py")
CASES = os.path.join("tests", "cases", "unit")
SIZE_LIMIT = 1 << 20

# Folder name and generator arguments. The abort_last case gets its --abort
# argument once the word count of its slot 1 is known.
CASE_LIST = [
    ("pe_random_a", ["--seed", "101", "--slots", "32", "--max-prb", "1"]),
    ("pe_random_b", ["--seed", "102", "--slots", "12", "--max-prb", "4"]),
    ("pe_abort_last", ["--seed", "104", "--slots", "3", "--max-prb", "2"]),
    ("pe_csi2_punct", ["--seed", "105", "--preset", "pe_csi2_punct"]),
]


def generate(folder, arguments):
    command = [sys.executable, GENERATOR, *arguments, "--out", folder]
    subprocess.run(command, check=True, cwd=ROOT, env={**os.environ,
                                                       "PYTHONDONTWRITEBYTECODE": "1"})


def slot_words(folder, slot_index):
    slots = []
    with open(os.path.join(folder, "llr_in.hex")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            flags, slot = line.split()[:2]
            if int(flags, 16) & 1:
                slots.append(0)
            slots[-1] += 1
    return slots[slot_index]


def batch_folders(folder):
    batches = sorted(name for name in os.listdir(folder) if name.startswith("batch"))
    return [os.path.join(folder, name) for name in batches] or [folder]


# ----------------------------------------------------------------------------
# Coverage of the random folders, read back from the descriptor writes
# ----------------------------------------------------------------------------
def slot_features(folder):
    features = []
    for batch in batch_folders(folder):
        descriptors = {}
        notes = {}
        with open(os.path.join(batch, "apb.hex")) as handle:
            for line in handle:
                match = re.match(r"# slot ([0-9a-f]{2}): Qm \d+ layers \d+ PRB (\d+)", line)
                if match:
                    notes[int(match.group(1), 16)] = int(match.group(2))
                    continue
                if line.startswith("#"):
                    continue
                parts = line.split()
                if parts[0] != "W":
                    continue
                address, data = int(parts[1], 16), int(parts[2], 16)
                if 0x1000 <= address < 0x2000:
                    entry, word = (address - 0x1000) // 256, (address % 256) // 4
                    descriptors.setdefault(entry, [0] * 64)[word] = data
        for words in descriptors.values():
            slot = words[0] & 0xFF
            symbols = (words[0] >> 16) & 0xF
            codes = [words[24 + 4 * field] & 7 for field in range(3)]
            counts = [words[2 + s] & 0xFFF for s in range(symbols) if not words[2 + s] >> 12 & 1]
            features.append({
                "qm": (words[0] >> 8) & 7,
                "layers": ((words[0] >> 12) & 3) + 1,
                "hopping": (words[0] >> 20) & 1,
                "ack_mode": (words[1] >> 20) & 3,
                "reserved_1bit": (words[1] >> 20) & 3 == 1 and codes[0] == 1,
                "reserved_2bit": (words[1] >> 20) & 3 == 1 and codes[0] == 2,
                "polar": 4 in codes,
                "small": any(code in (1, 2, 3) for code in codes),
                "ptrs": any(count < 12 * notes.get(slot, 0) for count in counts),
            })
    return features


def coverage_gaps(features):
    wanted = {
        "Qm code %d" % qm: any(f["qm"] == qm for f in features) for qm in range(5)
    }
    wanted.update({"%d layers" % n: any(f["layers"] == n for f in features) for n in range(1, 5)})
    for key in ("hopping", "reserved_1bit", "reserved_2bit", "polar", "small", "ptrs"):
        wanted[key] = any(f[key] for f in features)
    wanted["ACK_MODE 2"] = any(f["ack_mode"] == 2 for f in features)
    return [name for name, present in wanted.items() if not present]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the position engine unit cases.")
    parser.add_argument("--out", default=CASES, help="folder relative to the repository")
    args = parser.parse_args()
    os.chdir(ROOT)

    total = 0
    for name, arguments in CASE_LIST:
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        if name == "pe_abort_last":
            with tempfile.TemporaryDirectory() as scratch:
                generate(scratch, arguments)
                last = slot_words(scratch, 1) - 1
            arguments = arguments + ["--abort", "1:%d" % last]
        generate(folder, arguments)

        # The engine bench reads no records, so they are not kept
        for batch in batch_folders(folder):
            os.remove(os.path.join(batch, "records.hex"))
        with open(os.path.join(folder, "README"), "a") as handle:
            handle.write("records.hex is removed by tb/unit/position_engine/make_cases.py, "
                         "because the engine bench does not read it.\n")

        size = sum(os.path.getsize(os.path.join(path, file))
                   for path, _, files in os.walk(folder) for file in files)
        total += size
        print("%-14s %7d bytes  %s" % (name, size, " ".join(arguments)))

    features = slot_features(os.path.join(args.out, "pe_random_a")) + \
        slot_features(os.path.join(args.out, "pe_random_b"))
    gaps = coverage_gaps(features)
    print("random slots: %d, total size %d bytes" % (len(features), total))
    if gaps:
        print("make_cases: random slots miss " + ", ".join(gaps))
        return 1
    if total > SIZE_LIMIT:
        print("make_cases: cases take %d bytes, above %d" % (total, SIZE_LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
