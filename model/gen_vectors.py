#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : test vector generator for the UCI subsystem
# ============================================================================

import argparse
import os
import shlex
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ucimodel.descriptor import (REG_ID, ID_VALUE, descriptor_writes, enable_writes,
                                 table_writes)
from ucimodel.config import ACK_RESERVED, CODE_RM, CODE_TWO, FieldConfig, SlotConfig
from ucimodel.mux import RE_ACK_ON_CSI2, classify
from ucimodel.polar import SUBBLOCK_PATTERN
from ucimodel.records import (ABORT_LENGTH, ABORT_LINK, ABORT_NODESC, abort_record,
                              aborted_records, slot_records)
from ucimodel.rx import receive
from ucimodel.slotgen import random_slot
from ucimodel.trace import (REG_TRACE_CTRL, STREAM_NAMES, STREAMS, case_streams,
                            slot_trace, start_abort_trace)
from ucimodel.tx import transmit
from ucimodel.vectors import (FLAG_EOSYM, ApbOp, engine_words, input_words, record_words,
                              start_abort_word, write_apb, write_llr_in, write_pe_out,
                              write_records, write_trace, write_trace_dropped)

ENTRIES = 16


# ----------------------------------------------------------------------------
# Case presets: one dict of slotgen choices and transmit options per slot
# ----------------------------------------------------------------------------
def preset_slots(name):
    if name == "pe_small":
        return [
            dict(qm=4, layers=1, prb=2, symbols=14, hopping=True, ack_bits=1, csi1_bits=20,
                 csi2_bits=6),
            dict(qm=2, layers=2, prb=1, symbols=12, hopping=False, ack_bits=2, csi1_bits=5,
                 csi2_bits=40, ack_mode=1),
            dict(qm=6, layers=1, prb=2, symbols=9, hopping=True, ack_bits=7, csi1_bits=2,
                 csi2_bits=0),
            dict(qm=1, layers=1, prb=3, symbols=14, hopping=False, ack_bits=2, csi1_bits=1,
                 csi2_bits=0),
            dict(qm=8, layers=1, prb=1, symbols=7, hopping=False, ack_bits=1, csi1_bits=30,
                 csi2_bits=15),
            dict(qm=2, layers=3, prb=2, symbols=14, hopping=True, ack_bits=30, csi1_bits=0,
                 csi2_bits=0),
        ]
    if name == "pe_abort":
        return [dict(qm=2, layers=1, prb=2, symbols=14, ack_bits=1, csi1_bits=9, csi2_bits=20)
                for _ in range(4)]
    if name == "small_fold_fullscale":
        slots = []
        for bits, amplitude in (("zeros", 127), ("ones", 128)):
            common = dict(symbols=14, hopping=False, csi2_bits=0, tx_bits=bits,
                          amplitude=amplitude, uci_share=1.0)
            slots += [
                dict(qm=2, layers=4, prb=20, ack_bits=1, csi1_bits=0, ack_mode=1,
                     ack_res=2112, rvd_res=2112, **common),
                dict(qm=4, layers=2, prb=20, ack_bits=2, csi1_bits=0, ack_mode=1,
                     ack_res=2160, rvd_res=2160, **common),
                dict(qm=2, layers=4, prb=20, ack_bits=0, csi1_bits=8, csi1_res=2580,
                     **common),
            ]
        return slots
    if name == "polar_cases":
        return [
            dict(qm=2, layers=1, prb=4, symbols=14, ack_bits=0, csi1_bits=14, csi2_bits=0,
                 want=("csi1", 0, 1)),
            dict(qm=2, layers=1, prb=4, symbols=14, ack_bits=0, csi1_bits=20, csi2_bits=0,
                 want=("csi1", 1, 1)),
            dict(qm=2, layers=1, prb=4, symbols=14, ack_bits=0, csi1_bits=40, csi2_bits=0,
                 want=("csi1", 2, 1)),
            dict(qm=4, layers=2, prb=8, symbols=14, ack_bits=0, csi1_bits=400, csi2_bits=0,
                 want=("csi1", 0, 2), uci_share=1.0),
            dict(qm=4, layers=2, prb=8, symbols=14, ack_bits=0, csi1_bits=12, csi2_bits=500,
                 want=("csi2", 1, 2), uci_share=1.0),
            dict(qm=4, layers=2, prb=8, symbols=14, ack_bits=0, csi1_bits=12, csi2_bits=700,
                 want=("csi2", 2, 2), uci_share=1.0),
        ]
    if name == "field_race":
        # A long polar field holds one half of its buffer while short polar
        # slots queue behind it, so each short slot meets exactly one free half.
        short = dict(qm=2, layers=1, prb=2, symbols=2, hopping=False, uci_share=1.0)
        return [
            dict(qm=4, layers=2, prb=8, symbols=14, hopping=False, ack_bits=0, csi1_bits=400,
                 csi2_bits=0, uci_share=1.0, want=("csi1", 0, 1)),
            dict(ack_bits=0, csi1_bits=12, csi2_bits=0, **short),
            dict(ack_bits=0, csi1_bits=13, csi2_bits=0, **short),
            dict(ack_bits=0, csi1_bits=14, csi2_bits=0, **short),
            dict(qm=4, layers=2, prb=8, symbols=14, hopping=False, ack_bits=300, ack_mode=1,
                 csi1_bits=5, csi2_bits=300, uci_share=1.0),
            dict(ack_bits=12, ack_mode=1, csi1_bits=3, csi2_bits=12, **dict(short, prb=4)),
            dict(ack_bits=13, ack_mode=1, csi1_bits=3, csi2_bits=13, **dict(short, prb=4)),
            dict(ack_bits=14, ack_mode=1, csi1_bits=3, csi2_bits=14, **dict(short, prb=4)),
        ]
    if name == "trace_content":
        return [
            dict(qm=4, layers=1, prb=3, symbols=14, hopping=False, ack_bits=1, ack_mode=1,
                 csi1_bits=20, csi2_bits=30, uci_share=0.1,
                 accept=[ack_punctures_csi2, share_between(0.07, 0.1)]),
            dict(qm=2, layers=2, prb=4, symbols=14, hopping=True, ack_bits=2, ack_mode=1,
                 csi1_bits=9, csi2_bits=14, uci_share=0.1, accept=[share_between(0.07, 0.1)]),
            dict(qm=8, layers=1, prb=6, symbols=12, hopping=False, ack_bits=5, csi1_bits=40,
                 csi2_bits=25, uci_share=0.1, accept=[share_between(0.07, 0.1)]),
            dict(qm=2, layers=1, prb=2, symbols=14, ack_bits=1, csi1_bits=0, uci_share=0.1),
        ]
    if name == "trace_overflow":
        return [
            dict(qm=4, layers=2, prb=2, symbols=14, hopping=False, ack_bits=6, ack_mode=2,
                 csi1_bits=30, csi2_bits=40, uci_share=0.13,
                 accept=[share_between(0.115, 0.125)]),
            dict(qm=4, layers=2, prb=2, symbols=14, hopping=False, ack_bits=6, ack_mode=2,
                 csi1_bits=30, csi2_bits=40, uci_share=0.1, accept=[share_between(0.06, 0.1)]),
        ]
    if name == "pe_csi2_punct":
        common = dict(symbols=14, hopping=False, ack_mode=1, csi1_bits=6, uci_share=1.0,
                      accept=[ack_punctures_csi2])
        return [
            dict(qm=4, layers=1, prb=3, ack_bits=2, csi2_bits=2, **common),
            dict(qm=6, layers=1, prb=3, ack_bits=1, csi2_bits=2, **common),
            dict(qm=4, layers=2, prb=2, ack_bits=1, csi2_bits=2, **common),
            dict(qm=6, layers=3, prb=2, ack_bits=2, csi2_bits=2, **common),
            dict(qm=4, layers=1, prb=3, ack_bits=2, csi2_bits=1, **common),
        ]
    if name in ("trace_beyond_share", "trace_dense_share"):
        beyond = name == "trace_beyond_share"
        sizes = ((10, 2, 1, 9), (18, 4, 2, 5), (30, 6, 2, 11), (24, 4, 1, 7), (14, 6, 2, 3),
                 (30, 2, 1, 10))
        return [dict(qm=qm, layers=1, prb=prb, symbols=14, hopping=False, ack_bits=ack,
                     ack_mode=1 if ack <= 2 else 2, csi1_bits=(11 if beyond else 40) - ack,
                     csi2_bits=csi2, uci_share=1.0 if beyond else 0.1,
                     accept=[share_between(1 / 3, 2 / 3) if beyond
                             else share_between(0.095, 0.1)])
                for prb, qm, ack, csi2 in sizes]
    if name == "trace_densest_share":
        return [dict(build=densest_share_slot)]
    # Link cases keep two-bit CSI part 2 away from HARQ-ACK on reserved REs,
    # whose fold is not what these cases test
    if name == "relock_full":
        return [dict(qm=qm, layers=1, prb=prb, symbols=14, hopping=False, uci_share=0.1,
                     accept=[no_two_bit_csi2_punctured])
                for qm, prb in ((4, 36), (6, 26), (4, 40), (6, 24), (4, 32), (6, 28)) * 2]
    if name == "retrain_window":
        return [dict(qm=4, layers=1, prb=prb, symbols=14, hopping=False, uci_share=0.05,
                     accept=[no_two_bit_csi2_punctured])
                for prb in (34, 36, 38, 40) * 4]
    raise SystemExit(f"gen_vectors: unknown preset '{name}'")


