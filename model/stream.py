# Tile stream and partition memories
import numpy as np

ROWS = 128
COLUMNS = 128
PARTITIONS = 4
STRIPE_ROWS = 36
BANKS = 9
BANK_WORDS = 256
HALO_ROWS = (-2, -1, 128, 129)
HALO_BEATS = 64
TILE_BEATS = 2048
CAPTURE_BEATS = 1024
BEATS = HALO_BEATS + TILE_BEATS + CAPTURE_BEATS

EDGE_BEAT = 0
CAPTURE_BEAT = 1


def stream_order(halo_rows=HALO_ROWS):
    # List (kind, tile row, beat within row) in stream order
    order = []
    for beat in range(16):
        for row in halo_rows:
            order.append((EDGE_BEAT, row, beat))
    for index in range(32):
        for beat in range(16):
            for partition in range(PARTITIONS):
                order.append((EDGE_BEAT, 32 * partition + index, beat))
    for row in range(ROWS):
        for beat in range(8):
            order.append((CAPTURE_BEAT, row, beat))
    return order


def stripe_targets(row):
    # Find the partitions that hold a tile row, with the stripe row there
    targets = []
    for partition in range(PARTITIONS):
        stripe_row = row - 32 * partition + 2
        if 0 <= stripe_row < STRIPE_ROWS:
            targets.append((partition, stripe_row))
    return targets


def bank_address(stripe_row, word):
    return stripe_row % BANKS, (stripe_row // BANKS) * 64 + word


def captured_address(row, beat):
    return (row % 32) * 8 + beat


def build_stream(reference, edge, captured):
    # Reference and edge hold rows -2 to 129 at index row + 2, captured rows 0 to 127
    reference = np.asarray(reference, dtype=np.uint8)
    edge = np.asarray(edge, dtype=np.uint8)
    captured = np.asarray(captured, dtype=np.uint8)
    if reference.shape != (ROWS + 4, COLUMNS) or edge.shape != (ROWS + 4, COLUMNS):
        raise ValueError('reference and edge must be 132 x 128')
    if captured.shape != (ROWS, COLUMNS):
        raise ValueError('captured must be 128 x 128')
    beats = np.zeros((BEATS, 16), dtype=np.uint8)
    for index, (kind, row, beat) in enumerate(stream_order()):
        if kind == EDGE_BEAT:
            beats[index, 0::2] = reference[row + 2, 8 * beat:8 * beat + 8]
            beats[index, 1::2] = edge[row + 2, 8 * beat:8 * beat + 8]
        else:
            beats[index] = captured[row, 16 * beat:16 * beat + 16]
    return beats


class Partition:
    def __init__(self, index):
        self.index = index
        self.banks = np.zeros((BANKS, BANK_WORDS), dtype=np.uint32)
        self.captured = np.zeros((BANK_WORDS, 16), dtype=np.uint8)
        self.written = np.zeros((BANKS, BANK_WORDS), dtype=bool)
        self.captured_written = np.zeros(BANK_WORDS, dtype=bool)

    def write_edge_beat(self, stripe_row, beat, data):
        words = np.asarray(data, dtype=np.uint8).view('<u4')
        for k in range(4):
            bank, address = bank_address(stripe_row, 4 * beat + k)
            self.banks[bank, address] = words[k]
            self.written[bank, address] = True

    def write_captured_beat(self, address, data):
        self.captured[address] = data
        self.captured_written[address] = True

    def stripe(self):
        # Read the stripe back out of the banks
        reference = np.zeros((STRIPE_ROWS, COLUMNS), dtype=np.uint8)
        edge = np.zeros((STRIPE_ROWS, COLUMNS), dtype=np.uint8)
        for stripe_row in range(STRIPE_ROWS):
            bank, base = bank_address(stripe_row, 0)
            words = self.banks[bank, base:base + 64]
            reference[stripe_row, 0::2] = words & 0xFF
            edge[stripe_row, 0::2] = words >> 8 & 0xFF
            reference[stripe_row, 1::2] = words >> 16 & 0xFF
            edge[stripe_row, 1::2] = words >> 24
        return reference, edge

    def captured_rows(self):
        return self.captured.reshape(32, COLUMNS)

    def complete(self):
        return bool(self.written.all() and self.captured_written.all())


def load_stream(beats):
    beats = np.asarray(beats, dtype=np.uint8)
    if beats.shape != (BEATS, 16):
        raise ValueError(f'stream must be {BEATS} beats, got {beats.shape[0]}')
    partitions = [Partition(index) for index in range(PARTITIONS)]
    for data, (kind, row, beat) in zip(beats, stream_order()):
        if kind == EDGE_BEAT:
            for partition, stripe_row in stripe_targets(row):
                partitions[partition].write_edge_beat(stripe_row, beat, data)
        else:
            partitions[row // 32].write_captured_beat(captured_address(row, beat), data)
    return partitions


def write_port_violations(order, window=4, partition_limit=2, bank_limit=1):
    # Find windows in which a partition or one of its banks gets too many beats.
    # Captured beats are not counted, because each one is a single write to
    # the 128-bit captured macro and arrives eight in a row for one partition.
    targets = []
    for kind, row, beat in order:
        if kind == EDGE_BEAT:
            targets.append([(partition, stripe_row % BANKS) for partition, stripe_row in stripe_targets(row)])
        else:
            targets.append([])
    violations = []
    for start in range(len(targets) - window + 1):
        partition_count = {}
        bank_count = {}
        for group in targets[start:start + window]:
            for partition, bank in group:
                partition_count[partition] = partition_count.get(partition, 0) + 1
                bank_count[(partition, bank)] = bank_count.get((partition, bank), 0) + 1
        if max(partition_count.values(), default=0) > partition_limit or \
                max(bank_count.values(), default=0) > bank_limit:
            violations.append(start)
    return violations
