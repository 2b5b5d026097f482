#!/usr/bin/env python3
# ============================================================================
# gen_long.py : twenty-slot and back-to-back top-level cases
# ============================================================================

import argparse
import math
import os
import shlex
import sys
from types import SimpleNamespace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_vectors import describe, draw_slot                        # noqa: E402
from ucimodel.config import ACK_NORMAL, FIELD_NAMES                 # noqa: E402
from ucimodel.descriptor import (REG_ID, ID_VALUE, descriptor_writes,  # noqa: E402
                                 enable_writes, table_writes)
from ucimodel.polar import SUBBLOCK_PATTERN                         # noqa: E402
from ucimodel.records import slot_records                           # noqa: E402
from ucimodel.rx import receive                                     # noqa: E402
from ucimodel.slotgen import random_slot                            # noqa: E402
from ucimodel.trace import (STREAM_NAMES, case_streams, slot_quota,  # noqa: E402
                            slot_trace)
from ucimodel.tx import transmit                                    # noqa: E402
from ucimodel.vectors import (ApbOp, input_words, record_words,     # noqa: E402
                              write_apb, write_llr_in, write_records, write_trace,
                              write_trace_dropped)

ENTRIES = 16
INGRESS_LANES = 10
EGRESS_LANES = 11
CORE_LANES = 16


# ----------------------------------------------------------------------------
# Slot lists
# ----------------------------------------------------------------------------
def twenty_slots():
    shapes = [(40, 2, 2), (20, 1, 1), (20, 2, 1), (100, 4, 2), (60, 6, 1),
              (20, 1, 1), (20, 2, 1), (80, 8, 2), (50, 2, 4), (30, 4, 1),
              (90, 6, 3), (20, 2, 2), (75, 1, 1), (64, 4, 4), (100, 8, 1),
              (20, 1, 1), (45, 6, 2), (20, 2, 1), (100, 2, 1), (36, 8, 4)]
    specs = []
    for prb, qm, layers in shapes:
        spec = dict(prb=prb, qm=qm, layers=layers, symbols=14)
        if prb == 20 and qm <= 2:
            spec["symbols"] = 12
        specs.append(spec)
    return specs


# The first batch stays off the polar buffers, because its records wait
# behind the held egress and a third polar slot of one field would hold the
# input for a free buffer half.
def back_to_back_slots():
    small = [(1, 1, 14), (2, 1, 12), (2, 2, 14), (4, 1, 7), (1, 1, 4), (2, 1, 14),
             (4, 1, 12), (2, 2, 2), (1, 1, 14), (2, 1, 9), (2, 2, 14), (4, 1, 14),
             (1, 1, 12), (2, 1, 4), (1, 1, 14), (2, 1, 13)]
    large = [(8, 4, 14), (6, 4, 14), (8, 3, 12), (4, 4, 14), (6, 2, 14), (8, 2, 11),
             (1, 1, 14), (2, 1, 14), (8, 4, 14), (6, 3, 13), (4, 2, 14), (2, 4, 14),
             (8, 4, 14), (6, 4, 12), (1, 1, 2), (2, 2, 14)]
    specs = []
    for number, (qm, layers, symbols) in enumerate(small):
        specs.append(dict(prb=1, qm=qm, layers=layers, symbols=symbols,
                          ack_bits=1 + number % 2, csi1_bits=3 + number % 9,
                          csi2_bits=(number * 5) % 12 if number % 3 else 0))
    for qm, layers, symbols in large:
        specs.append(dict(prb=1, qm=qm, layers=layers, symbols=symbols))
    return specs


# Twenty slots at the size of the product. Every slot carries UCI at the
# stated share, the largest whole number of REs within a tenth of its LLRs.
# The share field names the field that takes the REs left over after the
# fixed ones, or "expansion" for three polar fields of about 516 LLRs each,
# where N = 1,024 nearly doubles the field on the egress.
FULL = dict(prb=273, qm=8, layers=4, symbols=14)


