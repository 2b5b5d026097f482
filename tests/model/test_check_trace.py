# ============================================================================
# test_check_trace.py : trace checker on good and broken dumps
# ============================================================================

import os
import subprocess
import sys

import numpy as np
import pytest

from conftest import ROOT
from gen_vectors import main as generate
from ucimodel.trace import PAGE_WORDS, Entry, sdram_words
from ucimodel.vectors import read_trace, read_trace_dropped

sys.path.insert(0, os.path.join(ROOT, "tools"))
import check_trace  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "top")
CHECKER = os.path.join(ROOT, "tools", "check_trace.py")
FOLDERS = {}


@pytest.fixture(scope="module", autouse=True)
def several_pages(tmp_path_factory):
    """A generated case whose trace fills a few pages and loses LLRs to quotas."""
    folder = str(tmp_path_factory.mktemp("cases") / "pages")
    assert generate(["--seed", "31", "--slots", "4", "--max-prb", "16", "--out", folder]) == 0
    FOLDERS["pages"] = folder


def folder_of(case):
    return FOLDERS.get(case, os.path.join(CASES, case))


def case_entries(case):
    return [Entry(e.stream, e.slot, e.count, e.lanes)
            for e in read_trace(os.path.join(folder_of(case), "trace.hex"))]


def writer_groups(entries, seed, pair=0.6):
    """Streams interleaved at random in their own order, paired at random,
    as a writer whose timing is unknown could write them."""
    rng = np.random.default_rng(seed)
    queues = {}
    for entry in entries:
        queues.setdefault(entry.stream, []).append(entry)
    order = []
    while queues:
        stream = list(queues)[int(rng.integers(len(queues)))]
        order.append(queues[stream].pop(0))
        if not queues[stream]:
            del queues[stream]
    groups = []
    while order:
        take = 2 if len(order) > 1 and rng.random() < pair else 1
        groups.append(tuple(order[:take]))
        order = order[take:]
    return groups


def write_dump(path, words, lines=None):
    text = lines if lines is not None else [f"{a:06x} {w:08x}" for a, w in words]
    path.write_text("# SDRAM dump\n" + "".join(line + "\n" for line in text))
    return str(path)


def dropped_argument(case):
    values = read_trace_dropped(os.path.join(folder_of(case), "trace_dropped.hex"))
    return ["--dropped-values", ",".join(str(v) for v in values)]


def run(case, dump, extra=None):
    return check_trace.main([folder_of(case), dump]
                            + (extra if extra is not None else dropped_argument(case)))


def good_words(case, seed=1, start=0, pair=0.6):
    return sdram_words(writer_groups(case_entries(case), seed, pair), start=start)


# ----------------------------------------------------------------------------
# Dumps the checker must accept
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("case,seed,start,pair", [
    ("trace_content", 1, 0, 0.6),
    ("trace_overflow", 3, 7 * PAGE_WORDS, 0.3),
    ("pages", 4, 0, 0.5),
    ("pages", 5, (1 << 24) - 2 * PAGE_WORDS, 0.2),
])
def test_good_dump_passes(tmp_path, capsys, case, seed, start, pair):
    words = good_words(case, seed, start, pair)
    assert run(case, write_dump(tmp_path / "dump.hex", words)) == 0
    assert "PASS check_trace" in capsys.readouterr().out


def test_good_dump_crosses_pages_and_the_ring_end():
    groups = writer_groups(case_entries("pages"), 5, 0.2)
    words = sdram_words(groups, start=(1 << 24) - 2 * PAGE_WORDS)
    assert words[-1][0] < words[0][0]
    assert sum(1 for address, _ in words if address % PAGE_WORDS == 0) >= 3
    assert len(words) > sum(1 + 4 * len(group) for group in groups)


def test_dump_read_from_mid_page(tmp_path):
    # Words before the first page boundary belong to an older group and are skipped
    words = good_words("trace_overflow", 4, start=PAGE_WORDS)
    older = [(PAGE_WORDS - 3 + k, 0xDEAD0000 + k) for k in range(3)]
    assert run("trace_overflow", write_dump(tmp_path / "dump.hex", older + words)) == 0