def densest_share_slot(rng, slot, table):
    """273 PRBs, 256QAM and four layers with DMRS alone in symbol 0. The
    reserved REs, CSI part 2 and two-bit HARQ-ACK all take the first 2,129 REs
    of symbol 1, so every HARQ-ACK LLR also sends a zero to CSI part 2."""
    cfg = SlotConfig(slot=slot & 0xFF, qm=8, layers=4, symbols=14, prb=273,
                     ack_mode=ACK_RESERVED)
    cfg.dmrs = [symbol == 0 for symbol in range(14)]
    cfg.re_count = [0] + [12 * cfg.prb] * 13
    cfg.ack_start = [1, 0]
    cfg.csi_start = [1, 0]
    cfg.scrambling = int(rng.integers(0, 16))
    cfg.c_init = table[cfg.scrambling]

    length = 2129 * cfg.llrs_per_re
    cfg.g_rvd = [length, 0]
    cfg.g_ack = [length, 0]
    cfg.g_csi2 = [length, 0]
    cfg.ack = FieldConfig(code=CODE_TWO, payload_bits=2)
    cfg.csi2 = FieldConfig(code=CODE_RM, payload_bits=7)
    if 2 * length > cfg.total_llrs // 10 or not ack_punctures_csi2(cfg):
        raise SystemExit("gen_vectors: the densest slot left the UCI share")
    return cfg