def fullsize_slots():
    return [
        dict(FULL, hopping=False, ack_bits=2, csi1_bits=800, csi2_bits=1000,
             csi1_res=512, csi2_res=512, share="ack"),
        dict(prb=20, qm=1, layers=1, symbols=12, hopping=False, ack_bits=1, csi1_bits=40,
             csi2_bits=0, ack_res=8, share="csi1"),
        dict(prb=20, qm=2, layers=1, symbols=12, hopping=False, ack_bits=2, csi1_bits=9,
             csi2_bits=30, ack_res=12, csi1_res=20, share="csi2"),
        dict(prb=20, qm=2, layers=2, symbols=14, hopping=False, share="expansion"),
        dict(FULL, hopping=True, ack_bits=200, csi1_bits=11, csi2_bits=600,
             ack_res=256, csi2_res=512, share="csi1"),
        dict(prb=20, qm=1, layers=1, symbols=12, hopping=True, ack_bits=2, csi1_bits=20,
             csi2_bits=16, ack_res=6, csi1_res=60, share="csi2"),
        dict(prb=20, qm=2, layers=1, symbols=12, hopping=False, ack_bits=0, csi1_bits=64,
             csi2_bits=7, csi2_res=40, share="csi1"),
        dict(prb=12, qm=6, layers=1, symbols=14, hopping=False, share="expansion"),
        dict(FULL, hopping=False, ack_bits=500, csi1_bits=300, csi2_bits=7,
             ack_res=512, csi1_res=256, share="csi2"),
        dict(prb=100, qm=6, layers=2, symbols=14, hopping=False, ack_bits=2, csi1_bits=150,
             csi2_bits=400, csi1_res=80, csi2_res=160, share="ack"),
        dict(prb=10, qm=4, layers=2, symbols=14, hopping=False, share="expansion"),
        dict(prb=20, qm=1, layers=1, symbols=12, hopping=False, ack_bits=1, csi1_bits=5,
             csi2_bits=0, ack_res=4, share="csi1"),
        dict(FULL, hopping=False, ack_bits=1, csi1_bits=1000, csi2_bits=360,
             csi1_res=512, csi2_res=400, share="ack"),
        dict(prb=20, qm=2, layers=1, symbols=12, hopping=True, ack_bits=11, csi1_bits=0,
             csi2_bits=0, share="ack"),
        dict(prb=60, qm=4, layers=3, symbols=14, hopping=True, ack_bits=30, csi1_bits=3,
             csi2_bits=400, ack_res=40, csi1_res=30, share="csi2"),
        dict(prb=10, qm=8, layers=1, symbols=14, hopping=False, share="expansion"),
        dict(FULL, hopping=True, ack_bits=9, csi1_bits=700, csi2_bits=0,
             csi1_res=512, share="ack"),
        dict(prb=20, qm=2, layers=2, symbols=12, hopping=False, ack_bits=2, csi1_bits=25,
             csi2_bits=12, ack_res=10, csi2_res=30, share="csi1"),
        dict(prb=20, qm=1, layers=1, symbols=12, hopping=False, ack_bits=0, csi1_bits=100,
             csi2_bits=0, share="csi1"),
        dict(prb=20, qm=4, layers=1, symbols=14, hopping=True, share="expansion"),
    ]


PRESETS = {"twenty": twenty_slots, "back_to_back": back_to_back_slots,
           "fullsize": fullsize_slots}


# ----------------------------------------------------------------------------
# Slots with UCI at the stated share
# ----------------------------------------------------------------------------
SHARE_KEYS = ("share",)
N_LARGEST = 1024


def expansion_bits(length):
    """Payload of a one-block polar field of length E whose mother code is
    N = 1,024, or None when E has none. K must reach 9/16 of E, so that N is
    not halved, and the payload stays under the 360 bits that segment it."""
    bits = math.ceil(9 * length / 16) - 11
    if length <= N_LARGEST // 2 or bits >= 360:
        return None
    return bits


