#!/usr/bin/env python3
# ============================================================================
# pe_rule_vectors.py : slot rule cases for the position engine bench
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from ucimodel.config import CODE_POLAR                               # noqa: E402
from ucimodel.descriptor import (TABLE_DESCRIPTOR, descriptor_words,  # noqa: E402
                                 entry_of, table_writes)
from ucimodel.records import (ABORT_BADDESC, ABORT_LENGTH,           # noqa: E402
                              ABORT_LINK, ABORT_NODESC)
from ucimodel.rx import receive                                      # noqa: E402
from ucimodel.slotgen import random_slot                             # noqa: E402
from ucimodel.vectors import (FLAG_ABORT, FLAG_EOSYM,                # noqa: E402
                              ApbOp, engine_words, input_words,
                              start_abort_word, write_apb, write_llr_in,
                              write_pe_out)

ABORT_FLUSH = 6
ABORT_TABLES = 5
REG_DOORBELL = 0x014

# ----------------------------------------------------------------------------
# Descriptor faults, each a function of (descriptor words, slot config, rng)
# ----------------------------------------------------------------------------
G_WORDS = range(16, 24)


def _set(words, index, low, width, value):
    mask = ((1 << width) - 1) << low
    words[index] = (words[index] & ~mask) | ((value << low) & mask)


def fault_qm(words, cfg, rng):
    _set(words, 0, 8, 3, int(rng.integers(5, 8)))


def fault_symbols_zero(words, cfg, rng):
    _set(words, 0, 16, 4, 0)


def fault_symbols_high(words, cfg, rng):
    _set(words, 0, 16, 4, 15)


def fault_start(words, cfg, rng):
    # One of HOP2_START, ACK_START1/2, CSI_START1/2 at SYMBOLS or above
    _set(words, 1, 4 * int(rng.integers(0, 5)), 4, int(rng.integers(cfg.symbols, 16)))


def fault_code(words, cfg, rng):
    _set(words, 24 + 4 * int(rng.integers(0, 3)), 0, 3, int(rng.integers(5, 8)))


def _polar_word(words, cfg, rng):
    fields = [n for n, name in enumerate(("ack", "csi1", "csi2"))
              if cfg.field(name).code == CODE_POLAR]
    return 24 + 4 * fields[int(rng.integers(0, len(fields)))] if fields else None


def fault_log2_n(words, cfg, rng):
    index = _polar_word(words, cfg, rng)
    _set(words, index, 8, 4, int(rng.choice([0, 4, 11, 15])))


def fault_e_block(words, cfg, rng):
    index = _polar_word(words, cfg, rng)
    _set(words, index + 1, 0, 14, 8193)