def ack_punctures_csi2(cfg):
    return any((symbol.re_class == RE_ACK_ON_CSI2).any() for symbol in classify(cfg).symbols)


def no_two_bit_csi2_punctured(cfg):
    return not (cfg.ack_mode == ACK_RESERVED and cfg.field("csi2").code == CODE_TWO)


def share_between(low, high):
    def accept(cfg):
        uci = sum(cfg.field_length(name) for name in ("ack", "csi1", "csi2"))
        return low * cfg.total_llrs <= uci <= high * cfg.total_llrs
    return accept


def draw_slot(rng, slot, table, args, spec):
    if "build" in spec:
        return spec["build"](rng, slot, table)
    choices = {k: v for k, v in spec.items()
               if k not in ("tx_bits", "amplitude", "uci_share", "want", "accept")}
    share = spec.get("uci_share", args.uci_share)
    want = spec.get("want")
    accept = spec.get("accept", [])
    for _ in range(400):
        cfg = random_slot(rng, slot, table, args.max_prb, share, **choices)
        if not all(test(cfg) for test in accept):
            continue
        if want is None:
            return cfg
        field = cfg.field(want[0])
        if field.mode == want[1] and field.blocks == want[2]:
            return cfg
    raise SystemExit(f"gen_vectors: no slot drawn for {spec}")


def parse_aborts(values):
    aborts = {}
    for value in values:
        try:
            slot_index, word = (int(part) for part in value.split(":"))
        except ValueError:
            raise SystemExit(f"gen_vectors: --abort wants SLOT:WORD, got '{value}'")
        aborts[slot_index] = word
    return aborts


