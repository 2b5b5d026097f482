# ============================================================================
# test_roundtrip.py : transmit and receive models agree on random slots
# ============================================================================

from collections import Counter

import numpy as np
import pytest

from helpers import round_trip_errors
from ucimodel.config import (ACK_RESERVED, CODE_ONE, CODE_POLAR, CODE_RM, CODE_TWO,
                             FIELD_NAMES)
from ucimodel.mux import RE_ACK_ON_CSI2, RE_ACK_ON_DATA, classify
from ucimodel.rx import receive
from ucimodel.slotgen import random_slot
from ucimodel.tx import transmit

SLOTS = 1000
MAX_PRB = 8


def _cases(cfg, slot_map):
    seen = {f"qm{cfg.qm}", f"layers{cfg.layers}", f"hopping{int(cfg.hopping)}",
            f"ack_mode{cfg.ack_mode}"}
    for name in FIELD_NAMES:
        field = cfg.field(name)
        if field.code == CODE_ONE:
            seen.add("one-bit with y" if cfg.qm >= 2 else "one-bit bpsk")
        elif field.code == CODE_TWO:
            seen.add("two-bit with x" if cfg.qm >= 4 else "two-bit")
        elif field.code == CODE_RM:
            seen.add("reed-muller")
        elif field.code == CODE_POLAR:
            seen.add(("repetition", "puncturing", "shortening")[field.mode])
            seen.add(f"polar C={field.blocks}")
    classes = np.concatenate([s.re_class for s in slot_map.symbols])
    if np.any(classes == RE_ACK_ON_CSI2):
        seen.add("ack punctures csi2")
    if np.any(classes == RE_ACK_ON_DATA):
        seen.add("ack punctures data")
    if any(cfg.dmrs[s] and cfg.re_count[s] for s in range(cfg.symbols)):
        seen.add("data in dmrs symbol")
    if any(not cfg.dmrs[s] and cfg.re_count[s] % 12 for s in range(cfg.symbols)):
        seen.add("pt-rs")
    if any(p.step > 1 for p in slot_map.plan):
        seen.add("step above one")
    return seen


REQUIRED = {
    "qm1", "qm2", "qm4", "qm6", "qm8", "layers1", "layers2", "layers3", "layers4",
    "hopping0", "hopping1", "ack_mode0", "ack_mode1", "ack_mode2",
    "one-bit with y", "one-bit bpsk", "two-bit with x", "two-bit", "reed-muller",
    "repetition", "puncturing", "shortening", "polar C=1", "polar C=2",
    "ack punctures csi2", "ack punctures data", "data in dmrs symbol", "pt-rs",
    "step above one",
}


def _check_divisions(slot_map):
    # At most one division per step and hop, and only in its last symbol
    last = {}
    for placement in slot_map.plan:
        last[(placement.step_name, placement.hop)] = placement
    divided = slot_map.divisions()
    assert len(divided) <= 10
    for placement in divided:
        assert last[(placement.step_name, placement.hop)] is placement


def test_random_slots_round_trip():
    rng = np.random.default_rng(2024)
    seen, failures = Counter(), []
    for index in range(SLOTS):
        cfg = random_slot(rng, index, max_prb=MAX_PRB)
        slot_map = classify(cfg)
        _check_divisions(slot_map)

        # Small magnitudes keep the folds out of saturation half of the time
        tx = transmit(cfg, rng, magnitude_max=127 if index % 2 else 3)
        rx = receive(cfg, tx.llr, slot_map=slot_map)
        errors = round_trip_errors(cfg, tx, rx)
        if errors:
            failures.append((index, errors))
        seen.update(_cases(cfg, slot_map))
    assert not failures, failures[:10]
    missing = REQUIRED - set(seen)
    assert not missing, f"cases never drawn: {sorted(missing)}"


def test_two_bit_csi2_under_reserved_ack():
    # The zero that HARQ-ACK puts at a CSI part 2 position keeps that
    # position's place in the c0 c1 x c2 c0 x c1 c2 x pattern
    rng = np.random.default_rng(4)
    drawn, failures = Counter(), []
    for qm in (4, 6):
        for layers in (1, 2, 3, 4):
            for index in range(24):
                cfg = random_slot(rng, index, max_prb=8, qm=qm, layers=layers,
                                  ack_mode=ACK_RESERVED, ack_bits=1 + index % 2,
                                  csi1_bits=int(rng.choice([1, 2, 6, 40])), csi2_bits=2)
                slot_map = classify(cfg)
                classes = np.concatenate([s.re_class for s in slot_map.symbols])
                if not np.any(classes == RE_ACK_ON_CSI2):
                    continue
                tx = transmit(cfg, rng, magnitude_max=127 if index % 2 else 3)
                errors = round_trip_errors(cfg, tx, receive(cfg, tx.llr, slot_map=slot_map))
                if errors:
                    failures.append((qm, layers, index, errors))
                drawn[(qm, layers)] += 1
    assert not failures, failures[:10]
    assert all(drawn[(qm, layers)] >= 4 for qm in (4, 6) for layers in (1, 2, 3, 4)), drawn


def test_round_trip_detects_one_changed_llr():
    rng = np.random.default_rng(7)
    cfg = random_slot(rng, 0, max_prb=4, ack_bits=1, qm=2, ack_mode=ACK_RESERVED,
                      csi1_bits=0, csi2_bits=0)
    tx = transmit(cfg, rng, magnitude_max=3)
    assert round_trip_errors(cfg, tx, receive(cfg, tx.llr)) == []
    ack_position = np.flatnonzero(tx.kind == "ack")[0]
    llr = tx.llr.copy()
    llr[ack_position] = -llr[ack_position] if llr[ack_position] else 1
    errors = round_trip_errors(cfg, tx, receive(cfg, llr))
    assert any(error.startswith("ack") for error in errors)


def test_uci_share_is_kept():
    rng = np.random.default_rng(3)
    for index in range(50):
        cfg = random_slot(rng, index, max_prb=40, uci_share=0.1)
        uci = sum(cfg.field_length(name) for name in FIELD_NAMES)
        assert uci <= 0.1 * cfg.total_llrs


@pytest.mark.slow
def test_full_size_slots_round_trip():
    """One hundred slots of 200 to 273 PRBs, half of them at a UCI share of a
    tenth. It takes close to a minute, so CI leaves it out and make
    model-test-full runs it."""
    rng = np.random.default_rng(99)
    for index in range(100):
        cfg = random_slot(rng, index, max_prb=273, uci_share=0.1 if index % 2 else None,
                          prb=int(rng.integers(200, 274)), symbols=14)
        tx = transmit(cfg, rng, magnitude_max=127 if index % 2 else 3)
        rx = receive(cfg, tx.llr)
        assert round_trip_errors(cfg, tx, rx) == [], index
