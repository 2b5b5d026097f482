# ============================================================================
# helpers.py : shared builders for the model tests
# ============================================================================

import numpy as np

from ucimodel.config import SlotConfig


def slot_config(**values):
    """Slot configuration with per-symbol lists padded to 14 entries."""
    cfg = SlotConfig()
    for key, value in values.items():
        setattr(cfg, key, value)
    cfg.re_count = list(cfg.re_count) + [0] * (14 - len(cfg.re_count))
    cfg.dmrs = list(cfg.dmrs) + [False] * (14 - len(cfg.dmrs))
    return cfg


def class_strings(slot_map):
    """One letter per RE: D data, A ACK, 1 CSI1, 2 CSI2, P ACK over CSI2, Q ACK over data."""
    letters = np.array(list("DA12PQ"))
    return ["".join(letters[s.re_class]) for s in slot_map.symbols]


def round_trip_errors(cfg, tx, rx):
    errors = []
    if not np.array_equal(rx.data, tx.data):
        errors.append("data")
    for name, expected in tx.outputs.items():
        if not np.array_equal(rx.outputs[name], expected):
            errors.append(name)
        if name in rx.accumulators and not np.array_equal(rx.accumulators[name], tx.sums[name]):
            errors.append(name + " accumulators")
        if not np.array_equal(rx.stream_ph[name], tx.ph[name]):
            errors.append(name + " placeholders")
    return errors