def cut_symbol(cfg, words, spans, word):
    """Input words of a slot that ends early at input word word, whose
    in_eosym falls inside its symbol. The engine drops that word (LENGTH)."""
    if not 0 < word < len(words) - 1 or words[word].flags & FLAG_EOSYM \
            or words[word - 1].flags & FLAG_EOSYM:
        raise SystemExit(f"gen_vectors: slot {cfg.slot:02x}: --length word {word} is not "
                         f"inside a symbol of at least three words")
    sent = words[:word + 1]
    sent[-1].flags |= FLAG_EOSYM
    return sent, spans[:word]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write APB, LLR, engine and record vectors.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--slots", type=int, default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-prb", type=int, default=273)
    parser.add_argument("--uci-share", type=float, default=None)
    parser.add_argument("--first-slot", type=int, default=0)
    parser.add_argument("--abort", action="append", default=[], metavar="SLOT:WORD",
                        help="abort slot SLOT (index in this run) after its input word WORD")
    parser.add_argument("--nodesc", action="append", type=int, default=[], metavar="SLOT",
                        help="write no descriptor for slot SLOT (index in this run)")
    parser.add_argument("--length", action="append", default=[], metavar="SLOT:WORD",
                        help="end slot SLOT (index in this run) at its input word WORD with "
                             "an in_eosym inside the symbol, a LENGTH abort")
    parser.add_argument("--trace", choices=("on", "off"), default=None,
                        help="write TRACE_CTRL.ENABLE into apb.hex; off also leaves trace.hex "
                             "without entries")
    parser.add_argument("--preset", default=None)
    parser.add_argument("--noise", type=float, default=0.0)
    args = parser.parse_args(argv)

    specs = preset_slots(args.preset) if args.preset else [{}] * (args.slots or 1)
    if args.slots is not None and args.preset:
        specs = specs[:args.slots]
    aborts = parse_aborts(args.abort)
    lengths = parse_aborts(args.length)
    if set(lengths) & (set(aborts) | set(args.nodesc)) or set(aborts) & set(args.nodesc):
        raise SystemExit("gen_vectors: a slot takes one of --abort, --length and --nodesc")
    rng = np.random.default_rng(args.seed)
    table = [int(v) for v in rng.integers(0, 1 << 31, 16)]
    command = "python3 model/gen_vectors.py " + " ".join(shlex.quote(a) for a in
                                                          (argv if argv is not None
                                                           else sys.argv[1:]))
    stamp = [f"generated by model/gen_vectors.py: {command}"]

    batches = [specs[i:i + ENTRIES] for i in range(0, len(specs), ENTRIES)]
    earlier_drops = [0] * STREAMS
    os.makedirs(args.out, exist_ok=True)
    for batch_number, batch in enumerate(batches):
        folder = args.out if len(batches) == 1 else os.path.join(args.out, f"batch{batch_number:02d}")
        os.makedirs(folder, exist_ok=True)
        apb, llr_words, pe_words, rec_words, notes = [], [], [], [], []
        traces, trace_notes = [], []
        if batch_number == 0:
            apb.append(ApbOp("R", REG_ID, ID_VALUE))
            apb += [ApbOp("W", a, d) for a, d in table_writes(table, SUBBLOCK_PATTERN)]
            apb += [ApbOp("W", a, d) for a, d in enable_writes()]
            if args.trace is not None:
                apb.append(ApbOp("W", REG_TRACE_CTRL, int(args.trace == "on")))

        for offset, spec in enumerate(batch):
            index = batch_number * ENTRIES + offset
            slot = (args.first_slot + index) % 256
            cfg = draw_slot(rng, slot, table, args, spec)
            tx = transmit(cfg, rng, amplitude=spec.get("amplitude"), noise=args.noise,
                          bits=spec.get("tx_bits"))
            rx = receive(cfg, tx.llr)
            if not np.array_equal(rx.data, tx.data) or any(
                    not np.array_equal(rx.outputs[n], tx.outputs[n]) for n in tx.outputs):
                raise SystemExit(f"gen_vectors: slot {slot} fails its own round trip")

            if index in args.nodesc:
                words, _ = input_words(cfg, tx.llr)
                llr_words += words
                pe_words.append(start_abort_word(ABORT_NODESC))
                rec_words += record_words([abort_record(slot, ABORT_NODESC)])
                traces.append(start_abort_trace(slot))
                notes.append(f"slot {slot:02x}: no descriptor, aborted NODESC")
                trace_notes.append(traces[-1].note())
                continue

            apb += [ApbOp("W", a, d) for a, d in descriptor_writes(cfg)]
            if index in aborts or index in lengths:
                if index in aborts:
                    words, spans = input_words(cfg, tx.llr, abort_after=aborts[index])
                    cause = ABORT_LINK
                    notes.append(f"slot {slot:02x}: LINK abort after input word {aborts[index]}")
                    trace_notes.append(f"slot {slot:02x}: its trace holds for an abort after "
                                       f"input word {aborts[index]} exactly, which a link "
                                       f"loss at the pins does not fix")
                else:
                    words, spans = cut_symbol(cfg, *input_words(cfg, tx.llr), lengths[index])
                    cause = ABORT_LENGTH
                    notes.append(f"slot {slot:02x}: in_eosym inside symbol at input word "
                                 f"{lengths[index]}, LENGTH abort, {len(spans)} words passed")
                llr_words += words
                pe_words += engine_words(rx, spans, aborted=True, cause=cause)
                accepted = spans[-1][1]
                rec_words.append(f"# slot {slot:02x} aborted after {accepted} LLRs: the HEADER "
                                 f"and DATA records before ABORT may stop at any exact prefix")
                rec_words += record_words(aborted_records(cfg, rx, accepted, cause))
                traces.append(slot_trace(cfg, rx, spans, aborted=True))
            else:
                words, spans = input_words(cfg, tx.llr)
                llr_words += words
                pe_words += engine_words(rx, spans)
                records = slot_records(cfg, rx)
                rec_words += record_words(records)
                traces.append(slot_trace(cfg, rx, spans, records=records))
            notes.append(describe(cfg))
            trace_notes.append(traces[-1].note())

        header = stamp + notes
        write_apb(os.path.join(folder, "apb.hex"), apb, header)
        write_llr_in(os.path.join(folder, "llr_in.hex"), llr_words, header)
        write_pe_out(os.path.join(folder, "pe_out.hex"), pe_words, header)
        write_records(os.path.join(folder, "records.hex"), rec_words, header)

        # Trace of the slots of this folder, drop counts since the core reset
        streams, dropped = case_streams(traces if args.trace != "off" else [])
        dropped = [a + b for a, b in zip(dropped, earlier_drops)]
        earlier_drops = dropped
        if args.trace == "off":
            trace_notes = ["TRACE_CTRL.ENABLE is 0, so the trace holds no entry"]
        entry_counts = ", ".join(f"{name} {len(entries)}"
                                 for name, entries in zip(STREAM_NAMES, streams))
        trace_header = header + trace_notes + [f"entries: {entry_counts}"]
        write_trace(os.path.join(folder, "trace.hex"), streams, trace_header)
        write_trace_dropped(os.path.join(folder, "trace_dropped.hex"), dropped,
                            stamp + ["TRACE_DROPPED of each stream from the core reset up to "
                                     "the last slot of this folder"])
    with open(os.path.join(args.out, "README"), "w") as handle:
        handle.write(f"Generated by model/gen_vectors.py with: {command}\n")
    return 0


def describe(cfg):
    fields = []
    for name in ("ack", "csi1", "csi2"):
        field = cfg.field(name)
        if field.code:
            fields.append(f"{name} code {field.code} E {cfg.field_length(name)}"
                          + (f" N {field.n} C {field.blocks} mode {field.mode}"
                             if field.code == 4 else ""))
    return (f"slot {cfg.slot:02x}: Qm {cfg.qm} layers {cfg.layers} PRB {cfg.prb} symbols "
            f"{cfg.symbols} hopping {int(cfg.hopping)} ack_mode {cfg.ack_mode} LLRs "
            f"{cfg.total_llrs}; " + ", ".join(fields))


if __name__ == "__main__":
    sys.exit(main())
