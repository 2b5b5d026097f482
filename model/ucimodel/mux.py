# ============================================================================
# mux.py : RE classification of TS 38.212 clause 6.2.7
# ============================================================================

from dataclasses import dataclass
from typing import List

import numpy as np

from .config import (ACK_NORMAL, ACK_RESERVED, CODE_ONE, CODE_TWO,
                     FIELD_NAMES)

# ----------------------------------------------------------------------------
# RE classes and LLR tags
# ----------------------------------------------------------------------------
RE_DATA = 0
RE_ACK = 1
RE_CSI1 = 2
RE_CSI2 = 3
RE_ACK_ON_CSI2 = 4     # HARQ-ACK on a reserved RE, punctures CSI part 2
RE_ACK_ON_DATA = 5     # HARQ-ACK on a reserved RE, punctures data

RE_CLASS_NAMES = ("DATA", "ACK", "CSI1", "CSI2", "ACK_ON_CSI2", "ACK_ON_DATA")

DEST_DATA = 0
DEST_ACK = 1
DEST_CSI1 = 2
DEST_CSI2 = 3

DEST_OF_FIELD = {"ack": DEST_ACK, "csi1": DEST_CSI1, "csi2": DEST_CSI2}

PH_NONE = 0
PH_X = 1
PH_Y = 2


class PlacementError(ValueError):
    pass


@dataclass
class Placement:
    step_name: str     # rvd, ack, csi1, csi2, ack_rvd
    hop: int
    symbol: int
    candidates: int    # REs that the step may choose from in this symbol
    count: int         # REs taken
    step: int          # d
    divided: bool      # the remaining bits did not fill the candidates


@dataclass
class SymbolMap:
    re_class: np.ndarray      # per RE, RE_*
    reserved: np.ndarray      # per RE, reserved for HARQ-ACK
    index: np.ndarray         # per RE, stream index of its first LLR
    punct_index: np.ndarray   # per RE, index of the punctured position, -1 if none


# ----------------------------------------------------------------------------
# Small-block placeholder patterns
# ----------------------------------------------------------------------------
def placeholder_pattern(code, qm):
    """Placeholder type of each bit in one period of the coded sequence."""
    if code == CODE_ONE:
        pattern = [PH_NONE] + [PH_Y] * min(qm - 1, 1) + [PH_X] * max(qm - 2, 0)
    elif code == CODE_TWO:
        if qm <= 2:
            pattern = [PH_NONE] * (3 * qm)
        else:
            pattern = ([PH_NONE, PH_NONE] + [PH_X] * (qm - 2)) * 3
    else:
        pattern = [PH_NONE]
    return np.array(pattern, dtype=np.uint8)


def coded_bit_pattern(code, qm):
    """Accumulator of each bit in one period, -1 for x placeholders."""
    if code == CODE_ONE:
        return np.where(placeholder_pattern(code, qm) == PH_X, -1, 0)
    if code == CODE_TWO:
        if qm <= 2:
            return np.tile(np.arange(3), qm)
        pattern = []
        for symbol in range(3):
            pattern += [(2 * symbol) % 3, (2 * symbol + 1) % 3] + [-1] * (qm - 2)
        return np.array(pattern)
    return np.arange(32)


