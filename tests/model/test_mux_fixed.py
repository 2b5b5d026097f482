# ============================================================================
# test_mux_fixed.py : hand-derived RE classes of TS 38.212 6.2.7
# ============================================================================

import numpy as np

from helpers import class_strings, slot_config
from ucimodel.config import (ACK_NORMAL, ACK_RESERVED, CODE_ONE, CODE_POLAR, CODE_RM,
                             CODE_TWO, FieldConfig)
from ucimodel.mux import DEST_ACK, PH_NONE, PH_X, PH_Y, classify

DATA_ROW = "D" * 12


def reserved_slot(ack_code=CODE_TWO, qm=2):
    # 1 PRB, QPSK, one layer, DMRS alone in symbol 2, so l(1) = 3 and l_CSI = 0
    return slot_config(
        qm=qm, layers=1, symbols=14, re_count=[12, 12, 0] + [12] * 11, dmrs=[False, False, True],
        ack_start=[3, 0], csi_start=[0, 0], ack_mode=ACK_RESERVED,
        g_rvd=[36, 0], g_ack=[36, 0], g_csi1=[16, 0], g_csi2=[40, 0],
        ack=FieldConfig(code=ack_code), csi1=FieldConfig(code=CODE_RM),
        csi2=FieldConfig(code=CODE_POLAR, log2_n=5, e_block=40))


def test_two_bit_ack_on_reserved_res():
    # Reserved, G 36 from l(1) = 3: symbol 3 has 24 LLRs <= 36, so d = 1 and all
    #   12 REs; 12 LLRs remain, symbol 4 has d = floor(24 / 12) = 2 and 6 REs
    #   (0, 2, ..., 10).
    # CSI part 1, G 16 from symbol 0, skipping nothing: d = floor(24 / 16) = 1
    #   and ceil(16 / 2) = 8 REs, so REs 0 to 7.
    # CSI part 2, G 40: symbol 0 REs 8 to 11 (8 LLRs), symbol 1 all (24 LLRs),
    #   symbol 2 carries DMRS, symbol 3 keeps its reserved REs as candidates:
    #   8 LLRs remain, d = floor(24 / 8) = 3, REs 0, 3, 6, 9.
    # HARQ-ACK, G 36 on reserved REs: symbol 3 all 12 (d = 1), then the 6
    #   reserved REs of symbol 4 (d = 1). In symbol 3 REs 0, 3, 6, 9 puncture
    #   CSI part 2 and the rest puncture data. Odd REs of symbol 4 stay data.
    slot_map = classify(reserved_slot())
    expected = ["111111112222", "222222222222", "",
                "PQQPQQPQQPQQ", "QDQDQDQDQDQD"] + [DATA_ROW] * 9
    assert class_strings(slot_map) == expected

    # Stream indices
    symbols = slot_map.symbols
    assert list(symbols[0].index[8:]) == [0, 2, 4, 6]
    assert list(symbols[3].punct_index[[0, 3, 6, 9]]) == [32, 34, 36, 38]
    assert list(symbols[3].index) == list(range(0, 24, 2))
    assert list(symbols[4].index[::2]) == list(range(24, 36, 2))

    # Data starts in symbol 3, whose data REs HARQ-ACK punctures
    assert list(symbols[3].punct_index[[1, 2, 4, 5, 7, 8, 10, 11]]) == list(range(0, 16, 2))
    assert list(symbols[4].index[1::2]) == list(range(18, 40, 4))
    assert slot_map.data_length == 16 + 24 + 9 * 24
    assert slot_map.field_lengths == {"ack": 36, "csi1": 16, "csi2": 40}


def test_one_bit_placeholders_on_16qam():
    # 1-bit HARQ-ACK on 16QAM repeats [c0 y x x]; same placement as above with
    # 4 LLRs per RE, so G values double. Symbol 3 takes all 12 reserved REs.
    cfg = reserved_slot(ack_code=CODE_ONE, qm=4)
    cfg.g_rvd, cfg.g_ack, cfg.g_csi1, cfg.g_csi2 = [72, 0], [48, 0], [32, 0], [80, 0]
    tags = classify(cfg).llr_tags()
    ack = tags["dest"] == DEST_ACK
    order = np.argsort(tags["index"][ack])
    ph = tags["ph"][ack][order]
    assert list(ph[:8]) == [PH_NONE, PH_Y, PH_X, PH_X] * 2
    assert len(ph) == 48


def test_hopping_slot():
    # 14 symbols, second hop from symbol 7, DMRS in symbols 0 and 7, so
    # l(1) = l_CSI(1) = 1 and l(2) = l_CSI(2) = 8. HARQ-ACK of 20 LLRs splits
    # 2 floor(20 / 4) = 10 and 10; CSI part 1 of 28 splits 14 and 14.
    # HARQ-ACK in each hop: d = floor(24 / 10) = 2, ceil(10 / 2) = 5 REs (0, 2, 4, 6, 8).
    # CSI part 1 in each hop: 7 REs left, 14 LLRs fill them with d = 1.
    cfg = slot_config(
        qm=2, layers=1, symbols=14, hopping=True, hop2_start=7,
        re_count=[0] + [12] * 6 + [0] + [12] * 6, dmrs=[True] + [False] * 6 + [True],
        ack_start=[1, 8], csi_start=[1, 8], ack_mode=ACK_NORMAL,
        g_ack=[10, 10], g_csi1=[14, 14],
        ack=FieldConfig(code=CODE_RM), csi1=FieldConfig(code=CODE_POLAR, log2_n=5, e_block=28))
    slot_map = classify(cfg)
    row = "A1A1A1A1A111"
    expected = ["", row] + [DATA_ROW] * 5 + ["", row] + [DATA_ROW] * 5
    assert class_strings(slot_map) == expected
    assert list(slot_map.symbols[8].index[[0, 2, 4, 6, 8]]) == [10, 12, 14, 16, 18]
    assert list(slot_map.symbols[8].index[[1, 3, 5, 7, 9, 10, 11]]) == list(range(14, 28, 2))


def test_step_above_one_in_last_symbol():
    # 2 PRB, 16QAM, 2 layers (8 LLRs per RE). Symbol 1 lost one RE to PT-RS,
    # symbol 2 carries DMRS with 12 data REs. CSI part 1, G 232: symbol 0 takes
    # all 24 REs (192 LLRs), 40 remain, d = floor(23 x 8 / 40) = 4 and
    # ceil(40 / 8) = 5 REs (0, 4, 8, 12, 16). CSI part 2, G 16: symbol 0 is
    # full, symbol 1 has 18 candidates, d = floor(18 x 8 / 16) = 9, so the
    # candidates 0 and 9, which are REs 1 and 13.
    cfg = slot_config(
        qm=4, layers=2, symbols=6, re_count=[24, 23, 12, 24, 24, 24],
        dmrs=[False, False, True], ack_start=[3, 0], csi_start=[0, 0],
        g_csi1=[232, 0], g_csi2=[16, 0],
        csi1=FieldConfig(code=CODE_POLAR, log2_n=8, e_block=232),
        csi2=FieldConfig(code=CODE_RM))
    slot_map = classify(cfg)
    strings = class_strings(slot_map)
    assert strings[0] == "1" * 24
    assert strings[1] == "12DD1DDD1DDD12DD1DDDDDD"
    assert strings[2] == "D" * 12
    divided = [(p.step_name, p.symbol, p.candidates, p.count, p.step) for p in slot_map.divisions()]
    assert divided == [("csi1", 1, 23, 5, 4), ("csi2", 1, 18, 2, 9)]
