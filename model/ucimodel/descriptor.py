# ============================================================================
# descriptor.py : slot descriptors and table writes over APB
# ============================================================================

from .config import (FIELD_NAMES, QM_CODES, FieldConfig, SlotConfig)
from .polar import SUBBLOCK_PATTERN

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERR = 0x00C
REG_DOORBELL = 0x014
REG_DESC_VALID = 0x018
REG_SLOTS_DONE = 0x020
REG_SLOTS_ABORTED = 0x024

CTRL_ENABLE = 1 << 0
CTRL_TABLES_VALID = 1 << 1

TABLE_SUBBLOCK = 0x0100
TABLE_SCRAMBLING = 0x0200
TABLE_DESCRIPTOR = 0x1000

ID_VALUE = 0x55430100
DESC_WORDS = 64
ENTRIES = 16


def entry_of(slot):
    return slot % ENTRIES


# ----------------------------------------------------------------------------
# Descriptor words
# ----------------------------------------------------------------------------
def descriptor_words(cfg):
    words = [0] * DESC_WORDS
    hop2 = 1 if cfg.hopping else 0
    words[0] = ((cfg.slot & 0xFF) | QM_CODES[cfg.qm] << 8 | (cfg.layers - 1) << 12
                | cfg.symbols << 16 | int(cfg.hopping) << 20 | cfg.scrambling << 24)
    words[1] = (cfg.hop2_start * hop2 | cfg.ack_start[0] << 4 | cfg.ack_start[1] * hop2 << 8
                | cfg.csi_start[0] << 12 | cfg.csi_start[1] * hop2 << 16 | cfg.ack_mode << 20)
    for symbol in range(cfg.symbols):
        words[2 + symbol] = cfg.re_count[symbol] | int(cfg.dmrs[symbol]) << 12
    for number, values in enumerate((cfg.g_rvd, cfg.g_ack, cfg.g_csi1, cfg.g_csi2)):
        words[16 + 2 * number] = values[0]
        words[17 + 2 * number] = values[1] * hop2
    for number, name in enumerate(FIELD_NAMES):
        field = cfg.field(name)
        words[24 + 4 * number] = (field.code | int(field.two_blocks) << 3 | field.mode << 4
                                  | field.log2_n << 8)
        words[25 + 4 * number] = field.e_block
    return words


def parse_descriptor(words, c_init_table=None):
    """Slot configuration back from descriptor words (fields without payload sizes)."""
    qm_of_code = {code: qm for qm, code in QM_CODES.items()}
    cfg = SlotConfig()
    cfg.slot = words[0] & 0xFF
    cfg.qm = qm_of_code[(words[0] >> 8) & 7]
    cfg.layers = ((words[0] >> 12) & 3) + 1
    cfg.symbols = (words[0] >> 16) & 0xF
    cfg.hopping = bool((words[0] >> 20) & 1)
    cfg.scrambling = (words[0] >> 24) & 0xF
    if c_init_table is not None:
        cfg.c_init = c_init_table[cfg.scrambling]
    cfg.hop2_start = words[1] & 0xF
    cfg.ack_start = [(words[1] >> 4) & 0xF, (words[1] >> 8) & 0xF]
    cfg.csi_start = [(words[1] >> 12) & 0xF, (words[1] >> 16) & 0xF]
    cfg.ack_mode = (words[1] >> 20) & 3
    cfg.re_count = [words[2 + s] & 0xFFF for s in range(14)]
    cfg.dmrs = [bool((words[2 + s] >> 12) & 1) for s in range(14)]
    cfg.g_rvd, cfg.g_ack, cfg.g_csi1, cfg.g_csi2 = (
        [words[16 + 2 * n] & 0x1FFFFF, words[17 + 2 * n] & 0x1FFFFF] for n in range(4))
    for number, name in enumerate(FIELD_NAMES):
        word = words[24 + 4 * number]
        setattr(cfg, name, FieldConfig(code=word & 7, two_blocks=bool((word >> 3) & 1),
                                       mode=(word >> 4) & 3, log2_n=(word >> 8) & 0xF,
                                       e_block=words[25 + 4 * number] & 0x3FFF))
    return cfg


# ----------------------------------------------------------------------------
# APB write lists, as (address, data) pairs
# ----------------------------------------------------------------------------
def table_writes(c_init_table, pattern=SUBBLOCK_PATTERN):
    writes = [(TABLE_SUBBLOCK + 4 * i, value) for i, value in enumerate(pattern)]
    writes += [(TABLE_SCRAMBLING + 4 * i, value) for i, value in enumerate(c_init_table)]
    return writes


def descriptor_writes(cfg):
    base = TABLE_DESCRIPTOR + 256 * entry_of(cfg.slot)
    writes = [(base + 4 * i, word) for i, word in enumerate(descriptor_words(cfg))]
    writes.append((REG_DOORBELL, entry_of(cfg.slot)))
    return writes


def enable_writes():
    return [(REG_CTRL, CTRL_ENABLE | CTRL_TABLES_VALID)]
