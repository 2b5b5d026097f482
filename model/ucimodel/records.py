# ============================================================================
# records.py : record stream of the subsystem output
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .config import CODE_NONE, FIELD_NAMES
from .mux import DEST_DATA

# ----------------------------------------------------------------------------
# Record types and abort causes
# ----------------------------------------------------------------------------
REC_HEADER = 0
REC_DATA = 1
REC_ACK = 2
REC_CSI1 = 3
REC_CSI2 = 4
REC_ABORT = 5

RECORD_OF_FIELD = {"ack": REC_ACK, "csi1": REC_CSI1, "csi2": REC_CSI2}

ABORT_LINK = 1
ABORT_NODESC = 2
ABORT_BADDESC = 3
ABORT_LENGTH = 4
ABORT_TABLES = 5
ABORT_FLUSH = 6

DATA_SEGMENT = 1024
LANES = 16


@dataclass
class Record:
    type: int
    slot: int
    values: np.ndarray     # int8 LLRs, or the 16 bytes of a HEADER or ABORT

    def words(self):
        """(count, last, lanes) per output word, with no padding."""
        raw = self.values.astype(np.int8).view(np.uint8)
        total = len(raw)
        words = []
        for start in range(0, total, LANES):
            lanes = np.zeros(LANES, dtype=np.uint8)
            chunk = raw[start:start + LANES]
            lanes[:len(chunk)] = chunk
            words.append((len(chunk), start + LANES >= total, lanes))
        return words


# ----------------------------------------------------------------------------
# Record builders
# ----------------------------------------------------------------------------
def header_bytes(cfg):
    raw = np.zeros(16, dtype=np.uint8)
    raw[0:3] = list(cfg.data_length.to_bytes(3, "little"))
    for number, name in enumerate(FIELD_NAMES):
        field = cfg.field(name)
        base = 4 + 3 * number
        raw[base:base + 2] = list(field.n.to_bytes(2, "little"))
        raw[base + 2] = field.code | (field.blocks << 3) if field.code != CODE_NONE else 0
    return raw


def header_record(cfg):
    return Record(REC_HEADER, cfg.slot, header_bytes(cfg).view(np.int8))


def abort_record(slot, cause):
    raw = np.zeros(16, dtype=np.uint8)
    raw[0] = cause
    return Record(REC_ABORT, slot & 0xFF, raw.view(np.int8))


def data_records(slot, data):
    return [Record(REC_DATA, slot, np.asarray(data[start:start + DATA_SEGMENT], dtype=np.int8))
            for start in range(0, len(data), DATA_SEGMENT)]


def slot_records(cfg, rx):
    """Records of a completed slot in the order the model writes them."""
    records = [header_record(cfg)]
    records += data_records(cfg.slot, rx.data)
    for name in FIELD_NAMES:
        if name in rx.outputs:
            records.append(Record(RECORD_OF_FIELD[name], cfg.slot, rx.outputs[name]))
    return records


def data_prefix_length(rx, accepted):
    """Data LLRs whose positions lie in the first accepted LLRs of the slot."""
    tags = rx.tags
    head = slice(0, accepted)
    count = np.count_nonzero(tags["dest"][head] == DEST_DATA)
    count += np.count_nonzero(tags["punct"][head] & (tags["punct_dest"][head] == DEST_DATA))
    return int(count)


def aborted_records(cfg, rx, accepted, cause):
    """The longest record set an aborted slot may produce: HEADER, the data
    prefix and ABORT. The RTL may emit any exact prefix of the DATA LLRs."""
    records = []
    if rx is not None:
        records.append(header_record(cfg))
        records += data_records(cfg.slot, rx.data[:data_prefix_length(rx, accepted)])
    records.append(abort_record(cfg.slot, cause))
    return records
