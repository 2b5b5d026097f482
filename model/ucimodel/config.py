# ============================================================================
# config.py : slot and field configuration records
# ============================================================================

from dataclasses import dataclass, field
from typing import List

# ----------------------------------------------------------------------------
# Codes, as code_t and polar_mode_t of uci_pkg
# ----------------------------------------------------------------------------
CODE_NONE = 0
CODE_ONE = 1
CODE_TWO = 2
CODE_RM = 3
CODE_POLAR = 4

MODE_REPEAT = 0
MODE_PUNCT = 1
MODE_SHORTEN = 2

ACK_NONE = 0
ACK_RESERVED = 1
ACK_NORMAL = 2

QM_CODES = {1: 0, 2: 1, 4: 2, 6: 3, 8: 4}

FIELD_NAMES = ("ack", "csi1", "csi2")


@dataclass
class FieldConfig:
    code: int = CODE_NONE
    payload_bits: int = 0          # A, informative only
    crc_bits: int = 0              # L of the polar code
    two_blocks: bool = False
    mode: int = MODE_REPEAT
    log2_n: int = 0
    e_block: int = 0

    @property
    def blocks(self):
        if self.code == CODE_NONE:
            return 0
        return 2 if self.two_blocks else 1

    @property
    def n(self):
        """Record length per code block (header N)."""
        return {CODE_NONE: 0, CODE_ONE: 1, CODE_TWO: 3, CODE_RM: 32,
                CODE_POLAR: 1 << self.log2_n}[self.code]


@dataclass
class SlotConfig:
    slot: int = 0
    qm: int = 2
    layers: int = 1
    symbols: int = 14
    hopping: bool = False
    hop2_start: int = 0
    ack_start: List[int] = field(default_factory=lambda: [0, 0])
    csi_start: List[int] = field(default_factory=lambda: [0, 0])
    ack_mode: int = ACK_NONE
    re_count: List[int] = field(default_factory=lambda: [0] * 14)
    dmrs: List[bool] = field(default_factory=lambda: [False] * 14)
    scrambling: int = 0
    c_init: int = 0
    g_rvd: List[int] = field(default_factory=lambda: [0, 0])
    g_ack: List[int] = field(default_factory=lambda: [0, 0])
    g_csi1: List[int] = field(default_factory=lambda: [0, 0])
    g_csi2: List[int] = field(default_factory=lambda: [0, 0])
    ack: FieldConfig = field(default_factory=FieldConfig)
    csi1: FieldConfig = field(default_factory=FieldConfig)
    csi2: FieldConfig = field(default_factory=FieldConfig)
    prb: int = 0                   # informative only

    @property
    def llrs_per_re(self):
        return self.qm * self.layers

    @property
    def hops(self):
        return 2 if self.hopping else 1

    def hop_symbols(self, hop):
        if not self.hopping:
            return range(0, self.symbols)
        if hop == 0:
            return range(0, self.hop2_start)
        return range(self.hop2_start, self.symbols)

    @property
    def total_llrs(self):
        return sum(self.re_count[:self.symbols]) * self.llrs_per_re

    def field(self, name):
        return getattr(self, name)

    def field_length(self, name):
        return sum(getattr(self, "g_" + name))

    @property
    def data_length(self):
        length = self.total_llrs - self.field_length("csi1") - self.field_length("csi2")
        if self.ack_mode == ACK_NORMAL:
            length -= self.field_length("ack")
        return length