def test_trace_off_twin_with_an_empty_dump(tmp_path):
    assert run("trace_overflow_off", write_dump(tmp_path / "dump.hex", [], lines=[])) == 0


def test_command_line_in_a_fresh_process(tmp_path):
    dump = write_dump(tmp_path / "dump.hex", good_words("trace_content"))
    dropped = os.path.join(CASES, "trace_content", "trace_dropped.hex")
    result = subprocess.run([sys.executable, CHECKER, os.path.join(CASES, "trace_content"),
                             dump, "--dropped", dropped], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS check_trace"


# ----------------------------------------------------------------------------
# Dumps the checker must refuse, each with its message
# ----------------------------------------------------------------------------
def header_indices(words):
    """Indices of group headers, walking from word 0 as the writer laid them."""
    indices, index = [], 0
    while index < len(words):
        header = words[index][1]
        if header == 0:
            index += PAGE_WORDS - words[index][0] % PAGE_WORDS
            continue
        indices.append(index)
        index += 9 if header >> 16 else 5
    return indices


def corrupt(words, index, word):
    words = list(words)
    words[index] = (words[index][0], word)
    return words


def check_fails(tmp_path, capsys, words, message, case="trace_content", extra=None,
                lines=None):
    assert run(case, write_dump(tmp_path / "dump.hex", words, lines), extra) == 1
    out = capsys.readouterr().out
    assert "FAIL check_trace" in out
    assert message in out, out
    return out


def test_unparsable_line_fails(tmp_path, capsys):
    lines = [f"{a:06x} {w:08x}" for a, w in good_words("trace_content")]
    lines[40] = lines[40][:-1] + "g"
    check_fails(tmp_path, capsys, None, "cannot parse", lines=lines)


def test_address_gap_fails(tmp_path, capsys):
    words = good_words("trace_content")
    check_fails(tmp_path, capsys, words[:30] + words[31:], "does not follow")


def test_wrong_count_fails(tmp_path, capsys):
    # An input entry of 16 LLRs whose tag says 12 leaves lanes 12 to 15 set
    words = good_words("trace_content")
    for index in header_indices(words):
        tag = words[index][1] & 0xFFFF
        if (tag >> 12) & 7 == 1 and (tag >> 8) & 0xF == 15:
            break
    bad = corrupt(words, index, words[index][1] & ~0x0F00 | 11 << 8)
    out = check_fails(tmp_path, capsys, bad, "lanes at and above count 12 are not 0")
    assert "ACK_IN entry" in out


def test_swapped_entries_fail(tmp_path, capsys):
    entries = case_entries("trace_content")
    csi2 = [i for i, e in enumerate(entries) if e.stream == 3]
    entries[csi2[1]], entries[csi2[2]] = entries[csi2[2]], entries[csi2[1]]
    words = sdram_words(writer_groups(entries, 5))
    out = check_fails(tmp_path, capsys, words, "CSI2_IN entry 1: expected")
    assert "CSI2_IN entry 2" in out


def slots_swapped(entries, stream):
    """Entries with the first two slots of one output stream in the other
    order, each slot's own entries kept in order."""
    first, second = sorted({e.slot for e in entries if e.stream == stream})[:2]
    moved = [e for e in entries if e.stream == stream and e.slot == second]
    rest = [e for e in entries if not (e.stream == stream and e.slot == second)]
    at = next(i for i, e in enumerate(rest) if e.stream == stream and e.slot == first)
    return rest[:at] + moved + rest[at:]


def test_outputs_out_of_slot_order_pass_record_by_record(tmp_path, capsys):
    words = sdram_words(writer_groups(slots_swapped(case_entries("trace_content"), 5), 5))
    extra = dropped_argument("trace_content")
    assert run("trace_content", write_dump(tmp_path / "dump.hex", words), extra) == 0


def test_records_still_catch_a_swap_within_a_slot(tmp_path, capsys):
    entries = case_entries("trace_content")
    first = min(e.slot for e in entries if e.stream == 5)
    csi1 = [i for i, e in enumerate(entries) if e.stream == 5 and e.slot == first]
    entries[csi1[0]], entries[csi1[1]] = entries[csi1[1]], entries[csi1[0]]
    words = sdram_words(writer_groups(entries, 5))
    check_fails(tmp_path, capsys, words, f"CSI1_OUT: record of slot {first:02x} differs at entry 0",
                extra=dropped_argument("trace_content"))


def test_changed_llr_fails(tmp_path, capsys):
    words = good_words("trace_overflow")
    index = header_indices(words)[3] + 2
    check_fails(tmp_path, capsys, corrupt(words, index, words[index][1] ^ 0x100),
                "expected slot")


def test_missing_entry_fails(tmp_path, capsys):
    entries = [e for e in case_entries("trace_content")]
    pos = [i for i, e in enumerate(entries) if e.stream == 0]
    del entries[pos[-1]]
    words = sdram_words(writer_groups(entries, 6))
    check_fails(tmp_path, capsys, words, "POS: expected 15 entries, the dump holds 14")


def test_missing_present_bit_fails(tmp_path, capsys):
    words = good_words("trace_content")
    index = header_indices(words)[0]
    check_fails(tmp_path, capsys, corrupt(words, index, words[index][1] & ~0x8000),
                "has no entry A")


def single_words(case):
    """One entry to a group from word 0: 102 groups, then 2 words of filler."""
    return sdram_words([(entry,) for entry in case_entries(case)])


def test_nonzero_word_in_filler_fails(tmp_path, capsys):
    words = single_words("pages")
    assert [w for _, w in words[510:512]] == [0, 0] and words[512][1]
    check_fails(tmp_path, capsys, corrupt(words, 511, 0x1234), "filler is followed by word",
                case="pages")


def test_group_across_a_page_fails(tmp_path, capsys):
    # Without its filler the 103rd group starts 2 words before the page end
    words = single_words("pages")
    words = [(address, word) for address, (_, word) in enumerate(words[:510] + words[512:])]
    check_fails(tmp_path, capsys, words, "group of 5 words crosses the page end 2 words on",
                case="pages")


def test_wrong_dropped_value_fails(tmp_path, capsys):
    words = good_words("trace_overflow")
    values = read_trace_dropped(os.path.join(CASES, "trace_overflow", "trace_dropped.hex"))
    values[3] += 1
    out = check_fails(tmp_path, capsys, words, "TRACE_DROPPED[3] (CSI2_IN) is",
                      case="trace_overflow",
                      extra=["--dropped-values", ",".join(str(v) for v in values)])
    assert "the model expects" in out and "MARK entries of the dump add up to" in out


def test_full_fifo_mark_fails(tmp_path, capsys):
    # A marker of a full FIFO, although the model expects none
    entries = case_entries("trace_overflow")
    lost = Entry(7, 0, 16, np.frombuffer(((48 | 1 << 32 | 1 << 35).to_bytes(16, "little")),
                                         dtype=np.uint8).copy())
    words = sdram_words(writer_groups(entries + [lost], 8))
    check_fails(tmp_path, capsys, words, "to a full FIFO or an SDRAM reset",
                case="trace_overflow")


def test_empty_dump_fails_when_entries_are_expected(tmp_path, capsys):
    check_fails(tmp_path, capsys, [], "no words, and the model expects", lines=[])


def test_missing_trace_file_fails(tmp_path, capsys):
    dump = write_dump(tmp_path / "dump.hex", good_words("trace_content"))
    values = ["--dropped-values", "0,0,0,0,0,0,0,0"]
    assert check_trace.main([str(tmp_path), dump] + values) == 1
    assert "trace.hex: no such file" in capsys.readouterr().out


def test_missing_dropped_values_fail(tmp_path):
    dump = write_dump(tmp_path / "dump.hex", good_words("trace_content"))
    result = subprocess.run([sys.executable, CHECKER, os.path.join(CASES, "trace_content"),
                             dump], capture_output=True, text=True)
    assert result.returncode != 0
    assert "--dropped" in result.stderr