# ----------------------------------------------------------------------------
# Step d rule
# ----------------------------------------------------------------------------
def _choose(candidates, remaining, llrs_per_re):
    available = len(candidates)
    if remaining >= available * llrs_per_re:
        return candidates, 1, False
    step = (available * llrs_per_re) // remaining
    count = -(-remaining // llrs_per_re)
    return candidates[np.arange(count) * step], step, True


def _run_step(cfg, step_name, targets, starts, candidates_of, take, plan):
    llrs_per_re = cfg.llrs_per_re
    for hop in range(cfg.hops):
        target = targets[hop]
        if target % llrs_per_re:
            raise PlacementError(f"{step_name} hop {hop + 1}: G {target} is not a multiple "
                                 f"of Qm x layers {llrs_per_re}")
        placed = 0
        symbol = starts[hop]
        end = cfg.hop_symbols(hop).stop
        while placed < target:
            if symbol >= end:
                raise PlacementError(f"{step_name} hop {hop + 1}: {target - placed} LLRs "
                                     f"left at the end of the hop")
            candidates = candidates_of(symbol)
            if len(candidates):
                chosen, step, divided = _choose(candidates, target - placed, llrs_per_re)
                take(symbol, chosen)
                plan.append(Placement(step_name, hop, symbol, len(candidates),
                                      len(chosen), step, divided))
                placed += len(chosen) * llrs_per_re
            symbol += 1


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
class SlotMap:
    """Classes and stream indices of every RE and LLR of one slot."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.plan: List[Placement] = []
        self.symbols: List[SymbolMap] = []
        self._classify()
        self._llr_tags = None

    def _classify(self):
        cfg = self.cfg
        llrs_per_re = cfg.llrs_per_re

        # Per-symbol state
        re_class, reserved, index, punct_index, uci_free = [], [], [], [], []
        for symbol in range(cfg.symbols):
            count = cfg.re_count[symbol]
            re_class.append(np.full(count, RE_DATA, dtype=np.uint8))
            reserved.append(np.zeros(count, dtype=bool))
            index.append(np.full(count, -1, dtype=np.int64))
            punct_index.append(np.full(count, -1, dtype=np.int64))
            uci_free.append(np.full(count, not cfg.dmrs[symbol], dtype=bool))

        counters = {name: 0 for name in FIELD_NAMES}

        def field_take(name, re_code):
            def take(symbol, chosen):
                re_class[symbol][chosen] = re_code
                base = counters[name]
                index[symbol][chosen] = base + np.arange(len(chosen)) * llrs_per_re
                counters[name] = base + len(chosen) * llrs_per_re
                uci_free[symbol][chosen] = False
            return take

        # Step 1, reserved REs
        if cfg.ack_mode == ACK_RESERVED:
            def take_reserved(symbol, chosen):
                reserved[symbol][chosen] = True
            _run_step(cfg, "rvd", cfg.g_rvd, cfg.ack_start,
                      lambda symbol: np.flatnonzero(uci_free[symbol]),
                      take_reserved, self.plan)

        # Step 2, HARQ-ACK above two bits
        if cfg.ack_mode == ACK_NORMAL:
            _run_step(cfg, "ack", cfg.g_ack, cfg.ack_start,
                      lambda symbol: np.flatnonzero(uci_free[symbol]),
                      field_take("ack", RE_ACK), self.plan)

        # Step 3, CSI part 1 avoids reserved REs, CSI part 2 does not
        _run_step(cfg, "csi1", cfg.g_csi1, cfg.csi_start,
                  lambda symbol: np.flatnonzero(uci_free[symbol] & ~reserved[symbol]),
                  field_take("csi1", RE_CSI1), self.plan)
        _run_step(cfg, "csi2", cfg.g_csi2, cfg.csi_start,
                  lambda symbol: np.flatnonzero(uci_free[symbol]),
                  field_take("csi2", RE_CSI2), self.plan)

        # Step 4, data on every RE left
        data_base = 0
        for symbol in range(cfg.symbols):
            data = np.flatnonzero(re_class[symbol] == RE_DATA)
            index[symbol][data] = data_base + np.arange(len(data)) * llrs_per_re
            data_base += len(data) * llrs_per_re
        self.data_length = data_base

        # Step 5, HARQ-ACK of one or two bits on reserved REs
        if cfg.ack_mode == ACK_RESERVED:
            def take_ack(symbol, chosen):
                classes = re_class[symbol]
                over_csi2 = classes[chosen] == RE_CSI2
                punct_index[symbol][chosen] = index[symbol][chosen]
                classes[chosen] = np.where(over_csi2, RE_ACK_ON_CSI2, RE_ACK_ON_DATA)
                base = counters["ack"]
                index[symbol][chosen] = base + np.arange(len(chosen)) * llrs_per_re
                counters["ack"] = base + len(chosen) * llrs_per_re
            _run_step(cfg, "ack_rvd", cfg.g_ack, cfg.ack_start,
                      lambda symbol: np.flatnonzero(reserved[symbol]),
                      take_ack, self.plan)

        self.field_lengths = dict(counters)
        for symbol in range(cfg.symbols):
            self.symbols.append(SymbolMap(re_class[symbol], reserved[symbol],
                                          index[symbol], punct_index[symbol]))

    # ------------------------------------------------------------------------
    # Per-LLR tags in codeword order
    # ------------------------------------------------------------------------
    def llr_tags(self):
        """dest, index, punct, punct_dest, punct_index, ph and punct_ph of every LLR."""
        if self._llr_tags is not None:
            return self._llr_tags
        cfg = self.cfg
        llrs_per_re = cfg.llrs_per_re
        re_class = np.concatenate([s.re_class for s in self.symbols]) if self.symbols \
            else np.zeros(0, dtype=np.uint8)
        index = np.concatenate([s.index for s in self.symbols]) if self.symbols \
            else np.zeros(0, dtype=np.int64)
        punct_index = np.concatenate([s.punct_index for s in self.symbols]) if self.symbols \
            else np.zeros(0, dtype=np.int64)

        dest_of_class = np.array([DEST_DATA, DEST_ACK, DEST_CSI1, DEST_CSI2,
                                  DEST_ACK, DEST_ACK], dtype=np.uint8)
        punct_dest_of_class = np.array([0, 0, 0, 0, DEST_CSI2, DEST_DATA], dtype=np.uint8)

        offset = np.tile(np.arange(llrs_per_re), len(re_class))
        tags = {
            "dest": np.repeat(dest_of_class[re_class], llrs_per_re),
            "index": np.repeat(index, llrs_per_re) + offset,
            "punct": np.repeat(re_class >= RE_ACK_ON_CSI2, llrs_per_re),
            "punct_dest": np.repeat(punct_dest_of_class[re_class], llrs_per_re),
        }
        tags["punct_index"] = np.where(tags["punct"],
                                       np.repeat(punct_index, llrs_per_re) + offset, -1)

        # A punctured position keeps the placeholder type of its own field
        ph = np.zeros(len(tags["dest"]), dtype=np.uint8)
        punct_ph = np.zeros(len(tags["dest"]), dtype=np.uint8)
        for name in FIELD_NAMES:
            code = cfg.field(name).code
            if code not in (CODE_ONE, CODE_TWO):
                continue
            pattern = placeholder_pattern(code, cfg.qm)
            lanes = tags["dest"] == DEST_OF_FIELD[name]
            ph[lanes] = pattern[tags["index"][lanes] % len(pattern)]
            lanes = tags["punct"] & (tags["punct_dest"] == DEST_OF_FIELD[name])
            punct_ph[lanes] = pattern[tags["punct_index"][lanes] % len(pattern)]
        tags["ph"] = ph
        tags["punct_ph"] = punct_ph

        self._llr_tags = tags
        return tags

    def divisions(self):
        """Placements that needed a division for their step."""
        return [p for p in self.plan if p.divided]


def classify(cfg):
    return SlotMap(cfg)
