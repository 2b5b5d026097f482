# ============================================================================
# slotgen.py : random valid slot configurations
# ============================================================================

import numpy as np

from .config import (ACK_NONE, ACK_NORMAL, ACK_RESERVED, CODE_NONE, CODE_ONE,
                     CODE_POLAR, CODE_RM, CODE_TWO, FieldConfig, SlotConfig)
from .mux import PlacementError, classify
from .polar import (MAX_E_BLOCK, crc_length, mother_code_log2, segmented,
                    selection_mode)

def _dft_sizes():
    sizes = []
    for prb in range(1, 274):
        value = prb
        for factor in (2, 3, 5):
            while value % factor == 0:
                value //= factor
        if value == 1:
            sizes.append(prb)
    return sizes


# PRB counts that transform precoding allows (2^a 3^b 5^c)
DFT_PRB = tuple(_dft_sizes())


def code_of_bits(bits):
    if bits == 0:
        return CODE_NONE
    if bits == 1:
        return CODE_ONE
    if bits == 2:
        return CODE_TWO
    if bits < 12:
        return CODE_RM
    return CODE_POLAR


# ----------------------------------------------------------------------------
# Slot layout
# ----------------------------------------------------------------------------
def _dmrs_of_hop(rng, first, length, type_a):
    double = length >= 6 and rng.random() < 0.25
    width = 2 if double else 1
    front = first
    if type_a and length >= width + 4 and rng.random() < 0.5:
        front = first + int(rng.choice([2, 3]))
    symbols = set(range(front, front + width))

    # Additional positions, spread over the rest of the hop
    low, high = front + width + 1, first + length - width
    extra = int(rng.integers(0, 2 if double else 4))
    if extra and high >= low:
        for position in np.linspace(high, low, extra).round().astype(int):
            if all(abs(position - s) > width for s in symbols):
                symbols.update(range(position, position + width))
    return symbols