def share_choices(spec, llrs):
    """Field choices that put UCI at the largest whole number of REs within a
    tenth of the slot's LLRs, or None when an expansion slot has no such
    fields at this size."""
    per_re = spec["qm"] * spec["layers"]
    total = (llrs // 10) // per_re
    choices = {k: v for k, v in spec.items() if k not in SHARE_KEYS}
    if spec["share"] == "expansion":
        sizes = [total // 3 + (1 if n < total % 3 else 0) for n in range(3)]
        for name, size in zip(FIELD_NAMES, sizes):
            bits = expansion_bits(size * per_re)
            if bits is None:
                return None
            choices[name + "_bits"] = bits
            choices[name + "_res"] = size
        choices["ack_mode"] = ACK_NORMAL
        return choices
    fixed = sum(spec.get(name + "_res", 0) for name in FIELD_NAMES)
    choices[spec["share"] + "_res"] = total - fixed
    for name in FIELD_NAMES:
        choices.setdefault(name + "_res", 0)
    if choices["ack_bits"]:
        choices["ack_mode"] = ACK_NORMAL
    return choices


def share_slot(rng, slot, table, spec):
    """The layout is drawn once without fields to learn the slot's LLRs, and
    again from the same generator state with the fields sized from them. The
    fields do not change the layout draw. An expansion slot takes the
    smallest PRB count from its own upward at which its three fields reach
    N = 1,024, so that E stays just above 512."""
    state = rng.bit_generator.state
    empty = {name + suffix: 0 for name in FIELD_NAMES for suffix in ("_bits", "_res")}
    spec = dict(spec)
    for _ in range(273):
        layout = {k: v for k, v in spec.items() if k not in SHARE_KEYS and k not in empty}
        rng.bit_generator.state = state
        probe = random_slot(rng, slot, table, 273, None, rvd_res=0, **layout, **empty)
        choices = share_choices(spec, probe.total_llrs)
        if choices is not None:
            break
        spec["prb"] += 1
    else:
        raise SystemExit(f"gen_long: slot {slot:02x}: no PRB count fits the expansion fields")

    rng.bit_generator.state = state
    cfg = random_slot(rng, slot, table, 273, None, **choices)
    uci = sum(cfg.field_length(name) for name in FIELD_NAMES)
    if cfg.total_llrs != probe.total_llrs:
        raise SystemExit(f"gen_long: slot {slot:02x}: the fields changed the layout")
    if uci > slot_quota(cfg) or uci + cfg.llrs_per_re <= slot_quota(cfg):
        raise SystemExit(f"gen_long: slot {slot:02x} UCI {uci} is not at the share")
    if spec["share"] == "expansion" and any(cfg.field(name).n != N_LARGEST
                                            for name in FIELD_NAMES):
        raise SystemExit(f"gen_long: slot {slot:02x} has a field with N below {N_LARGEST}")
    return cfg


# ----------------------------------------------------------------------------
# Full-rate envelope of one slot
# ----------------------------------------------------------------------------
def envelope(cfg, records):
    sizes = [cfg.re_count[s] * cfg.llrs_per_re for s in range(cfg.symbols)]
    llrs = sum(sizes)
    b_in = -(-llrs // INGRESS_LANES) + 1
    cycles = sum(-(-size // CORE_LANES) for size in sizes if size)
    b_out = sum(1 + -(-len(record.values) // EGRESS_LANES) for record in records)
    uci = sum(cfg.field_length(name) for name in FIELD_NAMES)
    inside = 4 * cycles <= 3 * b_in and b_out <= b_in
    return dict(llrs=llrs, b_in=b_in, cycles=cycles, b_out=b_out,
                uci_permille=(1000 * uci) // llrs, inside=int(inside))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a batched top-level case.")
    parser.add_argument("--preset", required=True, choices=sorted(PRESETS))
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--uci-share", type=float, default=None)
    parser.add_argument("--slots", type=int, default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    specs = PRESETS[args.preset]()
    if args.slots is not None:
        specs = specs[:args.slots]
    rng = np.random.default_rng(args.seed)
    table = [int(v) for v in rng.integers(0, 1 << 31, 16)]
    choices = SimpleNamespace(max_prb=273, uci_share=args.uci_share)
    command = "python3 tb/long/gen_long.py " + " ".join(
        shlex.quote(a) for a in (argv if argv is not None else sys.argv[1:]))
    stamp = [f"generated by tb/long/gen_long.py: {command}"]

    batches = [specs[i:i + ENTRIES] for i in range(0, len(specs), ENTRIES)]
    all_llr, all_records, all_notes, rows, traces = [], [], [], [], []
    first_apb = None
    for batch_number, batch in enumerate(batches):
        folder = os.path.join(args.out, f"batch{batch_number:02d}")
        os.makedirs(folder, exist_ok=True)
        apb, llr_words, rec_words, notes = [], [], [], []
        if batch_number == 0:
            apb.append(ApbOp("R", REG_ID, ID_VALUE))
            apb += [ApbOp("W", a, d) for a, d in table_writes(table, SUBBLOCK_PATTERN)]
            apb += [ApbOp("W", a, d) for a, d in enable_writes()]

        for offset, spec in enumerate(batch):
            index = batch_number * ENTRIES + offset
            if "share" in spec:
                cfg = share_slot(rng, index % 256, table, spec)
            else:
                cfg = draw_slot(rng, index % 256, table, choices, spec)
            tx = transmit(cfg, rng)
            rx = receive(cfg, tx.llr)
            if not np.array_equal(rx.data, tx.data) or any(
                    not np.array_equal(rx.outputs[n], tx.outputs[n]) for n in tx.outputs):
                raise SystemExit(f"gen_long: slot {index} fails its own round trip")
            apb += [ApbOp("W", a, d) for a, d in descriptor_writes(cfg)]
            words, spans = input_words(cfg, tx.llr)
            llr_words += words
            records = slot_records(cfg, rx)
            rec_words += record_words(records)
            rows.append(envelope(cfg, records))
            notes.append(describe(cfg))
            traces.append(slot_trace(cfg, rx, spans, records=records))

        header = stamp + notes
        write_apb(os.path.join(folder, "apb.hex"), apb, header)
        write_llr_in(os.path.join(folder, "llr_in.hex"), llr_words, header)
        write_records(os.path.join(folder, "records.hex"), rec_words, header)
        if first_apb is None:
            first_apb = (apb, header)
        all_llr += llr_words
        all_records += rec_words
        all_notes += notes

    # Whole-run files for tb_top, which loads one folder
    header = stamp + all_notes
    write_apb(os.path.join(args.out, "apb.hex"), first_apb[0], first_apb[1])
    write_llr_in(os.path.join(args.out, "llr_in.hex"), all_llr, header)
    write_records(os.path.join(args.out, "records.hex"), all_records, header)

    # Trace of the whole run, as with TRACE_CTRL.ENABLE set before the first slot
    streams, dropped = case_streams(traces)
    counts = ", ".join(f"{name} {len(entries)}" for name, entries in zip(STREAM_NAMES, streams))
    write_trace(os.path.join(args.out, "trace.hex"), streams,
                header + [trace.note() for trace in traces] + [f"entries: {counts}"])
    write_trace_dropped(os.path.join(args.out, "trace_dropped.hex"), dropped,
                        stamp + ["TRACE_DROPPED of each stream after the last slot"])

    with open(os.path.join(args.out, "envelope.txt"), "w") as handle:
        handle.write(f"# {stamp[0]}\n")
        handle.write("# index llrs b_in core_cycles b_out uci_permille inside, hexadecimal\n")
        for index, row in enumerate(rows):
            handle.write(f"{index:02x} {row['llrs']:x} {row['b_in']:x} {row['cycles']:x} "
                         f"{row['b_out']:x} {row['uci_permille']:x} {row['inside']:x}\n")
    with open(os.path.join(args.out, "README"), "w") as handle:
        handle.write(f"Generated by tb/long/gen_long.py with: {command}\n")

    print(f"gen_long: {len(specs)} slots in {len(batches)} batches, "
          f"{sum(row['llrs'] for row in rows)} LLRs, "
          f"{sum(row['inside'] for row in rows)} inside the envelope")
    for index, (row, note, trace) in enumerate(zip(rows, all_notes, traces)):
        lost = sum(trace.dropped)
        print(f"  {index:2d} {'inside ' if row['inside'] else 'outside'} B_in {row['b_in']:6d} "
              f"cycles {row['cycles']:6d} B_out {row['b_out']:6d} UCI "
              f"{row['uci_permille'] / 10:4.1f}% trace {'cut ' + str(lost) if lost else 'whole'}"
              f"  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
