# ============================================================================
# test_vectors.py : vector files, descriptors and committed case folders
# ============================================================================

import os
import shlex

import numpy as np
import pytest

from conftest import ROOT
from gen_vectors import main as generate
from ucimodel.descriptor import descriptor_words, parse_descriptor
from ucimodel.mux import classify
from ucimodel.slotgen import random_slot
from ucimodel.vectors import (ApbOp, LlrWord, VectorFormatError, read_apb, read_llr_in,
                              read_pe_out, read_records, write_apb, write_llr_in)

CASES = os.path.join(ROOT, "tests", "cases", "model")
LLR = "00112233445566778899aabbccddeeff"

MALFORMED = {
    "apb.hex": (read_apb, ["W 0100", "X 0100 00000001", "W 0100 0000000g",
                           "W 10000 00000001", "R 0000 55430100"]),
    "llr_in.hex": (read_llr_in, [f"1 00 10 {LLR[:-2]}", f"1 00 00 {LLR}", f"1 00 11 {LLR}",
                                 f"1 00 10 {LLR} ", f"8 00 10 {LLR}", "1 00 10"]),
    "records.hex": (read_records, [f"7 00 1 10 {LLR}", f"1 00 2 10 {LLR}", f"1 00 1 10 {LLR}x"]),
    "pe_out.hex": (read_pe_out, [f"9 10 {LLR} 0000000 0000 00000000 00000000 00000000 00",
                                 f"9 10 {LLR} 00000000 0000 00000000 00000000 00000000",
                                 f"9 10 {LLR} 00000000 0000 00000000 00000000 00",
                                 f"9 10 {LLR} 00000000 0000 00000000 00000000 0000000 00",
                                 f"9 10 {LLR} 00000000 0000 00000000 00000000 00000000 0z"]),
}


@pytest.mark.parametrize("name", sorted(MALFORMED))
def test_readers_refuse_malformed_lines(tmp_path, name):
    reader, lines = MALFORMED[name]
    for line in lines:
        path = tmp_path / name
        path.write_text("# comment\n" + line + "\n")
        with pytest.raises(VectorFormatError):
            reader(str(path))


def test_writers_and_readers_agree(tmp_path):
    ops = [ApbOp("W", 0x1004, 0xDEADBEEF), ApbOp("R", 0x0000, 0x55430100, 0xFFFF0000)]
    write_apb(tmp_path / "apb.hex", ops, ["test"])
    assert read_apb(tmp_path / "apb.hex") == ops
    lanes = np.arange(16, dtype=np.uint8)
    write_llr_in(tmp_path / "llr_in.hex", [LlrWord(3, 0x2A, 5, lanes)])
    text = (tmp_path / "llr_in.hex").read_text()
    assert text == "3 2a 05 0f0e0d0c0b0a09080706050403020100\n"
    word = read_llr_in(tmp_path / "llr_in.hex")[0]
    assert (word.flags, word.slot, word.count, list(word.lanes)) == (3, 0x2A, 5, list(lanes))


def test_descriptor_round_trip():
    rng = np.random.default_rng(8)
    for index in range(100):
        cfg = random_slot(rng, index, max_prb=273)
        words = descriptor_words(cfg)
        assert all(0 <= w < (1 << 32) for w in words)
        parsed = parse_descriptor(words, [cfg.c_init] * 16)
        original, again = classify(cfg), classify(parsed)
        for a, b in zip(original.symbols, again.symbols):
            assert np.array_equal(a.re_class, b.re_class)
        for name in ("ack", "csi1", "csi2"):
            field, back = cfg.field(name), parsed.field(name)
            assert (back.code, back.n, back.blocks, back.e_block) == \
                (field.code, field.n, field.blocks, field.e_block)


@pytest.mark.parametrize("case", sorted(os.listdir(CASES)) if os.path.isdir(CASES) else [])
def test_committed_cases_are_current(tmp_path, case):
    folder = os.path.join(CASES, case)
    line = open(os.path.join(folder, "README")).read().strip()
    command = shlex.split(line.split(": ", 1)[1])
    assert command[:2] == ["python3", "model/gen_vectors.py"]
    arguments = command[2:]
    arguments[arguments.index("--out") + 1] = str(tmp_path / case)
    assert generate(arguments) == 0
    for name in ("apb.hex", "llr_in.hex", "pe_out.hex", "records.hex"):
        # Readers parse every committed line
        reader = MALFORMED[name][0]
        assert reader(os.path.join(folder, name))
        # Headers name the output folder, so compare from the first data line
        fresh = open(tmp_path / case / name).read().splitlines()
        committed = open(os.path.join(folder, name)).read().splitlines()
        strip = lambda lines: [l for l in lines if not l.startswith("# generated")]
        assert strip(fresh) == strip(committed), name