def _layout(rng, cfg, prb):
    cfg.prb = prb
    hops = [(0, cfg.symbols)] if not cfg.hopping else \
        [(0, cfg.hop2_start), (cfg.hop2_start, cfg.symbols - cfg.hop2_start)]

    dmrs = set()
    for hop, (first, length) in enumerate(hops):
        dmrs |= _dmrs_of_hop(rng, first, length, type_a=(hop == 0 and cfg.symbols >= 7))
    cfg.dmrs = [s in dmrs for s in range(14)]

    # Data REs in DMRS symbols and PT-RS
    data_in_dmrs = cfg.qm != 1 and cfg.layers <= 2 and rng.random() < 0.4
    ptrs = cfg.qm != 1 and rng.random() < 0.4
    ptrs_step = int(rng.choice([1, 2, 4]))
    ptrs_res = -(-prb // int(rng.choice([2, 4])))
    cfg.re_count = [0] * 14
    since_dmrs = 0
    for symbol in range(cfg.symbols):
        if cfg.dmrs[symbol]:
            cfg.re_count[symbol] = 6 * prb if data_in_dmrs else 0
            since_dmrs = 0
            continue
        since_dmrs += 1
        count = 12 * prb
        if ptrs and (since_dmrs - 1) % ptrs_step == 0:
            count -= ptrs_res
        cfg.re_count[symbol] = count

    # Start symbols of each hop
    cfg.ack_start, cfg.csi_start = [0, 0], [0, 0]
    for hop, (first, length) in enumerate(hops):
        span = range(first, first + length)
        first_dmrs = next(s for s in span if cfg.dmrs[s])
        after = first_dmrs
        while after < first + length and cfg.dmrs[after]:
            after += 1
        cfg.ack_start[hop] = after
        cfg.csi_start[hop] = next(s for s in span if not cfg.dmrs[s])


def _uci_res(cfg, start, hop):
    return sum(cfg.re_count[s] for s in range(start, cfg.hop_symbols(hop).stop)
               if not cfg.dmrs[s])


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------
def _draw_bits(rng, weights):
    kind = rng.choice(len(weights), p=np.array(weights) / sum(weights))
    if kind == 0:
        return 0
    if kind == 1:
        return 1
    if kind == 2:
        return 2
    if kind == 3:
        return int(rng.integers(3, 12))
    roll = rng.random()
    if roll < 0.6:
        return int(rng.integers(12, 100))
    if roll < 0.85:
        return int(rng.integers(100, 360))
    return int(rng.integers(360, 1200))


def _split(cfg, res):
    llrs_per_re = cfg.llrs_per_re
    if not cfg.hopping:
        return [res * llrs_per_re, 0]
    return [(res // 2) * llrs_per_re, (res - res // 2) * llrs_per_re]


def _min_res(cfg, code, bits):
    llrs_per_re = cfg.llrs_per_re
    if code == CODE_TWO:
        return -(-3 * cfg.qm // llrs_per_re)
    if code == CODE_POLAR:
        blocks = 2 if bits >= 1013 else 1
        k = -(-bits // blocks) + crc_length(bits)
        return -(-(k * blocks) // llrs_per_re)
    return 1


def _polar_field(cfg, bits, res):
    """Field record of a polar field, or None when its E cannot be used."""
    e_total = res * cfg.llrs_per_re
    blocks = 2 if segmented(bits, e_total) else 1
    k = -(-bits // blocks) + crc_length(bits)
    e_block = e_total // blocks
    if e_block < k or e_block > MAX_E_BLOCK:
        return None
    log2_n = mother_code_log2(k, e_block)
    return FieldConfig(code=CODE_POLAR, payload_bits=bits, crc_bits=crc_length(bits),
                       two_blocks=blocks == 2, log2_n=log2_n, e_block=e_block,
                       mode=selection_mode(k, e_block, 1 << log2_n))


def _assign(cfg, bits, res, rvd_res):
    for name in ("ack", "csi1", "csi2"):
        code = code_of_bits(bits[name])
        if code == CODE_POLAR:
            field = _polar_field(cfg, bits[name], res[name])
            if field is None:
                return False
        else:
            field = FieldConfig(code=code, payload_bits=bits[name])
        setattr(cfg, name, field)
        setattr(cfg, "g_" + name, _split(cfg, res[name]))
    cfg.g_rvd = _split(cfg, rvd_res)
    return True


def random_slot(rng, slot=0, c_init_table=None, max_prb=273, uci_share=None, **force):
    """Draw one slot. Keyword arguments fix single choices (qm, layers, prb,
    symbols, hopping, ack_bits, csi1_bits, csi2_bits, ack_mode, and the RE
    counts ack_res, csi1_res, csi2_res, rvd_res)."""
    for _ in range(100):
        cfg = _try_slot(rng, slot, c_init_table, max_prb, uci_share, force)
        if cfg is not None:
            return cfg
    raise RuntimeError(f"no valid slot drawn for {force}")


def _try_slot(rng, slot, c_init_table, max_prb, uci_share, force):
    cfg = SlotConfig(slot=slot & 0xFF)
    cfg.qm = force.get("qm", int(rng.choice([1, 2, 4, 6, 8])))
    cfg.layers = force.get("layers", 1 if cfg.qm == 1 else int(rng.integers(1, 5)))

    if "prb" in force:
        prb = force["prb"]
    else:
        small = min(max_prb, 8)
        prb = int(rng.integers(1, small + 1)) if rng.random() < 0.6 \
            else int(rng.integers(1, max_prb + 1))
        if cfg.qm == 1:
            prb = max(p for p in DFT_PRB if p <= prb)

    cfg.symbols = force.get("symbols", int(rng.choice([2, 4, 7, 9, 11, 12, 13, 14, 14, 14])))
    cfg.hopping = force.get("hopping", cfg.symbols >= 4 and rng.random() < 0.35)
    cfg.hop2_start = cfg.symbols // 2 if cfg.hopping else 0
    _layout(rng, cfg, prb)

    table = c_init_table if c_init_table is not None else [0x5A5A5A5 + 977 * i for i in range(16)]
    cfg.scrambling = int(rng.integers(0, 16))
    cfg.c_init = table[cfg.scrambling]

    # Payload sizes
    bits = {
        "ack": force.get("ack_bits", _draw_bits(rng, [2, 1.5, 1.5, 2.5, 2.5])),
        "csi1": force.get("csi1_bits", _draw_bits(rng, [3, 0.5, 0.5, 3, 3])),
    }
    bits["csi2"] = force.get("csi2_bits", _draw_bits(rng, [4, 0.25, 0.25, 2, 3.5])
                             if bits["csi1"] else 0)
    if bits["ack"] == 0:
        cfg.ack_mode = ACK_NONE
    elif bits["ack"] <= 2:
        cfg.ack_mode = ACK_RESERVED if rng.random() < 0.85 else ACK_NORMAL
    else:
        cfg.ack_mode = ACK_NORMAL
    cfg.ack_mode = force.get("ack_mode", cfg.ack_mode)

    # LLR budget of the UCI fields
    llrs_per_re = cfg.llrs_per_re
    capacity = sum(_uci_res(cfg, cfg.csi_start[h], h) for h in range(cfg.hops))
    limit = 0.7 * capacity * llrs_per_re
    if uci_share is not None:
        limit = min(limit, uci_share * cfg.total_llrs)
    budget = rng.uniform(0.05, 1.0) * limit
    present = [name for name in bits if bits[name]]
    weights = dict(zip(present, rng.uniform(0.2, 1.0, len(present))))
    total_weight = sum(weights.values()) or 1.0

    res = {}
    for name in bits:
        if not bits[name]:
            res[name] = 0
            continue
        share = int(budget * weights[name] / total_weight) // llrs_per_re
        res[name] = max(share, _min_res(cfg, code_of_bits(bits[name]), bits[name]))
        if cfg.hopping:
            res[name] = max(res[name], 2)

    rvd_res = 0
    if cfg.ack_mode == ACK_RESERVED:
        rvd_res = res["ack"] * (2 if bits["ack"] == 1 else 1)
        rvd_res = max(rvd_res, res["ack"] + int(rng.integers(0, 3)))

    # Fixed RE counts are tried once, without shrinking
    fixed = [key for key in ("ack_res", "csi1_res", "csi2_res", "rvd_res") if key in force]
    if fixed:
        for key in fixed:
            if key == "rvd_res":
                rvd_res = force[key]
            else:
                res[key[:-4]] = force[key]
        if _assign(cfg, bits, res, rvd_res):
            try:
                classify(cfg)
                return cfg
            except PlacementError:
                pass
        return None

    # Shrink until the fields fit their hops
    for _ in range(12):
        uci_llrs = sum(res.values()) * llrs_per_re
        share_ok = uci_share is None or uci_llrs <= uci_share * cfg.total_llrs
        if share_ok and _assign(cfg, bits, res, rvd_res):
            try:
                classify(cfg)
                return cfg
            except PlacementError:
                pass
        floor = {name: _min_res(cfg, code_of_bits(bits[name]), bits[name]) if bits[name] else 0
                 for name in bits}
        shrunk = {name: max(floor[name], (res[name] * 2) // 3) for name in res}
        if shrunk == res:
            break
        rvd_res = max((rvd_res * 2) // 3, shrunk["ack"]) if rvd_res else 0
        res = shrunk
    return None