def fault_blocks_over_e(words, cfg, rng):
    # C x E_BLOCK one above E, which stays at or below 8192 per block
    index = _polar_word(words, cfg, rng)
    field = (index - 24) // 4
    length = words[18 + 2 * field] + words[19 + 2 * field]
    blocks = 2 if (words[index] >> 3) & 1 else 1
    _set(words, index + 1, 0, 14, length // blocks + 1)


def fault_g_granularity(words, cfg, rng):
    # Keep the power-of-two part and break the factor three when there is
    # one, so that both halves of the check are drawn
    step = cfg.llrs_per_re
    power = step & -step
    used = [index for index in G_WORDS if words[index] != 0]
    index = used[int(rng.integers(0, len(used)))] if used else 20
    offset = power if step != power and rng.integers(0, 2) else 1
    words[index] = words[index] + offset


def fault_no_fit(words, cfg, rng):
    # A G value in hop 1 larger than every LLR of the hop
    step = cfg.llrs_per_re
    index = int(rng.choice([20, 22]))
    words[index] = (cfg.total_llrs // step + 1) * step


def fault_empty_hop(words, cfg, rng):
    # Hopping with the second hop from symbol 0 leaves hop 1 without symbols
    _set(words, 0, 20, 1, 1)
    _set(words, 1, 0, 4, 0)


FAULTS = {
    "qm": fault_qm,
    "symbols_zero": fault_symbols_zero,
    "symbols_high": fault_symbols_high,
    "start": fault_start,
    "code": fault_code,
    "log2_n": fault_log2_n,
    "e_block": fault_e_block,
    "blocks_over_e": fault_blocks_over_e,
    "g_granularity": fault_g_granularity,
    "no_fit": fault_no_fit,
    "empty_hop": fault_empty_hop,
}
POLAR_FAULTS = ("log2_n", "e_block", "blocks_over_e")


# ----------------------------------------------------------------------------
# Input faults on the words of one slot
# ----------------------------------------------------------------------------
def symbol_spans(words):
    """(first, last) word index of each symbol."""
    spans, first = [], 0
    for index, word in enumerate(words):
        if word.flags & FLAG_EOSYM:
            spans.append((first, index))
            first = index + 1
    return spans


class Batch:
    """Slots whose descriptors are all written before the first of them."""

    def __init__(self, c_init_table):
        self.apb = [ApbOp("W", addr, data) for addr, data in table_writes(c_init_table)]
        self.llr_in, self.pe_out, self.notes, self.events = [], [], [], []
        self.counts = {"drop_words": 0, "abort_idle": 0, "aborts": 0}
        self.last_abort = None
        self.started = 0

    def describe(self, slot, words):
        base = TABLE_DESCRIPTOR + 256 * entry_of(slot)
        self.apb += [ApbOp("W", base + 4 * i, word) for i, word in enumerate(words)]
        self.apb.append(ApbOp("W", REG_DOORBELL, entry_of(slot)))

    def plain(self, cfg, llr, note="plain"):
        self.describe(cfg.slot, descriptor_words(cfg))
        words, spans = input_words(cfg, llr)
        self.llr_in += words
        self.pe_out += engine_words(receive(cfg, llr), spans)
        self.notes.append(f"slot {cfg.slot:#04x} {note}")
        self.started += 1

    def aborted(self, slot, cause):
        self.counts["aborts"] += 1
        self.last_abort = (slot, cause)

    def write(self, path, seed):
        os.makedirs(path, exist_ok=True)
        header = ["generated by tb/smoke/pe/pe_rule_vectors.py", f"seed {seed}"] + self.notes
        write_apb(os.path.join(path, "apb.hex"), self.apb, header)
        write_llr_in(os.path.join(path, "llr_in.hex"), self.llr_in, header)
        write_pe_out(os.path.join(path, "pe_out.hex"), self.pe_out, header)
        with open(os.path.join(path, "expect.txt"), "w") as handle:
            handle.write("# generated by tb/smoke/pe/pe_rule_vectors.py\n")
            for name, value in self.counts.items():
                handle.write(f"{name} {value:x}\n")
            slot, cause = self.last_abort if self.last_abort else (0, 0)
            handle.write(f"last_abort {slot:x} {cause:x}\n")
            for line in self.events:
                handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-prb", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    c_init_table = [int(value) for value in rng.integers(0, 1 << 31, 16)]
    state = {"slot": int(rng.integers(0, 256))}

    def new_slot(accept=lambda cfg, words: True):
        while True:
            cfg = random_slot(rng, slot=state["slot"], c_init_table=c_init_table,
                              max_prb=args.max_prb)
            llr = rng.integers(-128, 128, cfg.total_llrs).astype(np.int8)
            words, spans = input_words(cfg, llr)
            if accept(cfg, words):
                state["slot"] = (state["slot"] + 1) & 0xFF
                return cfg, llr, words, spans

    # Descriptor entries are slot mod 16, so a batch holds 16 slots at most
    batches = [Batch(c_init_table)]

    def room(slots):
        if batches[-1].started + slots > 16:
            batches.append(Batch(c_init_table))
        return batches[-1]

    # Every range fault once, each followed by a correct slot
    for name, fault in FAULTS.items():
        batch = room(2)
        def usable(cfg, words, name=name):
            if name in POLAR_FAULTS:
                return any(cfg.field(f).code == CODE_POLAR for f in ("ack", "csi1", "csi2"))
            if name == "g_granularity":
                return cfg.llrs_per_re > 1
            if name == "empty_hop":
                return not cfg.hopping and sum(cfg.g_ack + cfg.g_csi1 + cfg.g_csi2) > 0
            return True
        cfg, llr, words, _ = new_slot(usable)
        descriptor = descriptor_words(cfg)
        fault(descriptor, cfg, rng)
        batch.describe(cfg.slot, descriptor)
        batch.llr_in += words
        batch.pe_out.append(start_abort_word(ABORT_BADDESC))
        batch.counts["drop_words"] += len(words) - 1
        batch.notes.append(f"slot {cfg.slot:#04x} BADDESC {name}")
        batch.aborted(cfg.slot, ABORT_BADDESC)
        batch.started += 1

        cfg, llr, _, _ = new_slot()
        batch.plain(cfg, llr)

    # Symbol end out of place: early, missing, and a slot cut by the next in_sos
    for kind in ("early", "missing", "cut"):
        batch = room(2)

        def usable(cfg, words, kind=kind):
            return len(words) >= 3 and (kind != "early" or
                                        any(b > a for a, b in symbol_spans(words)))
        cfg, llr, words, spans = new_slot(usable)
        batch.describe(cfg.slot, descriptor_words(cfg))
        symbols = symbol_spans(words)
        if kind == "early":
            long_symbols = [span for span in symbols if span[1] > span[0]]
            error = long_symbols[int(rng.integers(0, len(long_symbols)))][0]
            words[error].flags |= FLAG_EOSYM
        elif kind == "missing":
            error = symbols[int(rng.integers(0, len(symbols)))][1]
            words[error].flags &= ~FLAG_EOSYM
        else:
            error = int(rng.integers(1, len(words) - 1))
        if kind == "cut":
            batch.llr_in += words[:error]
        else:
            batch.llr_in += words
            batch.counts["drop_words"] += len(words) - error - 1
        if error == 0:
            # The in_sos word itself is out of place, so the slot ends at its start
            batch.pe_out.append(start_abort_word(ABORT_LENGTH))
        else:
            batch.pe_out += engine_words(receive(cfg, llr), spans[:error], aborted=True,
                                         cause=ABORT_LENGTH)
        batch.notes.append(f"slot {cfg.slot:#04x} LENGTH {kind} at word {error} of {len(words)}")
        batch.aborted(cfg.slot, ABORT_LENGTH)
        batch.started += 1

        cfg, llr, _, _ = new_slot()
        batch.plain(cfg, llr)

    # LINK abort with the last word of a slot
    batch = room(1)
    cfg, llr, _, _ = new_slot()
    batch.describe(cfg.slot, descriptor_words(cfg))
    words, spans = input_words(cfg, llr, abort_after=len(input_words(cfg, llr)[0]) - 1)
    batch.llr_in += words
    batch.pe_out += engine_words(receive(cfg, llr), spans, aborted=True, cause=ABORT_LINK)
    batch.notes.append(f"slot {cfg.slot:#04x} LINK with its last word")
    batch.aborted(cfg.slot, ABORT_LINK)
    batch.started += 1

    # A slot number whose entry holds another slot, with in_abort on a word
    # after its start, which then finds no slot open
    batch = room(2)
    cfg, llr, words, spans = new_slot(lambda cfg, words: len(words) >= 2)
    batch.describe(cfg.slot, descriptor_words(cfg))
    stranger = (cfg.slot + 16) & 0xFF
    for word in words:
        word.slot = stranger
    words[-1].flags |= FLAG_ABORT
    batch.llr_in += words
    batch.pe_out.append(start_abort_word(ABORT_NODESC))
    batch.counts["drop_words"] += len(words) - 1
    batch.counts["abort_idle"] += 1
    batch.notes.append(f"slot {stranger:#04x} NODESC, entry holds slot {cfg.slot:#04x}")
    batch.aborted(stranger, ABORT_NODESC)
    batch.started += 1

    # The slot that the entry does hold, then a word outside any slot
    words, spans = input_words(cfg, llr)
    batch.llr_in += words
    batch.pe_out += engine_words(receive(cfg, llr), spans)
    batch.notes.append(f"slot {cfg.slot:#04x} plain, after the NODESC on its entry")
    batch.started += 1
    stray = input_words(cfg, llr)[0][-1]
    stray.flags = FLAG_EOSYM | FLAG_ABORT
    batch.llr_in.append(stray)
    batch.counts["drop_words"] += 1
    batch.counts["abort_idle"] += 1
    batch.notes.append("one word outside any slot, with in_abort")

    # Flushes in the middle of a slot, cause FLUSH and then TABLES
    for cause in (ABORT_FLUSH, ABORT_TABLES):
        batch = room(2)
        cfg, llr, words, spans = new_slot(lambda cfg, words: len(words) >= 3)
        batch.describe(cfg.slot, descriptor_words(cfg))
        taken = int(rng.integers(1, len(words) - 1))
        batch.llr_in += words
        batch.pe_out += engine_words(receive(cfg, llr), spans[:taken], aborted=True, cause=cause)
        batch.counts["drop_words"] += len(words) - taken
        batch.events.append(f"flush {batch.started:x} {taken:x} {cause:x}")
        batch.notes.append(f"slot {cfg.slot:#04x} flushed after word {taken} of {len(words)}")
        batch.aborted(cfg.slot, cause)
        batch.started += 1

        cfg, llr, _, _ = new_slot()
        batch.plain(cfg, llr)

    # Slots presented out of ring order, so the planned entry is replaced
    batch = room(4)
    shuffled = [new_slot() for _ in range(4)]
    for cfg, llr, _, _ in shuffled:
        batch.describe(cfg.slot, descriptor_words(cfg))
    for index in (2, 0, 3, 1):
        cfg, llr, words, spans = shuffled[index]
        batch.llr_in += words
        batch.pe_out += engine_words(receive(cfg, llr), spans)
        batch.notes.append(f"slot {cfg.slot:#04x} out of ring order")
        batch.started += 1

    for number, batch in enumerate(batches):
        batch.write(os.path.join(args.out, f"batch{number:02d}"), args.seed)


if __name__ == "__main__":
    main()
